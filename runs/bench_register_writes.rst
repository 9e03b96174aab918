Bench: survivor 106, the register write rule and axi_rst_n during a read
========================================================================

The testbench gained four checks, and the RTL is unchanged. ACK events
without a sample now wait in the partition's check register before an arm
on their path, which catches the partition's mutant survivor 106. Register
writes are timed against the rule that they take effect within four core
cycles, ``axi_rst_n`` is asserted while a read is in flight, and a run with
``+keep_going`` exits with a failure status when a check failed.

Survivor 106
------------

Sign-off draws mutant 106 as ``u_event_check.checked_sample`` stuck at 1 in
the logic behind ``if (head_advance)``. As drawn, it acts while the check
register holds its event: the flag that marks a non-zero RTT field turns
to 1, so an ACK event without a sample that waits there for a cycle or more
updates its path as a sample of 0. The Nagano-REL interface, section ACK
event and path RTT, lets only a non-zero sample update the path table. The
bench's ACK events without a sample seldom waited in the check register,
and no arm on their path followed, so the mutant survived the sign-off run
on commit 700735f. A copy of the
RTL in which the register loads 1 instead of the flag, so that every ACK
event is a sample, is caught by ``workload`` as before (``retransmit conn
960 psn 001b58 early``).

Run ``wheel`` now sends packet events of one bank 3 connection on all four
ports, with eight ACK events on path 2 among port 0's. The four ports meet
in bank 3, so each of these ACK events waits in the check register behind a
packet event that waits for its grant. An arm on path 2 follows, and the
model expects its retransmit after the path's 12 ticks. Taken as samples of
0, the eight events would bring the path's smoothed RTT from 4 to 0 and its
variance from 2 to 0, so its timeout would fall to ``RTO_MIN``, 1 tick.

A copy of the RTL in which port 0's flag is set to 1 in every cycle that
the check register holds passed all twelve runs of the bench before this
change. In the five runs compared (``wheel``, ``burst``, ``core_reset``,
``workload`` and ``races``) its ``+trace`` output was the unchanged RTL's,
as that of sign-off's own mutated bench was. It now fails ``wheel``:

.. code-block:: text

   BENCH FAIL retransmit conn 16 psn 00003c early: cycle 1042, not before 1374

The register write rule
-----------------------

The Nagano-REL interface, section Register port, requires a register write
to take effect in the core within four core cycles of its response. The
bench counts from the edge that takes the write, on which ``axi_bvalid``
rises, two cycles ahead of the response's transfer. It sees the core only
through its ports, so the rule is held for the traffic that meets a
setting: an arm taken on ``te_send`` on the fourth core cycle after the
write or later must meet the new value, and an earlier one may meet either.

``RESTART`` is the timeout of a path with no sample. Run ``wheel`` writes it
from 2 ticks to 12 while 14 arms on such a path go in, one a cycle, from 5
cycles before the write to 8 after it. Every arm from the fourth cycle on
must be asked for after more than 12 ticks, and no arm may fall between the
two values. Both the write and the arm are timed at the ports, so this
check holds the rule exactly as the bench reads it. In the RTL every arm
from the write's own edge on meets the new value.

``TICK`` cannot be timed exactly from the ports. A tick shows only in the
retransmit requests of records that expire on it, a number of cycles later
that the specification does not state, and only an arm ties the wheel's
ticks to the ports' time, in the tick in which the arm reaches the wheel,
some cycles after ``te_send``. The bench checks the nearest consequence
that it can see exactly. Two records of bank 0 with ``RESTART`` at one tick
expire in turn on every tick, and their requests give every tick's length.
``TICK`` is written from 32 to 64 at 16 phases of the tick and from 64 to 32
at 16 more, and four cycles after each write an arm of a record in another
bank, with a timeout of one tick, is taken on ``te_send``. That record is
asked for on the second tick after the one that the arm met, so the arm's
tick is known, and it must have the new length, as must the tick after it.
The tick that ended before the write must have the old length. In the RTL
the tick in which the write lands kept its old length in 6 of the writes to
64 and 4 of those to 32, so the writes fall on both sides of the change.

A copy of the RTL delayed each setting by a number of core cycles, through a
shift register on the register file's core copies of ``RTO`` and on the
wheel's ``TICK`` input:

