First floorplan trial of rel_top
================================

The trial placed the top's 16 SRAMs and the four port partitions in the
planned 6:1 strip, built the power grid, placed the top's cells and routed
them globally, both crossbars included, to see whether the strip holds at
the required 52% utilization. It does not with the present netlist. The 6:1
shape works, but the bank band needs about 43 um instead of 29 um, which
brings the top down to about 34%.

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - source
   * - top netlist
     - the project's synthesis script on ``flow/rel_top/rtl.f`` with
       ``rel_port`` as a black box, LVT only: 55,410 cells, 8,121 of them
       flops, 6,766 um2
   * - scan flops
     - every plain flop swapped for its scan twin before the floorplan, as
       in the floorplan stage: 7,358 um2
   * - partition abstract
     - written from the partition's placed database: 134.784 x 55.08 um, pins
       and M5 supply straps where the partition's own floorplan puts them
   * - SRAMs
     - 4 ``fakeram_256x128``, 4 ``fakeram_256x64`` and 8
       ``fakeregfile_128x64``, all at R90: 10,674 um2

The top's synthesized size is three times the 18,000 cells planned in the
specification (section Levels), and above the 36,000 cells that the locked
limits allow. Every result below rests on that netlist.

Outline
-------

Utilization counts the top's cells and SRAMs over the top's core less the
partitions and the three 12 um channels. With a core margin of 1.08 um, the
strip height H that gives 52% satisfies

.. math::

   (6H - 2.16)(H - 2.16) = \frac{7358 + 10674}{0.52} + 4 \cdot 134.784 \cdot 55.08 + 3 \cdot 12 \cdot 55.08

so H = 106.43 um. The die is 638.28 x 106.38 um (394 rows), which gives
52.1%.

.. list-table:: bands, south to north
   :header-rows: 1

   * - band
     - height (um)
     - contents
   * - port buffers
     - 3.24
     - the top's buffers for the MAC pins, below each partition
   * - partitions
     - 55.08
     - ``rel_port`` at R0 in port order, 12 um channels with no rows and a
       hard blockage
   * - bank logic
     - 29.16
     - each bank's two wheel RAMs at R90, 4.32 um above its partition with
       their pins south, and the wheel engine to their east
   * - SRAMs
     - 16.74
     - bitmap and context RAMs of bank N above partition N, pins south

The SRAMs of banks 0 and 1 are moved 7 um west and those of banks 2 and 3
7 um east, which leaves a 30.8 um gap in the middle of the SRAM band for the transport pins and ``core_clk``. Every SRAM
has a 1 um halo at its sides and 0.54 um at its pin edge, and a 3.24 um band
at 50% density below the pin edge for hold buffers. All 3,304 SRAM signal
pins lie on M5 tracks.

Power grid
----------

The top grid has M1 and M2 rails, M5 straps of 0.12 um every 10.8 um, M6
straps of 0.288 um every 10.8 um and M7 straps of 0.544 um every 21.6 um,
with the supply pins on M7. Over the partitions only the M6 straps run, and
they take about 7% of the 860 M6 tracks there. The partitions' M5 straps
join them through a macro grid that only connects M5 to M6, with about 155
vias for each partition and net. At R90 the SRAMs' M4 stripes run
north-south, so their macro grid lays M6 straps every 4.32 um across them
and connects M4 to M6 and M6 to M7. V6 cuts are set 80 nm apart, because
the layout rules ask for 45 nm of spacing and pdngen packs them 34 nm apart.
``check_power_grid`` finds both nets connected.

Placement and routing
---------------------

Global placement ran at a target density of 0.60 with the func constraints
read, followed by ``repair_design`` and legalization. Global routing used
M2 to M7 with the platform's 0.25 adjustment and ten congestion iterations.
The clock net (8,076 sinks) was left out, because no tree exists at this
stage. A first attempt that routed it stopped with

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (424, 100) usage=65535 limit=3400

