Top closure: the configuration's reset edge copy, detoured nets and clock leaves by slack (runs T45 and T46)
============================================================================================================

Two changes go into one new layout of the top, with E11's partition
throughout:

* RTL: the register file's configuration registers take a copy of
  ``axi_rst_n`` that asserts at ``axi_clk``'s edge (commit 6151dda).
* Flow: the ECO's handling of detoured nets, the leaf balance by setup
  slack, the SRAMs' clock lead, and hold into the partitions (below).

Run T45 is ``make`` from synthesis at 8 threads. Run T46 was the same RTL
with timing-driven placement weighting its critical nets up to 4 times (the
default 1.9); it placed at -40.1 ps against T45's -36.6 ps, with bank 1's
registers where T45 has them (median x = 304 um), and was stopped there.

The configuration registers
---------------------------

The synchronizer of ``axi_rst_n`` asserts asynchronously, and its output was
the synchronous reset term of the configuration registers, which the core
copies on ``core_clk`` outside that reset. An assertion shortly before an
``axi_clk`` edge could load the reset value into some bits and not others.
The registers now reset from an edge copy (``rel_reset_edge``,
``u_regfile.u_config_reset_edge``); the register port's ready and valid
outputs still take the synchronizer's output and fall at once. No other
register that an asynchronously asserted reset loads is read outside that
reset: the partitions' were mended with the edge copies of runs E9 to E11,
the core reset's trunk stage is itself an edge copy, and the divider's
enable is one bit.

The register file checks in simulation (outside synthesis, like its read
handshake check) that ``config_rst_n`` changes only in the time step of an
``axi_clk`` edge (outside scan mode); a check in the testbench itself would
reach inside the design, which the sign-off's design check fails. The
``resets`` run
adds a case that asserts ``axi_rst_n`` at a random point of an ``axi_clk``
cycle, at least 20 ps from any edge, while events flow and TICK and RTO
writes are offered, taken or answered (8 trials), then reads back the reset
values.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``resets`` run
   * - before the mend, the term named (``tests/cases/config_reset_term.patch``)
     - stops on the register file's check at 12,598.596 ns, in the existing
       ``axi_rst_n`` case (``make assertion-cases``)
   * - mended
     - passes, as do the other eleven bench runs

The check judges only the last change before each edge and excuses a change
in an edge's own time step, so it cannot tell an assertion that lands at an
edge from an edge-driven change; it does not watch the registers' values. A
simulation without delays cannot split a register, so only this check
tells the two RTLs apart. When both resets assert together the
divided clock may stop before the edge copy sees the assertion; the
configuration is then cleared after the clock runs again, two edges before
the register port opens, as it was cleared at the first edge before the
mend. That case was read from the RTL, not simulated.

Causes read on T44
------------------

Each figure below comes from a probe on T44's databases (OpenROAD, outside
the flow).

The second ECO pass's reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T44's second pass, run again on its first pass's database and extraction
(2 threads), repeats its repair exactly (-53.1 to -24.8 ps). Before it,
``net14627`` (from ``place14627`` at x = 315 um to two of bank 1's gates
beside the context RAM at x = 236 um and one at x = 260 um) carries
43.1 fF of wire over a pin span of 102.5 um, and its stage takes 220.5 ps of
the worst path. The repair swapped an input of ``_083876_`` on that net,
and the resizer timed the net from then on by its placement estimate,
25.8 fF; the route kept 43.3 fF, and the final extraction gave -60.0 ps. The
route's wire for the net is 1.7 times the estimate in capacitance and 1.6
times in resistance: it runs round bitmap RAM 1.

