Top: routing the strip
======================

The top's routes cross the strip from west to east, so its horizontal layers
(M2, M4 and M6) carry the load. The SRAMs obstruct M1 to M4 and the
partitions M1 to M5. Where an SRAM stands over a partition, only M6 and the
rows left between the two cross it. A global-route trial on run T22
(``make rel_top-route-trial``: the placed database without clock nets, ten
congestion rounds) overflowed 17,019 times, all of it within 40 um of the
bank 1 and 2 wheel RAMs and of the wall that bank 1's bitmap column and bank
2's context RAM form in the middle of the strip.

.. list-table::
   :header-rows: 1

   * - layer
     - T22
     - T23
     - T24
   * - M2
     - 1,499
     - 189
     - 157
   * - M4
     - 9,090
     - 1,579
     - 633
   * - M6
     - 6,279
     - 2,018
     - 1,273
   * - all layers
     - 17,019
     - 3,815
     - 2,067

Counting the nets whose pins lie on both sides of a vertical line gave 1,287
at x = 345 um and up to 1,710 near x = 320 um on T22, against about 1,200 M6
tracks at the trial's 25% reserve. In the 35 um that the bitmap column and
the context RAM occupy side by side, T22 left M2 and M4 only in 3.2 um of
rows below the context RAM.

T23 raised the die by 8.64 um (four steps of the SRAMs' 2.16 um grid) to
657.72 x 115.02 um. The SRAMs stay at the top of the core, so a channel of
11.88 um opens below the context RAMs and 20.5 um below the wheel RAMs, and
the trial kept 25% of M2 to M5 and 15% of M6 and M7 in reserve, as the flow's
global route now does. The overflow fell to 3,815, and 96% of it stayed
between x = 320 and 360 um. There the two openings do not line up: the
bitmap column leaves M2 and M4 free only above 86.16 um and the context RAM
only below 71.28 um, and the 1.088 um gap between them was the only place to
change height.

T24 moves each context RAM 10.8 um east, away from the column, so that wires
have room to change height between the two. The trial then overflowed 2,067
times, still between x = 320 and 400 um and mostly on M6. The flow's global
route allows what overflow remains at the top and leaves it to detailed
routing (``flow/rel_top/route_setup.tcl``).

The taller die lowers the top's utilization at the floorplan from 46.8% to
40.8% against the specification's 52%. Placement timing did not suffer:

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - ``core_clk`` WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - T22
     - 657.72 x 106.38
     - -36.6
     - -423
     - bank 3, ``s2_distance[23]``
   * - T23
     - 657.72 x 115.02
     - -52.7
     - -3,460
     - bank 3, ``s0_entry[2]`` (from partition 0)
   * - T24
     - 657.72 x 115.02, context RAMs 10.8 um east
     - -32.1
     - -562
     - bank 3, ``s2_distance``

With ideal clocks at placement the partitions' outputs carry their internal
clock latency and the top's registers none, so paths from partition 0 to bank
3 read about 150 ps worse than they will with the tree. The trials and
placements ran at four and eight threads.

Global route after the tree
---------------------------

Two global routes ran side by side on the tree of run TC4 after the shift-mode
hold stage. G1 stopped congestion repair after ten rounds and overflowed 2,755
times (M6 1,700, M4 910). Its repair on the global route's parasitics started
at -502.9 ps (``scan_out[15]``, TNS -114,228 ps over 1,662 endpoints) and had
not finished its first pass after 40 minutes, so it was stopped. G2 kept the
router's 50 rounds, which took 1 hour 25 minutes, and ended at 470 overflows:

.. code-block:: text

   M2   631688  255185  40.40%  3 / 0 / 44
   M4   957796  415185  43.35%  4 / 0 / 104
   M6  1162488  368515  31.70%  3 / 0 / 315
   Total 6517989 1780803 27.32% 11 / 1 / 470
   Total wirelength: 1200374 um

The top therefore goes from the first global route straight to detailed
routing and leaves timing repair to the ECO stage on the extracted database
(``repair_after_route`` in ``flow/rel_top/route_setup.tcl``). G2's route was
not repaired or reported at global route.
