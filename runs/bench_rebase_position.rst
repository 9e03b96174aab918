Bench: the re-basing arm's own bit
==================================

An arm that lands 32 or more PSNs ahead of a live record's base re-bases
the record to its lowest kept PSN and sets its own bit at its distance from
that new base (Nagano-REL specification, section Expiry and
retransmission). The bank works this bit out in its write slot as the
arm's distance from the old base less the shift. Run ``wheel`` has a
section that makes a record ask for that bit's PSN, so that a bit set in
the wrong place shows on ``te_retx``.

What the section checks
-----------------------

Run ``wheel`` has a section of sixteen records, four cases in each of the
four banks, on path 2 of port 0 (12 ticks) with ``RESTART`` at 20 ticks:

.. list-table::
   :header-rows: 1

   * - case
     - PSNs armed before, as offsets from the base
     - re-basing arm's offset
     - lowest kept offset
     - the bit's place from the new base
   * - 1
     - 0, 3
     - 33
     - 3
     - 30
   * - 2
     - 0, 1, 2
     - 32
     - 1
     - 31
   * - 3
     - 0, 20
     - 40
     - 20
     - 20
   * - 4
     - 0, 5, 31 (0 and 5 retired by the arm)
     - 50
     - 31
     - 19

After the arms, one ACK event per record acknowledges every kept PSN, so
each record holds the re-basing arm's bit alone. The first deadline finds
the base acknowledged and moves the record to that bit; after the restart
the record must ask for the re-basing arm's PSN. The model checks each
request, and the section checks on its own that the first request of each
record names that PSN. ``RESTART`` is 20 ticks here because the model
accepts a move at a deadline only after the latest time that it allows for
the deadline, which widens by a tick for each record of the bank due at
once; with 4 ticks a record crowded by others of its bank can be asked
for before that time, and the model would call the request unexpected.

A bit placed at the distance from the old base plus the shift, rather than
less it, lies beyond the kept PSNs in cases 1, 3 and 4, so another PSN is
asked for, and on a kept PSN in case 2, so that the record empties and asks
for nothing. Where the lowest kept offset is 16 the two give the same bit,
so no output can tell them apart; the cases leave that offset out.

Runs
----

The bench was built with Verilator 5.046 as ``make assertion-cases`` builds
it, once on the RTL as it stands and once with the write slot's
``set_position`` in ``rtl/rel_bank.sv`` adding ``s3_shift`` instead of
subtracting it, and run ``wheel`` ran on each, outside sign-off:

.. list-table::
   :header-rows: 1

   * - bench
     - RTL as it stands
     - shift added
   * - without the section
     - pass, 34,946 cycles
     - pass
   * - with the section
     - pass, 36,962 cycles
     - fails at the first request of the section: connection 903 asks for
       PSN 0x000CEB, the model expects 0x000D05

With ``+keep_going`` the faulty RTL fails in every record of the section.
The section's own check names all sixteen: the twelve records of cases 1,
3 and 4 each ask for a wrong PSN, which the model also rejects, and the four
of case 2 ask for none.

What was not run
----------------

The twelve runs of the sign-off list ran outside sign-off on the bench with
the section, on the RTL as it stands, and all pass. Only run ``wheel`` was run
on the faulty RTL. Sign-off's own bench, coverage and mutant checks run in
CI.
