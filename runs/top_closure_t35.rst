Top closure: incremental ECO and the MAC side's test clock (run T35)
=====================================================================

T35 is T34's RTL, floorplan and placement, built again from the clock tree
on (commits 7a8c80e to e27e216, build with the partition of run E6). Four
changes went in:

* each ``core_clk`` trunk buffer takes its row's orientation
  (``flow/rel_top/cts_setup.tcl``), after T34's two repeaters shorted VDD to
  VSS in mirrored rows;
* three setup repair rounds on the global route instead of two;
* the shift constraints give the MAC side's test clock a source latency
  (below);
* the ECO routes only the nets that it changed, around the old wiring, and
  times them on placement estimates (below).

Tree and global route
---------------------

A probe over ``4_cts.odb`` (OpenROAD's Python database interface, outside
the flow) compared each trunk, feed and padding buffer with its row: none
stands against its row's orientation. The same probe finds T34's two
repeaters (R0 in MX rows at y = 98.55 um).

The first route has no overflow (1,258,539 um). The rounds, both corners
loaded:

.. list-table::
   :header-rows: 1

   * - round
     - start (ps)
     - end (ps)
     - endpoints left
   * - 1
     - -211.2
     - -19.4
     - 25
   * - 2
     - -34.2
     - -17.0
     - 7
   * - 3
     - -27.9
     - -16.9
     - 7

The third round gained 0.04 ps; the rounds stay at three only because no
run has tried two since. Hold repair inserted 460 buffers (+10.0 ps at FF).
The stage's report gives ``core_clk`` setup -22.9 ps (TNS -310.3 ps).
Detailed routing took 28 minutes at eight threads with no violation and no
antenna. Extracted at SS alone, ``5_3_fill`` misses by -76.3 ps (TNS
-2,055 ps), worst bank 3's ``ret_valid`` to the return bus register
``ret_valid[0]``, which had +6.9 ps on the route's parasitics; at FF alone
``core_clk`` hold is -2.9 ps.

ECO: the old wiring kept
------------------------

The nets whose old M2 wires end on a worker edge past their pin's access
point, the cause of T34's DRT-1231 stops, are now listed from the first
route by ``flow/scripts/eco_edge_pins.py`` and routed again with the changed
nets. Against the bound of 6,968 pins that T34's probe gave, only pins
touched by a wire exactly on a global-route cell boundary count:

.. code-block:: text

   eco edge pins: 237986 pins touched by wiring, 38 held by a worker edge without an access point, 4649 without any access point recorded

Both of T34's stopped pins are among the 38. The 4,649 pins without access
points are SRAM and partition pins, which the router reaches otherwise. On
T34's filled database (a copy, outside the flow, at four threads) the route
around the old wiring then finished in five passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10478.
   [INFO DRT-0199]   Number of violations = 486.
   [INFO DRT-0199]   Number of violations = 282.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

That ECO, with 1,380 nets routed again, gave -39.0 ps at SS after
extraction, no better than T34's route of every net (-36.8 ps), although its
repair had read -6.5 ps. A probe that stopped the same ECO after its repair
found why:

.. code-block:: text

   worst slack max -6.5
   Found 693 unannotated drivers.
   Found 324 partially unannotated drivers.

With no parasitics source set, the resizer drops a changed net's extracted
parasitics and times it with none, so each changed net looks faster than it
is. The repair read T34's worst path (bank 1's ``s3_base[1]`` to
``s2_distance[23]``) at +0.1 ps after its changes; routed, it was -39.0 ps.
Without a source the repair could not buffer either (``RSZ-0075
makeBufferedNet failed``, 248 times).

The top's ECO now estimates every net from placement first and reads the
extracted parasitics over the estimate (``eco_estimate_changed`` in
``flow/rel_top/eco_setup.tcl``), so a changed net is timed on its placement
estimate. Two attempts stopped on the way: with the incremental route
already started, the resizer timed changed nets on its routes and stopped
(``GRT-0703``), and joining the shift pass's pins again before the repair
left the estimator in a state that it refused (``EST-0104``). The
incremental route now starts after the repair and is given every changed
net by joining its pins again. The partition sets none of these options, so
its ECO is unchanged.

On T34's copy this ECO reached -28.3 ps at SS (TNS -553.0 ps) after the
route and extraction, against -39.0 ps (TNS -1,673.5 ps) without the
estimate; hold was +7.3 ps at FF.