.. list-table::
   :header-rows: 1

   * - setting
     - added delay (core cycles)
     - run ``wheel``
   * - ``RTO``
     - 1 to 4
     - passes, the arm on the fourth cycle meets the new value
   * - ``RTO``
     - 5 and 6
     - fails
   * - ``TICK``
     - 2, 4 and 8
     - passes
   * - ``TICK``
     - 9 to 12, 16, 24 and 32
     - fails

.. code-block:: text

   BENCH FAIL arm 4 cycles after RESTART was written from 2 ticks to 12 retransmitted after 150 cycles
   BENCH FAIL TICK 32 written at cycle 28428: the arm taken at cycle 28432 met a tick of 38 cycles, not 32
   BENCH FAIL TICK 64 written at cycle 27976: the arm taken at cycle 27980 met a tick of 32 cycles, not 64

The bench before this change passed with both settings delayed (``RTO`` by
6 cycles, ``TICK`` by 12). It cannot tell the RTL's ``TICK``, with its
register stage beside the wheel, from one that comes up to 8 cycles later,
because the arm reaches the wheel several cycles after ``te_send``.

axi_rst_n during a read
-----------------------

Run ``reset_sweep`` asserts ``axi_rst_n`` at its minimum length 0, 1, 2 and
3 core cycles after a read address is taken. In the first two the data is
still on its way, and in the next two it waits for its transfer. No read
response may follow, neither while the port is closed nor in the four
cycles after it opens, and ``REORDER``, written to another value before,
and ``RTO`` must then read their reset values. A copy of the RTL whose
read-pending flag ``axi_rst_n`` does not clear passed ``resets`` and
``reset_sweep`` before, and now fails ``reset_sweep`` at the first two
offsets:

.. code-block:: text

   BENCH FAIL register port not closed during or right after axi_rst_n
   BENCH FAIL read response without a read address two cycles before

Exit status with +keep_going
----------------------------

A run with ``+keep_going`` ends in ``$fatal`` after its summary line when a
check failed, as a run without it ends at the first failure. A copy of the
RTL whose expiry queue takes a slot that already waits there fails ``races``
in its check of an expiry that waited a revolution. The run went on to its
end at cycle 44,200 with both benches, and exited with status 0 before and
1 now:

.. code-block:: text

   BENCH FAIL expiry that waited a revolution: conn 630 retransmitted 2 times, expected 1
   test races done at cycle 44200, axi_aclk start phase judged 2 times
   BENCH FAIL 1 checks failed

Results
-------

Every run of the sign-off list ends in ``BENCH PASS`` on the RTL, before and
after, also ``wheel`` and ``reset_sweep`` with six other seeds and from a
random start. ``signoff run signoff/rel_port.toml -j 4 --only
lock,design,bench,coverage,mutants`` on commit aa6aacf passed bench (16 of
16), coverage and mutants. Mutant 106 is caught by ``wheel``, and 92 is the
only survivor. ``signoff/rel_top.toml`` with the same options passed bench
(19 of 19), coverage and mutants, with the top's figures unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition mutants, all
     - 30 of 30
     - 30 of 30
   * - partition mutants, control logic
     - 18 of 20 (2 proved equivalent)
     - 19 of 20 (2 proved equivalent)
   * - partition coverage, lines and branches
     - 98.67% and 99.19%
     - 98.67% and 99.19%
   * - top mutants, all and control logic
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - top coverage, lines and branches
     - 99.64% and 99.33%
     - 99.64% and 99.33%
   * - bench cycles, ``wheel``
     - 27,214
     - 34,946
   * - bench cycles, ``reset_sweep``
     - 57,260
     - 57,676
   * - bench cycles, all twelve runs
     - 284,437
     - 292,585
   * - bench CPU time, all twelve runs, least of three runs each
     - 11.9 s
     - 12.7 s

The other ten runs are unchanged in cycles. The before column of the
mutants and coverage comes from the sign-off runs of both levels on the RTL
and bench of commit 700735f, from which this change starts. The machine
was shared, and CPU times of an unchanged run vary by a fifth between
repeats.

What was not checked
--------------------

The copies of the RTL with a bad input were built in a scratch folder and
are not kept. Gate-level simulation of the new cases, CI as a whole and the
unit tests under ``tests/unit``, which do not use this bench, were not run.
The sign-off runs above took 18 minutes at the partition and 21 at the top,
one after the other, so CI's time with the two side by side was not
measured.
