Port partition clock gates
==========================

The partition's synthesis maps every ``core_clk`` enable of 16 or more flops
to an ``ICGx1_ASAP7_75t_L`` with Yosys ``clockgate`` ahead of ``dfflibmap``,
with SE tied low. The scan swap puts each gate's SE on ``scan_en``, the scan
enable tree takes the gates among its loads, the chains keep each gate's
flops together, and the tree stage lists every gated net for the tool. Runs
K1 to K4 went to the clock tree on the same RTL as B1, which is the flow
without gates and reproduces C7. Timing is at SS for setup and FF for hold,
with placement parasitics.

Group size
----------

Removing the enable multiplexers of 4,205 flops took synthesis from 3,593 to
2,727 um2, the gates' 22 um2 included, so an enable multiplexer costs about
0.21 um2 a flop. A gate costs 0.262 um2 and its tree about 3.5 clock buffers
more than its flops take in the shared tree (502 clock buffers on the core
side after the tree, against 168 in B1), about 1 um2 in all. A gate therefore pays for
itself in area from about five flops. The tool builds each gated net as a
tree of its own and balances those trees against each other only coarsely,
so the limit is 16 flops, half of one of its leaf clusters (30 sinks).

No enable group of this RTL lies between 9 and 23 flops, so any limit from 10
to 23 gives the same 85 gates. The groups of 9 and fewer are FIFO pointers,
event counters and valid bits whose synchronous reset takes precedence over
the enable, and Yosys does not gate those.

MAC side
--------

K1 gated both clocks: 101 gates and 5,341 flops, among them the 16 event FIFO
words on ``rx_fclk`` (71 flops each). The fork trees put those gates at the
level of the registers, so the words were clocked 292 to 338 ps after the pin,
against 161 to 221 ps for the rest of the MAC side. The chain-3 links from
the capture flops into the words then missed shift hold, and the hold repair
stopped:

.. code-block:: text

       0 |       0 |       0 |            0 |    +0.0% | -132.610 | -33843.938 | u_event_fifo.memory[9][46]$_DFFE_PP_/SI
   final |       0 |    3099 |            0 |    +7.1% | -80.523 | -2946.516 | u_event_fifo.memory[0][66]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The MAC side (``rx_clk``) now keeps its enable multiplexers, which also
leaves the record launch flops, matched to ``tx_fclk``, on the launch leaf.

Clock mux and chains
--------------------

With gates on ``core_clk`` only (K2), the placer pulled the ``rx_fclk`` clock
mux 33 um north toward the ``core_clk`` pin, which drives its test input, and
the capture flops were clocked 38 ps later than in B1. The floorplan now fixes
the mux behind the ``rx_fclk`` pin. The narrower core also left the last
launch register no site beside the end cap, so the transmit pin row ends
1 um short of the east end.

The chains followed location only, so they crossed from one gated tree to
another at almost every flop. At FF, 986 scan inputs between gated trees
missed hold (868 with the mux fixed), and the hold repair stopped again after
3,548 buffers. Each chain now takes the flops of one gate in one run, which
left 13 such misses.

Gate clusters
-------------

The tool clusters the gates apart from the registers, as it does macros.
Clock arrival at the gates at SS, on the tree before repair:

.. list-table::
   :header-rows: 1

   * - gate clusters
     - gates' clock inputs (ps)
     - core flops (ps)
   * - 4 within 50 um (default)
     - 101.7 to 154.9
     - 205.4 to 278.8
   * - 4 within 20 um
     - 99.9 to 154.4
     - 206.2 to 275.9
   * - 8 within 20 um
     - 138.1 to 154.2
     - 220.3 to 274.1
   * - 16 within 40 um
     - 133.4 to 165.5
     - 232.2 to 284.9
   * - 30 within 60 um
     - 159.5 to 198.4
     - 254.6 to 314.6

The flow uses clusters of eight within 20 um. ``-balance_levels`` changed
nothing.