.. list-table:: ECO of T35
   :header-rows: 1

   * - item
     - figure
   * - cells new or resized
     - 668 (44 VT swaps kept in place)
   * - nets routed again
     - 1,385, of them 33 edge nets and 15 clock leaf nets whose flops were
       resized
   * - repair's own reading
     - -76.3 ps to +0.2 ps, 5 buffers removed, 74 resized, 4 inserted,
       32 pin swaps, no ``RSZ-0075``
   * - nets left unwired by the incremental route
     - 442, routed after a full global route
   * - router and antenna violations
     - 0 and 0

The 442 unwired nets are new: T34's ECO had 18, all of the shift pass. The
incremental route started after the repair does not take up every net that
the repair made, although each was joined again; they were routed on a full
global route's guides, which keeps the other nets' wiring. This was not
looked into further.

Final timing
------------

.. list-table:: Extracted, one corner a session (``6_final.corner_*.txt``)
   :header-rows: 1

   * - corner
     - ``core_clk`` setup (ps)
     - ``core_clk`` hold (ps)
     - ``axi_clk`` setup, hold (ps)
   * - SS
     - -45.5 (TNS -1,191.1)
     - +11.8
     - +139.9, +20.8
   * - FF
     - +133.9
     - +8.9
     - +345.0, ---

The repair's +0.2 ps became -45.5 ps: placement estimates still miss the
detours of the route, most on the long return-bus nets. 93 endpoints miss
at SS: 67 in bank 1, 16 in bank 2, one in bank 0, six on the return bus
register ``bank_ret_expected``, one ``ret_valid[0]`` and two partition 3
pins fed by the ``cfg_reorder`` copies. The classes, read with
``report_checks`` on the final database:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - launch clock (ps)
     - capture clock (ps)
   * - bank 3 ``ret_valid`` to ``ret_valid[0]``
     - -45.5
     - 435.0
     - 369.6
   * - bank 1 ``s3_base[1]`` to ``s2_distance[21]``
     - -35.1
     - 445.7
     - 373.0
   * - bank 1 ``s1_bypass`` to the wheel search's ``group_first_q[52]``
     - -32.2
     - 450.6
     - 395.2
   * - ``cfg_reorder[21]`` to partition 3
     - -15.1
     - 440.9
     - 265.3 at the pin
   * - bank 2 ``tick_limit[0]`` to ``tick_count[7]``
     - -13.8
     - 410.2
     - 358.3
   * - bank 2 ``s2_below[7]`` to ``bank_ret_expected[49]``
     - -5.8
     - 451.6
     - 379.9

Every register-to-register miss has its capture clock 52 to 73 ps ahead of
its launch clock at SS. The launch is the late arrival and the capture the
early one, so most of it is the 5% derate on the clock paths below their
last common buffer, not a misbalanced tree. On bank 1's worst path after
the route's clock balance (``5_1_balanced.odb``, a probe on the route's
parasitics), the launch leaf sits under tap 2 and the capture leaf under tap
3, and the two clock paths part at ``twig_1``:

.. list-table::
   :header-rows: 1

   * - clock pin
     - late arrival (ps)
     - early arrival (ps)
   * - launch, ``s3_base[1]``
     - 506.8
     - 443.3
   * - capture, ``s2_distance[21]``
     - 498.6
     - 433.6

The balance brought the two leaves to within 8.2 ps of each other on their
late arrivals (their leaf means 506.5 and 500.9 ps against a target of
506.7 ps). Setup takes the launch late and the capture early, 73.2 ps
apart, of which pessimism removal gives back the 33.7 ps of the common path,
so 39.5 ps stands against the path: 8.2 ps of balance and 31.3 ps of
early-late spread on the about 200 ps of clock path that the two registers
do not share. Bank 1 straddles the boundary between taps 2 and 3, since
each register goes to the tap nearest it along the strip, and its registers
share nothing below ``twig_1``.

Flat timing
-----------

``make flat-timing`` on T35 and E6:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - other
   * - func, SS
     - -124.2 (132 endpoints)
     - +16.8
     - ``core_clk`` insertion 505.7 ps (limit 595), skew 122.6 ps (limit
       100); ``rx_fclk`` insertion at most 143.8 ps, lane skew at most
       9.7 ps, ``tx_record`` window 14.7 ps to spare
   * - func, FF
     - +31.6
     - +4.3
     - skew 74.2 ps
   * - shift, SS
     - +341.6
     - -244.0 (1 endpoint)
     -
   * - shift, FF
     - +397.2
     - -164.8 (23 endpoints)
     -

The worst functional paths (a probe that runs the same script and then
``report_checks``) run from the register file's ``cfg_reorder`` copies at
the west end into partition 3's record builder (``early_psn``,
``early_conn``), with 291.1 ps in the partition's input buffer at the end of
a wire across the strip. The top's sign-off, which times the partition by
its view, reads the same path at -15.1 ps: the view does not carry what the
wire's slew does to the input buffer. The shift hold miss at SS is the
``axi_aclk`` output, which in the flat run has ``scan_axi_clk`` generated at
the clock gate's output without the tree's latency above it (176.1 ps of
arrival against 420.2 ps required). The top's sign-off of T34, where the
clock passes the gate, read that output's hold in shift at +3.9 ps. The
fast corner's 23 shift hold misses were not read.

