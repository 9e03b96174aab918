Port partition sign-off
=======================

``signoff run signoff/rel_port.toml`` was run on the final database, its GDS
and the synthesized netlist, with every check. The partition is not signed
off. The last run ends in SIGNOFF OPEN: its 19 layout, timing, logic and
deck checks pass, and what is open rests on the bench and on synthesis and
is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure of the last run
     - value
   * - setup slack, func at SS
     - +4.0 ps
   * - hold slack, func at FF
     - +1.6 ps
   * - hold slack, worst of all modes and corners
     - +0.4 ps
   * - mean clock arrival at SS, ``core_clk`` / ``rx_fclk``
     - 176.7 / 191.5 ps
   * - cell area without fill and taps
     - 4,131.9 um2

First run
---------

The first run failed five checks that the layout and its configuration
could mend:

.. code-block:: text

   fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": tx_record[1], ...
   fail pins: 744 supply pins are on no net of their kind (global_connect ties cells that were added late): ...
   fail unlisted/func: 4015 crossings with no [[crossing]] entry: core_rst_n (core_clk) to u_mac_reset.stage2 ...
   fail hold/shift/FF: -0.004964 ns (at least 0), u_record_fifo.u_wr_gray_sync.d[1]$_SDFFE_PN0P_/QN to ...
   error run: runs/signoff.csv has no row for rel_port: run once with --record, and commit it

The reserved record bits are now allowed as constant outputs, and the
configuration lists every crossing between ``rx_fclk`` and ``core_clk``
with its scheme: the FIFOs' Gray pointers and the drop counter into
synchronizers, the FIFO words as qualified by them, the reset paths, and
``scan_out`` of the MAC-side chain. The supply pins and the shift-mode hold
were mended in the ECO (see the routing record), and the figures were
recorded.

The second run found only the synchronizer's miss, at the same -5.0 ps: the
resizer's hold repair had judged it with unextracted new nets and put no
buffer on its path. The ECO now buffers each shift miss at its endpoint and
holds those cells through the functional repair.

The third run passed slack in every mode and corner, but one of the four new
nets had no wiring:

.. code-block:: text

   fail opens: 1 of 26051 signal nets open: shift_hold_net5184 (u_event_fifo.u_rd_gray_sync.stage1[0]$_DFF_P_/D
     on M1 at 109.323 23.895 um does not reach shift_hold5188/Y)

The shift pass runs in a session of its own, so the functional ECO's
incremental router did not know its nets unless that session touched them
again. Joining each pin of those cells again after the incremental route
starts did not mark the net either, so the ECO now routes any net left
without wiring from a full global route, after which detailed routing keeps
the wired nets. The fourth run then gave SIGNOFF OPEN.

Run on the merged design
------------------------

Once every bench run passed, the run was repeated on the same final
database with the bench of the merged design and ``--record``
(``signoff run signoff/rel_port.toml -j 4 --record``). It ends in SIGNOFF
OPEN with 24 checks passed: bench, coverage (97.2% of lines, 98.4% of
branches), mutants (29 of 30, and 19 of 20 in control logic), power
(10.7 mW) and static IR drop (0.20% on VSS, 0.23% on VDD, against 1%) now
pass beside the layout, timing and deck checks. Its figures are in
``runs/signoff.csv``.

Open items
----------

Gate-level simulation failed in this run and passed later in a run of its
own, once the RTL's assertions waited for their first reset
(``runs/rel_port_gatesim.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - rtl
     - 3 outputs and 398 registers differ
     - the synthesized netlist already differed from the RTL (reserved record
       bits from unreset flops, record FIFO lanes and path-table entries
       renumbered by the memory passes); both are mended in the RTL and in
       synthesis, and the new netlist passes once placed (Port partition RTL
       comparison, Results), but this database predates it

Checks of the MAC side
----------------------

``scripts/mac_timing.tcl`` measures the targets that sign-off does not:
``rx_fclk`` insertion to the capture flops, lane skew and the transmit
window, one corner a session. It was seen to fail on the placed database,
which has no trees:

.. code-block:: text

   rx_fclk_insertion_ps 2712.9 (limit 150)
   lane_skew_ps 1086.4 (limit 40; setup view 625.0, hold view 1086.4)
   tx_record_after_tx_fclk_ps 609.9 (limit 45, setup slack -564.9)
   MISS ss: rx_fclk_insertion lane_skew tx_window

Not run here: the flat timing of the top with the partition inside. The
scan shift simulation passes on the partition's chains (README, Scan and
reset simulations).

Run E4: the partition built again with the top's new ECO script
----------------------------------------------------------------

The ECO script that keeps the old wiring (``flow/scripts/eco.tcl``) is shared
with the partition, which keeps its own setting (``eco_route_all 1``). Its
content feeds the partition's ECO stamp, so the flow built the partition's
ECO, GDS and final reports again from E3's routed database (run E4). The
final netlist, the DEF and all four views (LEF, SS, TT and FF Liberty) came
out byte for byte the same as E3's.