K3 completed the tree and its repair, with setup misses on the gates'
enables from ``core_rst_n`` (-13.9 ps). Timing-driven placement had put a
BUFx24 on ``scan_en`` ahead of 84 gates, and the enable tree, which took only
the loads on the port's net, left them behind it. K4 finds the gates by
their master and removes the buffer once it drives nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - B1
     - K4
   * - cells after synthesis
     - 25,235
     - 15,809
   * - cell area after synthesis (um2)
     - 3,593
     - 2,727
   * - clock gates, gated flops
     - none
     - 85, 4,205 of 5,693
   * - die (um)
     - 134.352 x 55.080
     - 119.232 x 49.140
   * - cells, placed and after the tree
     - 25,111 and 26,288
     - 16,189 and 18,389
   * - cell area, placed and after the tree (um2)
     - 4,006 and 4,131
     - 3,167 and 3,451
   * - utilization, placed and after the tree
     - 57.3% and 59.1%
     - 57.6% and 62.7%
   * - setup at placement, ``core_clk`` and crossings (ps)
     - +1.6 and +27.7
     - +11.3 and +2.9
   * - ``core_clk`` latency at SS, least to most (ps)
     - 160.1 to 202.0, skew 41.9
     - 192.7 to 271.7, skew 79.0
   * - ``core_clk`` latency at FF (ps)
     - 93.3 to 118.2, skew 24.9
     - 111.3 to 155.4, skew 44.1
   * - mean ``core_clk`` arrival at the flops, SS (ps)
     - 193.7
     - 243.9
   * - capture insertion at SS (ps)
     - 137.1
     - 133.8
   * - setup after the tree, ``core_clk`` (ps)
     - +0.7
     - -15.7, TNS -15.7
   * - setup after the tree, crossings (ps)
     - +6.3
     - -20.4, TNS -14,227
   * - hold after the tree, FF (ps)
     - +9.2
     - +8.7
   * - hold buffers
     - 270
     - 673

The latencies are from ``4_cts.latency.txt``, which ``report_clock_latency``
now writes one corner at a time. C7 gave 172 to 189 ps for the same database
measured otherwise. The clock skew report of K4 also counts the gates' check
against their clock (155.9 ps at SS, from a flop at 271.7 ps to a gate at
129.4 ps).

The gated flops are clocked 50 ps later on average than the core of B1,
from the gate itself (about 36 ps) and one more tree level. The partition's
budgets count from the mean arrival, so every ``core_clk`` input moves by as
much. ``scan_en`` reaches the MAC-side SE pins under the crossing bound of
909 ps, which ignores clock latency, and misses it by 20.4 ps:

.. code-block:: text

                      450.0  696.3 v input external delay
     22   26.9   25.3   28.7  885.9 v scan_en_buffer_0_192/Y (BUFx12f_ASAP7_75t_SL)
                25.5    1.4  887.3 v u_event_fifo.memory[0][43]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                      -42.1  866.9   library setup time
                             -20.4   slack (VIOLATED)

The ``core_clk`` miss is ``scan_out[2]``, whose last flop in chain 2 is gated
and clocked 24 ps after the mean. The gates' enables see the clock about
100 ps before their flops and have 54 ps of setup; they met in K4 with
0.1 ps to spare.

Shift mode
----------

``set_case_analysis 1`` on ``scan_en`` holds every gate's SE at 1, and
OpenSTA then passes no clock edge through the gates: on the K4 tree database
with the shift constraints, all 4,205 gated flops have no clock. The shift
stages now move that case to the scan flops' SE pins where a level has gates.
On the same database this times the gated flops, and the shift hold misses
at FF go from 60 to 253 (worst -19.1 ps, TNS -3,393 ps). The shift hold stage
itself was not run.

Checks
------

``make scan-sim LEVEL=rel_port SCAN_STAGE=3_place`` passes on K4 with the
project's model of the gate: chains 0 to 2 of 1,459 flops and chain 3 of
1,266. ``make scan-sim-cases`` passes, with two new cases that fail as they
must (every gate's SE tied low, no model for the gate). The floorplan check
passes on K4's placement, and its chain-domain test, which now takes a
chain's clock net ahead of the gates, fails on a copy in which one chain-0
flop was moved to ``rx_clk``. The early sign-off run on K4's placement gives
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed.

Not run: the shift hold stage, global and detailed routing, the ECO, the
final reports and the full sign-off, so gate-level simulation, equivalence,
crossings and clock checks with the gates are unjudged. The setup misses
above are open. The partition is smaller, and the top's floorplan figures in
the specification stand for the partition without gates until the top is
placed again.
