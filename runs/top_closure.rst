Top closure: two repair rounds on the route, detailed route and ECO (run T34)
============================================================================

T34 is T33's RTL, floorplan, tree and clock balance (commit 9fc2ee5). Its
databases up to the shift-mode hold pass (``4_2_shift.odb``) are T33's,
since their inputs did not change. The global-route stage now repairs setup
in two rounds (``setup_repair_rounds`` in ``flow/rel_top/route_setup.tcl``),
each on the changed nets routed again, because T33's repair had stopped at
-46.5 ps with 1,001 endpoints left while a second round of it, run apart
from the flow, reached -16.9 ps. The partition sets no rounds and repairs
once, as before.

Global route
------------

The first route is T33's (no overflow, 1,259,077 um). The two rounds, both
corners loaded:

.. list-table::
   :header-rows: 1

   * - round
     - start (ps)
     - end (ps)
     - endpoints left
     - moves
   * - 1
     - -214.5
     - -46.5
     - 1,001
     - 2,552 resized (2,366 VT swaps), 32 buffers, 88 pin swaps
   * - 2
     - -47.4
     - -20.4
     - 20
     - 837 resized (541 VT swaps), 72 buffers, 7 clones, 123 pin swaps

Hold repair then inserted 466 buffers (+10.0 ps at FF). The stage's report
(``5_1_grt.slack.txt``) gives ``core_clk`` setup -20.4 ps (TNS -269.6 ps)
and hold +10.0 ps, ``axi_clk`` setup +63.9 ps. With one corner loaded at a
time, as sign-off times it, the slow corner misses on 22 endpoints:

.. code-block:: text

   class                              endpoints   worst_ps       tns_ps
   bank -> bank                              21      -21.3       -266.6
   regfile -> other                           1       -6.3         -6.3
   setup misses at SS on 5_1_grt: 22 endpoints

The worst is bank 2's tick compare (``u_wheel.tick_limit[1]`` to
``tick_count[8]``). At FF alone, ``core_clk`` hold is +7.7 ps and
``axi_clk`` hold -9.8 ps (-21.8 ps at SS) at the register file's
``read_address[6]/SI``, a path that the flow leaves to the ECO's hold repair
one corner a session. -21.3 ps is 2.3% of the period, within the 5% at which
detailed routing may start.

Detailed route and extraction
-----------------------------

Detailed routing took 25 minutes 45 seconds at eight threads and ended with
0 violations and 0 antenna violations (839,933 vias). Fill and extraction
followed. The extracted timing of ``5_3_fill``, one corner a session (a
probe with the flow's ``corner_report.tcl`` on that stage):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` setup (ps)
     - ``core_clk`` hold (ps)
     - ``axi_clk`` setup, hold (ps)
   * - SS
     - -41.7 (TNS -2,665.8)
     - +16.1
     - +124.5, +14.2
   * - FF
     - +147.6
     - -0.9 (TNS -1.5)
     - +366.8, +1.1

The worst path is again bank 1's M1 window compare (``s1_psn[6]`` to
``s2_hit``), whose capture clock arrives 57.8 ps before the launch clock on
the extracted wiring (444.4 ps and 386.6 ps, 41.6 ps of it returned as
common-path pessimism).

ECO with the old wiring kept
----------------------------

The ECO's repairs were small: the shift pass changed 163 cells, the
one-corner hold passes added 8 buffers at FF and none at SS, and the
functional repair took setup from -41.7 ps to -6.5 ps with both corners
loaded (83 cells resized, 41 of them VT swaps, 30 pin swaps, one clone and
no buffer, since ``makeBufferedNet`` has no parasitics source on the
extracted database). The electrical repair added 159 buffers and hold 87.
662 cells were new or resized, 33 swapped in place, and no kept cell moved.
1,342 nets were to be routed again, among them nine clock leaf nets whose
flops the repair resized to other footprints, and ``axi_aclk``.

The route around the old wiring did not finish:

.. list-table::
   :header-rows: 1

   * - round
     - outcome
   * - 1
     - DRT-1231 in the first pass at ``g_bank[3].u_bank.s2_context[13]/SE``
       (7,816 violations at 70% of the pass); its net ``scan_en_0_457`` lost
       its wires
   * - 2
     - the two kept passes, 8,259 violations
   * - 3
     - DRT-1231 in the third pass at ``bank_ret_window[302]/D``; net
       ``_012431_`` lost its wires
   * - 4
     - passes 2 to 64 ran in no time at all and repaired nothing: 8,693
       violations after the last pass; the stage was stopped