Holding such nets is not enough. With the net held (``dbNet`` do-not-touch)
and pin swaps off, the repair sized the net's driver up and the resizer
estimated the net again; the repair then read -44.8 ps. Holding the cells
instead stopped the resizer (``ODB-0370``, a buffer move that disconnects a
held cell's pin).

Leaves padded on failing paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On T44's route extraction the worst path started on
``clknet_leaf_67_clock_trunk_tap_3_net``, 11 ps below the balance target,
which the leaf balance padded with one ``BUFx2``; its starting paths had
-36.7 ps of setup slack. The balance takes no account of slack.

The earliest sink
~~~~~~~~~~~~~~~~~

Flat timing of T44 read ``core_clk``'s skew through the hierarchy as
142.2 ps at SS, from bank 0's bitmap RAM (372.2 ps) to a register of
partition 2 (514.3 ps). The SRAMs' own buffers keep a lead of 35 ps on the
registers from the route stage's balance on global-route estimates; on the
route's extraction bank 0's bitmap RAM stands 58 ps ahead of the register
leaves' target, and the leaf balance does not see the SRAMs.

Hold into the partitions
~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of T44 at FF read hold -0.2 ps from the top's
``cfg_rto_min[31]`` into partition 3's ``u_path_table.min_timeout[7]`` in
both modes; the partition's view times the same path at +10.2 ps. The view's
hold constraint at that pin (75.1 ps) is 10.3 ps short of the partition's
own clock and data delays with the derating (117.5 ps of clock, 39.0 ps of
data, 6.9 ps of hold), which the view leaves out. In shift, flat timing
read ``rx_rst_nN``'s removal at the partitions' reset synchronizers at
-8.5 ps at FF: the view, written in func where the reset has no hold check,
carries no removal check for it.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - step
     - change
   * - ECO repair, every pass (``flow/scripts/eco.tcl``,
       ``flow/rel_top/eco_setup.tcl``)
     - a net on a failing path whose extracted wire exceeds 1.4 times the
       estimate over its pins' bounding box counts as detoured; with 20 fF
       of wire or more it gets a ``BUFx4f`` halfway between its driver and
       its loads before the repair, and the others are held from buffering,
       with no pin swaps while any is held
   * - leaf balance (``flow/scripts/eco_balance.tcl``)
     - a leaf is padded only as far as its starting paths keep their setup
       slack and loses padding only as far as its ending paths keep theirs;
       a leaf whose ending paths miss gets up to two more buffers that its
       starting paths can spare; the SRAMs' own buffers are balanced to the
       target less 35 ps the same way
   * - ECO shift pass and repair (``flow/rel_top/eco_shift_setup.tcl``,
       ``eco_setup.tcl``)
     - the partitions' clock pins are timed with 23 ps of hold uncertainty
       (8 ps and 15 ps for the view's missing derating), and each
       ``rx_rst_nN`` gets two ``BUFx2`` ahead of its partition pin

A trial of the detour handling on T44
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T44's second pass, run again from its first pass's database with the
detour handling (4 threads, routed and extracted at SS), found 32 detoured
nets on failing paths, split 12 and held 20; its repair read -46.0 ps
before and -18.4 ps after. The route and extraction gave:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - T44 final
     - trial
   * - worst three setup slacks (ps)
     - -60.0, -55.8, -52.6
     - -84.0, -43.0, -29.4
   * - total negative slack (ps)
     - -1,313
     - -472.5

The trial's worst path runs from ``s2_distance[5]`` through a placement
buffer driving 39.5 fF to a gate beside the context RAM (134.2 ps), which
was not on a failing path when the pass read its nets, and through the far
half of a split net (31.0 fF, 91.7 ps into ``_084174_``). A pass splits only
what it reads as detoured, so in T45 both passes look for detours, the
second on the first one's extraction.

T45's result
------------

T45 went from synthesis to the final database with the changes above
(synthesis 57,489 cells and 8,834 flops; 72,066 placed with 9,806 taps;
76,382 final, 13,345 of them buffers). Its global route had no overflow, and
the detailed route and both ECO routes ended with 0 violations. Slack at SS
is on ``core_clk``, hold at FF, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - placement (T46: -40.1, -619)
     - -36.6
     - -391
     - -8.2 (ideal clocks)
   * - global route and its repair
     - -75.5
     - -664
     - +9.7
   * - route's extraction, at the leaf balance
     - -104.5 (worst leaf's ending paths)
     - ---
     - ---
   * - first ECO pass, end of repair
     - -85.4
     - ---
     - ---
   * - second ECO pass, end of repair (first pass's extraction)
     - -97.6
     - ---
     - ---
   * - final extraction
     - -97.6
     - -5,153
     - +9.0

Flat timing of T45 with E11 (``make flat-timing``), against the figures that
stood for T41 and T44:

.. list-table::
   :header-rows: 1

   * - figure
     - T41
     - T44
     - T45
   * - func setup at SS
     - -33.3 ps
     - -60.0 ps on 126 endpoints
     - -97.6 ps on 144 endpoints (TNS -5,703 ps)
   * - func hold at FF
     - +7.3 ps
     - -0.2 ps
     - +8.8 ps (+11.0 ps at SS)
   * - shift hold at FF
     - -6.2 ps
     - -8.5 ps
     - +4.3 ps (+11.0 ps at SS)
   * - ``core_clk`` skew at SS
     - 131.1 ps
     - 142.2 ps
     - 137.5 ps, from bank 0's context RAM (389.5 ps) to partition 2's
       registers (527.0 ps); 70.7 ps at FF
   * - ``core_clk`` insertion at SS
     - ---
     - 514.3 ps
     - 527.0 ps (limit 595)

The hold into the partitions and the shift removal checks now meet, and the
skew is 4.7 ps smaller than T44's; setup at SS is 37.6 ps worse than T44's
and the skew is still over 100 ps and over T41's 131.1 ps.

The worst setup path
~~~~~~~~~~~~~~~~~~~~

T45's worst path runs from bank 1's ``s2_window[104]`` through 20 gates
(an AO222, then ORs of three to five inputs, mostly at x1 drive, SLVT) to
the top's ``bank_ret_expected[29]``, all within x = 270 to 317 um and
y = 62 to 77 um beside bank 1's registers, so no long wire is on it: the data
take 934.8 ps, and the launch clock arrives 58.9 ps after the capture clock
(27.6 ps of it returned as reconvergence pessimism). A probe of T44's final
database (OpenSTA on its SS extraction) reads the same endpoint at
+27.2 ps: its worst path there also has 20 gates, from ``s2_window[3]``,
with 815.2 ps of data and 45.8 ps of clock lead. The two netlists map the
same RTL differently in this cone: the configuration's reset edge copy
changed the top's netlist, and ABC's mapping of bank 1's return logic
changed with it, although no RTL of the bank changed. The second ECO pass
found no repair for the path (``RSZ-0062``). The leaf balance held both of
its leaves, since each leaf's other paths miss too: on the route's
extraction the capture leaf (``clknet_leaf_66_clock_trunk_tap_3_net``) read
-104.5 ps on its ending paths and -19.5 ps on its starting ones, and the
launch leaf (``clknet_leaf_51_clock_trunk_tap_2_net``) -104.5 ps starting and
-9.3 ps ending. Dividing the 5% derates out of the two arrivals (443.7 ps
late, 384.8 ps early) leaves about 17 ps between them, so the derates make
most of the launch clock's lead.

Sign-off of T45
---------------

The partition's whole sign-off (``signoff run signoff/rel_port.toml -j 4
--record``, on E11's final database, byte-identical to the one signed off
before, with the current RTL and bench) ends SIGNOFF PASS, 27 passed. The
top's (``signoff run signoff/rel_top.toml -j 8 --record``, 107 minutes
beside other work) ends SIGNOFF OPEN, 27 passed, open: slack and
electrical:

.. list-table::
   :header-rows: 1

   * - check
     - T41
     - T44
     - T45
   * - setup at SS, func
     - -33.3 ps on 77 endpoints
     - -60.0 ps on 66
     - -97.6 ps on 143 of 20,846 (5,153 ps in all); TT +17.1 ps, FF
       +24.4 ps
   * - output hold in shift, SS
     - -173.0 ps
     - -153.5 ps
     - -169.9 ps (partition 3's ``tx_record[23]``), 152 of 245 outputs;
       TT -145.9 ps, FF -131.7 ps
   * - slew pins over the limit at SS
     - 4
     - 7
     - 1, ``cfg_restart[30]$_DFF_P_/D`` at 0.335 ns (0.324 ns at FF)
   * - IR drop, VDD and VSS
     - ---
     - 1.07%, 1.11%
     - 1.07%, 1.11%
   * - mean ``core_clk`` arrival at the port registers, SS
     - ---
     - 404.9 ps
     - 422.5 ps, every register within 21.4 ps of it

Every other check passes, among them DRC, LVS, routing, the grid, the
clocks, crossings, equivalence, the gate-level simulations, coverage
(99.7% of lines, 99.1% of branches), mutants (30 of 30, 20 of 20) and the
levels check against the partition's sign-off.

Against the figures listed before the configuration's reset edge copy
(T41), T45 meets functional hold through the hierarchy (+8.8 ps at FF),
is better on shift hold through the hierarchy (+4.3 ps against -6.2 ps) and
on slew pins (1 against 4), and is worse on setup at SS (-97.6 ps against
-33.3 ps) and on ``core_clk`` skew (137.5 ps against 131.1 ps). The top's
closure on this RTL therefore stays open.