``signoff run signoff/rel_port.toml -j 3`` on E4 passed 21 checks, among
them slack (+0.9 ps setup, +2.8 ps hold), DRC, LVS, routing, equivalence,
crossings, clocks, electrical and the rtl check. It failed every check that
runs the testbench (bench, coverage, mutants, gate-level simulation, power,
IR drop and the record of the bench's figures) on one line: the bench still
expected ``axi_aclk``'s first edge after both resets on the third core edge,
as the divider register had given it, where the top's clock gate gives it on
the fourth. The bench was brought to the specification afterwards (commit
910f1fa), and those checks were run again on their own.

``signoff run signoff/rel_port.toml --only
bench,coverage,mutants,gatesim,power,ir,record -j 5`` on E4 with that bench
passed all seven: bench 16 of 16, coverage, gate-level simulation 24 of 24,
power (10.792 mW), IR drop, mutants (the one survivor, 92, is the record
FIFO's write reset stuck at 1 in the full flag's logic, whose pushes in that
window write a word that is overwritten before it is read) and the record of
the bench's figures. Between the two runs every check of the configuration
passed on E4, but in two runs on two commits of the bench; a whole run on
one commit, which is what signs the partition off, is still to be made.

Whole run on commit 5d9a5d5
---------------------------

``signoff run signoff/rel_port.toml -j 4 --record`` on E4's database, with
the RTL and bench of commit 5d9a5d5 (the top's request crossbar stage; the
partition's own RTL and netlist unchanged), passed every check in one run
(51 minutes):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rel_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup slack +0.9 ps, hold +2.8 ps, power 10.79 mW. The mutant survivor is
92, as in the run before. The bench's figures in ``runs/signoff.csv`` moved
with the new crossbar stage (port event rate 0.502 to 0.5, bank cancel rate
1.004 to 1). The partition is signed off again as run E4.

Run E5: the partition built again after the top's flow changes
---------------------------------------------------------------

The top's scan pipeline and clock balance changed flow scripts that the
partition is built from too (``synth.tcl``, ``floorplan.tcl``,
``scan_swap.tcl``, ``cts.tcl`` and ``global_route.tcl``), though none of
the changes applies to it: it has no scan pipeline flops, no
``hold_setup.tcl`` and no ``route_balance.tcl``. The flow built it again
from synthesis in a folder of its own (run E5). Synthesis, floorplan, clock
tree and global route ran again, since their scripts changed; placement did
not, since its inputs came out the same. The netlist and every database up
to the global route are byte for byte E4's (SHA-256 of ``1_synth.v``,
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``4_2_shift.odb`` and
``5_1_grt.odb``), so the detailed route, the ECO, the final database and
the views, whose inputs are unchanged, are E4's.

``signoff run signoff/rel_port.toml -j 4 --record`` on commit 700735f,
with the top's RTL, bench and flow of this commit and E4's database (which
E5 reproduces), passed every check in one run (54 minutes): ``SIGNOFF PASS
rel_port: 27 passed``. Setup +0.9 ps, hold +2.8 ps, power 10.79 mW, bench
16 of 16, gate-level simulation 24 of 24, DRC, LVS. The mutants check passed
with two survivors: 92, the record FIFO's write reset, as before, and 106,
not seen in the earlier runs, ``u_event_check.checked_sample`` held at 1 in the
logic behind ``if (head_advance)`` (``rtl/rel_event_check.sv`` line 116).
Survivor 106 has no better test yet; it is listed as open.

Run E6: the partition built again after the second repair round
---------------------------------------------------------------

The global-route stage's script gained the level option of further setup
repair rounds (``setup_repair_rounds``), which the partition does not set,
so it repairs once as before. The flow built it again from synthesis in a
folder of its own at four threads (run E6). Synthesis, floorplan, clock
tree, the shift-mode hold pass and the global route ran again. The netlist,
``2_floorplan.odb``, ``4_2_shift.odb``, ``5_1_grt.odb``, the final database,
the LEF and the slow Liberty view are byte for byte E5's (SHA-256). The
clock tree stage's ``4_cts.odb`` is not, although the shift pass that
reads it writes E5's database again; the cause was not looked for. The
detailed route, the ECO and the views did not run again, since their inputs
came out the same.

``signoff run signoff/rel_port.toml -j 4 --record`` on commit 9fbf13d,
with the new bench checks, ended in ``SIGNOFF PASS rel_port: 27 passed``
(59 minutes). Setup +0.9 ps, hold +2.8 ps, power 10.79 mW, bench 16 of 16,
gate-level simulation 24 of 24, DRC, LVS. The mutants check passed with one
survivor, 92, the record FIFO's write reset. Survivor 106 is now killed by
the ``wheel`` run (``runs/bench_register_writes.rst``).

Run E7: the partition built again after the ECO changes
--------------------------------------------------------

The ECO script gained three level options (``eco_edge_pins``,
``eco_estimate_changed`` and the late start of the incremental route that
goes with it), none of which the partition sets. The flow built the
partition again from synthesis in a folder of its own at four threads (run
E7, commit b3f5c5d), this time through the ECO, the final reports and the
views. The placed and final databases, the final netlist and the LEF are
byte for byte E6's (MD5). The extracted SPEF differs only in its date line,
and the GDS only in the library and structure dates (848 bytes). The three
Liberty views hold the same lines in another order (the rising and falling
groups of an arc swapped), so their sorted lines are the same; they were
not compared further. ``4_cts.odb`` differs again, as in E6. E6's sign-off
run was not repeated, since its inputs came out the same.