Cause of DRT-1231
~~~~~~~~~~~~~~~~~

The router's search and repair takes into a worker every net whose wiring
ends on a pin inside the worker's box, and then needs one of that pin's
access points inside the same box. A probe (OpenROAD's Python database
interface on ``5_3_fill.odb``, outside the flow) read both named pins:

.. list-table::
   :header-rows: 1

   * - pin
     - old wire ends on the pin's M2 bar at
     - preferred access point
     - global-route cell boundary
   * - ``s2_context[13]/SE``
     - x = 586.530 um
     - x = 586.521 um
     - x = 1,029 x 0.570 um; index 1,029 is 0 modulo 7, the first pass's
       worker edges (offset 0)
   * - ``bank_ret_window[302]/D``
     - x = 519.840 um
     - x = 519.849 um
     - x = 912 x 0.570 um; 912 is 2 modulo 7, the third pass's worker
       edges (offset -5)

In both, the old M2 wire stops exactly on a boundary of the global-route
cells, 9 nm beyond the pin's access point, so a worker whose box begins on
that boundary holds the wire's end on the pin but none of its access
points. The detailed router splits its wires at worker edges, so such ends
are left all over the first route's wiring. They do not come from the ECO's
cells, as T28's analysis had already found. The probe flags every pin on
which an old wire ends across a cell boundary from both the pin's preferred
access point and the vias on it: 6,968 pins on 5,909 of the 67,088 nets.
This is an upper bound, since the Python interface gives only the preferred
access point of each pin. The flagged nets include 24 clock nets (the
SRAMs' clock pins).

Removing the wires of the flagged nets before the route would leave no such
end, but it was not tried. The ECO now keeps the cells' places and routes
every signal net again on the incremental route's guides
(``eco_route_all`` in ``flow/rel_top/eco_setup.tcl``), which T28 could not
do only because its guides held 470 overflows.

ECO with every net routed again
-------------------------------

The same repairs (the ECO repeats exactly at eight threads) were routed
again with every signal net's wires removed, on the incremental route's
guides. Detailed routing ended with 0 violations after its fifth pass,
and 18 nets that the incremental route had left without guides (17 of them
the shift pass's hold-buffer nets) were then given a full
global route and routed around the rest without violations (DRT-1231 did
not come). ``6_eco.txt``:

.. code-block:: text

   changed_cells 662
   rerouted_nets 1342
   swapped_in_place 33
   unchanged_cells_moved 0
   unwired_nets_routed 18
   router_violations 0
   antenna_violations 0

(``rerouted_nets`` counts the nets that the repair touched; every other net
was routed again as well.) The final database has 75,550 cells, 9,806 of
them taps, and 9,052.6 um2 of cell area; 9.3% of the cells are SLVT.

.. list-table:: Extracted timing of the final database, one corner a session
   :header-rows: 1

   * - corner
     - ``core_clk`` setup (ps)
     - ``core_clk`` hold (ps)
     - ``axi_clk`` setup, hold (ps)
   * - SS
     - -36.8 (TNS -1,635.0)
     - +13.0
     - +111.4, +28.3
   * - FF
     - +138.8
     - +7.0
     - +360.3, +10.2

The repair's -6.5 ps, judged on the old wiring's parasitics, did not
survive the new wiring: 134 endpoints miss at SS, all but a few of them in
bank 1. They are the M1 window compare into ``s2_distance`` from
``s3_base[1]`` (-36.8 ps), ``s2_window[24]`` into the return bus's
``bank_ret_expected`` (-30.8 ps), the context RAM's ``rd_out[0]`` into most
of the 128 ``s2_window`` flops (-24.2 ps and less), and bank 2's tick
compare (-15.9 ps). On the worst path the capture clock arrives 70.1 ps
before the launch clock (453.8 ps and 383.7 ps, 27.7 ps of it returned as
common-path pessimism), so bank 1's leaves were already apart before the
ECO (57.8 ps on the same stage's worst path in ``5_3_fill``).

Flat timing
-----------

``make flat-timing`` on T34's and the partition's final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - ``core_clk`` insertion, earliest sink, skew (ps)
   * - func, SS
     - -74.6 (170 endpoints)
     - +12.6
     - 512.6, 384.9 (an SRAM's ``rclk``), 127.7 (limit 100)
   * - func, FF
     - +31.6
     - +2.8
     - 320.9, 248.9, 72.0
   * - shift, SS
     - +336.6
     - -249.8 (3 endpoints)
     - ---
   * - shift, FF
     - +396.8
     - -167.6 (25 endpoints)
     - ---

The insertion through the hierarchy is within its 595 ps. The skew at SS
counts the SRAMs' planned lead of about 35 ps, and the latest sinks are the
partitions' path-table registers. Every port's ``rx_fclk`` insertion is at
most 143.8 ps (limit 150), lane skew at most 9.7 ps (limit 40), and
``tx_record`` keeps 14.7 ps to spare in its window at SS. The paths behind
the setup and shift-hold misses were not read in this run.

Sign-off run
------------

``signoff run signoff/rel_top.toml -j 4 --record`` on T34's final database
and commit 9fbf13d (91 minutes):

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
   FAIL  lvs          5 of 7 items passed
           fail shorts: 2 shorts: VDD to VSS, VDD to VSS
   FAIL  grid         5 of 7 items passed
   FAIL  electrical   7 of 14 items passed
           fail slew/func/SS: 195 pins over; worst cfg_reorder[23]$_DFF_P_/D 0.485 ns (at most 0.32)
   FAIL  slack        40 of 48 items passed
           fail setup/func/SS: -0.036761 ns (at least 0) ... 133 of 20847 endpoints miss
           fail output_setup/func/SS: -0.012316 ns (at least 0), scan_pipe_out[14]$_DFF_P_/QN to scan_out[14]
           fail output_hold/shift/SS: -0.1592 ns (at least 0), g_port[1].u_port/tx_record[19] to tx_record1[19]
   OPEN  ir           0 of 2 items passed
           error drop/VSS: VSS is not in one piece; see the check grid
   FAIL  clocks       14 of 17 items passed
           fail slew/func/TT: 61.61 ps (at most 60), g_bank[0].stat_duplicate$_SDFF_PN0_/CLK; 8 of 8834 pins over
   FAIL  routing      5 of 6 items passed
           fail shorts: 1 shorts: VDD to VSS on M1 at 291.681 98.550 um
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL rel_top (not signed off): 20 passed; failed: crossings, grid, routing, lvs, slack, clocks, electrical, constrained; open: ir

Hold in both modes at every corner, pulse width, removal, capacitance,
port skew and the constrained endpoints, all of which failed on T28, pass.
The ``constrained`` and part of the ``clocks``, ``slack`` and
``electrical`` failures are pending rows that nothing fails under any more;
they are removed. The crossing that failed is the entry for the partitions'
reserved ``tx_record[3:1]``, which the top no longer reads since it drives
its own as constant 0; the entry is removed from ``signoff/rel_top.toml``.

LVS, the grid and routing fail on the two repeaters of the ``core_clk``
trunk. The tree stage created them unmirrored, and the plan put them at
y = 98.55 um, whose row is mirrored (MX), so each one's M1 rails lie on the
row's opposite rails and short VDD to VSS. The plan meant them 12 rows
above the spine (y = 98.82 um, an unmirrored row), but ``floor`` of
(98.82 - 1.08) / 0.27 came out one row low. IR drop could not be measured,
since neither supply is in one piece. The tree stage now gives each trunk
cell its row's orientation (``flow/rel_top/cts_setup.tcl``). That change
reruns the flow from the clock tree, and no run has it yet.

Not done
--------

* No run yet has the trunk cells in their rows' orientation, so the top's
  LVS, grid, routing and IR checks have not passed.
* The setup misses at SS (bank 1) and in flat timing, the shift-mode hold of
  the MAC record outputs, the slew misses at SS and the ``core_clk`` skew
  through the hierarchy are open; the paths behind the flat-timing misses
  and the slew misses were not read.
* The ECO does not route only the nets that it changed. Removing the wires
  of the nets that the probe flags before that route was not tried.