Sign-off run
------------

``signoff run signoff/rel_top.toml -j 4 --record`` on commit e27e216 (101
minutes), with T35's shift constraints, which then gave the MAC side's test
clock a source latency:

.. code-block:: text

   FAIL  lvs          7 of 9 items passed, 2246 s
           fail pending/shorts: nothing fails under the pending row rel_top:lvs:shorts: remove the row
   FAIL  grid         7 of 8 items passed, 2550 s
   OPEN  electrical   7 of 13 items passed, 3921 s
           fail slew/func/SS: 125 pins over; worst scan_pipe_in[12]$_DFF_P_/D 0.5853 ns (at most 0.32)
   FAIL  slack        40 of 46 items passed, 3922 s
           fail hold/func/FF: -0.001381 ns (at least 0), te_send_data[19] to u_send_path.head[0]$_DFFE_PP_/D; 4 of 20832 endpoints miss
           fail setup/func/SS: -0.04547 ns (at least 0), g_bank[3].u_bank.ret_valid$_SDFF_PN0_/QN to ret_valid[0]$_SDFF_PN0_/D; 93 of 20847 endpoints miss
           fail output_hold/shift/FF: -0.010938 ns (at least 0), u_clock_div.u_gate/GCLK to axi_aclk; 1 of 245 endpoints miss
   OPEN  clocks       14 of 16 items passed, 5764 s
           fail slew/func/TT: 60.666 ps (at most 60), g_bank[0].u_bank.s2_window[94]$_DFF_P_/CLK; 4 of 8834 pins over
   FAIL  sdc          25 of 26 items passed, 5765 s
           fail no_help/shift: scan_rx_fclk0, scan_rx_fclk1, scan_rx_fclk2 and 1 more: a source latency on a generated clock replaces the measured one
   FAIL  ir           2 of 3 items passed, 5944 s
   FAIL  routing      6 of 7 items passed, 6089 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rel_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rel_top (not signed off): 20 passed; failed: grid, routing, ir, lvs, slack, sdc, levels; open: clocks, electrical

The trunk fix holds: LVS, the grid and routing fail only on the pending rows
of T34's shorts, and IR drop is measured for the first time since T28,
1.24% on VDD (8.7 mV at a ``core_clk`` tap's tree buffer) and 1.05% on VSS
against 2%, estimates since the SRAMs' and partitions' power comes from
their views. ``scan_out[14]``, which T34 missed, passes. With the source
latency the record outputs' hold in shift passes at every corner, and only
``axi_aclk`` misses, at TT and FF. The sdc check rejects that latency, so the
shift constraints no longer set it (commit f7233a8); T35 was not timed again
without it. The levels check found no run of the partition beside the top's
build. E6's sign-off run had judged the same GDS (SHA-256 ``dceb8c3f...``),
and with its folder placed under ``build/signoff`` a run of that check alone
passes. Hold at FF now misses on four ``te_send_data`` inputs, which the
flow's own fast-corner report, timing ``core_clk`` registers only, did not
show.

A run of the slack check alone on the same layout with the constraints of
commit f7233a8, the latency withdrawn, gives the record outputs' hold in
shift as before (-163.2 ps at SS on 152 of 245 outputs, -141.1 ps at TT,
-128.9 ps at FF) and a new shift hold miss on the partitions' chain 3
outputs into the top's scan pipeline (``g_port[2].u_port/scan_out[3]`` to
``scan_pipe_out[11]``, -74.4 ps at SS on 3 endpoints, -66.2 ps at FF on 7).
T35's shift pass ran with the latency and so did not pad these links, which
T34's had padded; a build with the current constraints would.

Not done
--------

* Setup at SS: the derated clock path that communicating registers do not
  share, above, is the largest cause (a bank's registers on one tap, or
  leaf clusters by bank, would shorten it), and the route's detours of the
  return-bus nets the next. Neither was changed here.
* The 442 nets that the incremental route left unwired, and why.
* The ``cfg_reorder`` copies' wire to partition 3 (flat timing and the
  electrical slew check).
* Flat timing's ``axi_aclk`` in shift, and the 23 fast-corner shift hold
  misses.
* The record outputs' hold in shift without the withdrawn source latency
  (K7 in the design review), the four ``te_send_data`` hold misses, the
  slews, and the ``axi_aclk`` output hold in shift.