Two taller strips, still at 6:1, were routed from the same netlist to find
the height that the bank band needs.

.. list-table:: global routing
   :header-rows: 1

   * - die (um)
     - utilization
     - bank band (um)
     - overflow M2 / M4 / M6
     - total overflow
     - wire length (mm)
   * - 638.28 x 106.38
     - 52.1%
     - 29.16
     - 8,328 / 10,287 / 27,934
     - 46,783
     - 1.29
   * - 680.40 x 113.40
     - 41.2%
     - 36.18
     - 1,861 / 2,548 / 3,809
     - 8,320
     - 1.21
   * - 722.52 x 120.42
     - 33.7%
     - 43.20
     - 189 / 356 / 239
     - 794
     - 1.10

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              740056        386804           52.27%             6 /  1 / 8328
   M4              741562        419903           56.62%             7 /  0 / 10287
   M6              896541        465264           51.90%             8 /  0 / 27934
   Total          5367183       1944128           36.22%            24 / 12 / 46783

``floorplan_trial.png`` shows the 52% strip above and the 34% strip below.
Gcells are coloured where the router's usage reaches 100% (yellow), 105%
(orange) and 110% (red). That usage counts the layers that the partitions
and SRAMs block, so the M6 straps over the partitions show as full lines.

Cause
-----

Nearly all of the overflow is horizontal, and it lies in the columns of
banks 1 and 2, down through partitions 1 and 2. Synthesis is flat, so
nothing holds shared logic near its users. The selection of each port's
return window (the drivers of ``u_return_xbar.g_port[N].window``) was placed
at x = 286 to 348 um for all four ports, while the partitions' centres lie
at 99, 246, 392 and 539 um. The send path and the retransmit arbiter sit at
about 294 um, and the register file and counters at about 390 to 410 um,
although the AXI pins are on the west edge. The banks' buses therefore run
to the middle and the selected windows run back out, on the only
east-west layer that crosses the partitions and the SRAMs (M6), and through
a bank band that holds three times the planned logic.

The 6:1 outline holds, but 52% does not with this netlist. A bank band of
about 43 um routes, which gives a 722.52 x 120.42 um die at about 34%. To
keep 52%, the top's cell count must come back toward the plan, and each
port's return selection and each bank's logic must be held above their own
partition by placement regions, which needs the synthesized cells to keep
their module names.

SRAM orientation
----------------

The plan turns the SRAMs by 90 degrees. The abstract views allow it, but a
compiled memory in a FinFET process may only be placed at R0, R180, MX or
MY, because its transistors must keep the process's single gate direction.
Upright, a bitmap RAM is 84 um tall and its pins face west or east. All four
RAMs of a bank then fit side by side in 71 um of the 146.8 um bank pitch
(halos and hold bands included), with the bank logic beside them, but the
SRAM band becomes 84.54 um tall.

.. list-table:: the strip with upright SRAMs, same netlist
   :header-rows: 1

   * - outline
     - die (um)
     - area (um2)
     - utilization
   * - R90, as placed
     - 638.28 x 106.38
     - 67,900
     - 52.1%
   * - upright, 6:1 kept
     - 870.12 x 145.02
     - 126,190
     - 19.5%
   * - upright, length kept (4.4:1)
     - 638.28 x 145.02
     - 92,560
     - 30.5%

Either way the block grows by more than a third, so the orientation must be
settled with the memory supplier before the outline is locked.

Not checked
-----------

* The clock tree, timing, hold buffering at the SRAM pins and detailed
  routing were not run, and IR drop was not analysed.
* The partition abstract comes from a placed, unrouted partition. Its
  timing model has no arc from ``rx_fclk`` to ``tx_fclk``, so the top's
  forwarded ``tx_fclk`` clocks cannot yet be traced through it.
* The top netlist was mapped to LVT only, and the taps were inserted
  without the 2 um macro halo of the floorplan stage, which would leave
  1.24 um of the 3.24 um port-buffer band under the partitions.
