Runs
====

Each row is a run of the project's flow that decided something. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the uncertainties
of the specification, on ``core_clk`` unless the row says otherwise. Clocks
are ideal up to placement and propagated from the clock tree on; routed rows
use extracted parasitics. Hold is at the fast corner. Overflow and DRC count are given once
a run reaches global and detailed routing. Area is the standard-cell area
without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - ``rel_port``, PATHS 64
     - placement
     - -697.8
     - -645,779
     - 12.7
     - ---
     - ---
     - 4,056
     - ``rel_port_placement.rst``
   * - P2
     - ``rel_port``, PATHS 64
     - placement
     - -42.3
     - -63.5
     - 13.2
     - ---
     - ---
     - 4,086
     - ``rel_port_placement.rst``
   * - P3
     - ``rel_port``, PATHS 64
     - placement
     - +2.3
     - 0
     - 13.4
     - ---
     - ---
     - 4,038
     - ``rel_port_placement.rst``
   * - P4
     - ``rel_port``, PATHS 62
     - placement
     - +0.8
     - 0
     - 13.6
     - ---
     - ---
     - 3,921
     - ``rel_port_placement.rst``
   * - P5
     - ``rel_port``, PATHS 63
     - placement
     - +1.6
     - 0
     - 13.4
     - ---
     - ---
     - 4,006
     - ``rel_port_placement.rst``
   * - P6
     - ``rel_port``, as P5, memories mapped to flops before synthesis
     - placement
     - +4.1
     - 0
     - 13.6
     - ---
     - ---
     - 3,975
     - Port partition RTL comparison
   * - C7
     - ``rel_port``, PATHS 63
     - clock tree
     - +0.7
     - 0
     - 9.2
     - ---
     - ---
     - 4,131
     - ``rel_port_clock_tree.rst``
   * - G1
     - ``rel_port``, PATHS 63
     - global route
     - +0.6
     - 0
     - 10.0
     - 0
     - ---
     - 4,153
     - ``rel_port_route.rst``
   * - R1
     - ``rel_port``, PATHS 63
     - detailed route, fill
     - +2.1
     - 0
     - 4.4
     - 0
     - 0
     - 4,153
     - ``rel_port_route.rst``
   * - E1
     - ``rel_port``, PATHS 63
     - ECO, final database
     - +2.1
     - 0
     - 1.6
     - 0
     - 0
     - 4,158
     - ``rel_port_route.rst``
   * - T1
     - ``rel_top``, 638 x 106 um
     - global route (trial)
     - ---
     - ---
     - ---
     - 46,783
     - ---
     - 7,358
     - ``floorplan_trial.rst``
   * - T2
     - ``rel_top``, 680 x 113 um
     - global route (trial)
     - ---
     - ---
     - ---
     - 8,320
     - ---
     - 7,358
     - ``floorplan_trial.rst``
   * - T3
     - ``rel_top``, 723 x 120 um
     - global route (trial)
     - ---
     - ---
     - ---
     - 794
     - ---
     - 7,358
     - ``floorplan_trial.rst``
   * - S1
     - ``rel_top``, default ABC sequence
     - synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 6,740
     - ``top_synthesis.rst``
   * - S2
     - ``rel_top``, own ABC script
     - synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 6,687
     - ``top_synthesis.rst``
   * - T4
     - ``rel_top``, 657.72 x 106.38 um, S1
     - placement, stopped in repair
     - -1,254 (repair start)
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T5
     - as T4, fence regions
     - global placement, stopped
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T6
     - S2, fence regions
     - global placement, assertion
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T7
     - S2, fence regions, wirelength-driven
     - global placement, diverged
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T8
     - S2, no regions
     - placement, check failed (DPL-0004)
     - -267.9 (before legalization)
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T9
     - S2, bank band regions, wirelength-driven
     - global placement, diverged
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T10
     - S2, no regions, soft hold bands
     - placement
     - -261.2
     - -426,097
     - -2.1
     - ---
     - ---
     - 7,817
     - ``top_placement.rst``
   * - T11
     - as T10, bank band regions
     - global placement, assertion
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T12
     - as T10, regions for banks, send path and register file
     - global placement, GPL-0305
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T13
     - as T10, enable buffers added before placement
     - global placement, assertion
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T14
     - as T10, bank regions after a first placement
     - placement, stopped in repair
     - -683.5 (repair start)
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T15
     - as T10, enable buffers in the floorplan
     - placement
     - -260.1
     - -402,226
     - -3.0
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T16
     - as T10, scan outputs placed
     - placement, global route (trial)
     - -261.2
     - -426,490
     - -2.1
     - 18,028
     - ---
     - 7,819
     - ``top_placement.rst``
   * - T17
     - as T10, bank regions after a timing-driven first placement
     - global placement, incremental step skipped
     - ---
     - ---
     - ---
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T18
     - as T17, regioned placement from the first one
     - placement
     - -408.1
     - -736,528
     - -2.1
     - ---
     - ---
     - ---
     - ``top_placement.rst``
   * - T19
     - ``rel_top``, as T16, ``scan_en`` at 0 in functional mode, routed partition views
     - placement
     - -146.8
     - -16,087
     - -1.8
     - ---
     - ---
     - 7,841
     - ``top_placement_closure.rst``
   * - T20
     - ``rel_top``, as T19, chains along the strip
     - placement
     - -51.3
     - -17,670
     - -1.5
     - ---
     - ---
     - 7,813
     - ``top_placement_closure.rst``
   * - T21
     - ``rel_top``, as T20, present RTL
     - placement
     - -71.4
     - -17,693
     - -3.0
     - ---
     - ---
     - 8,011
     - ``top_placement_closure.rst``
   * - T22
     - ``rel_top``, as T21, window test without the carry chain
     - placement
     - -36.6
     - -423
     - -2.2
     - ---
     - ---
     - 8,143
     - ``top_placement_closure.rst``
   * - T23
     - ``rel_top``, 657.72 x 115.02 um, routing channel below the SRAMs
     - placement, global-route trial
     - -52.7
     - -3,460
     - -3.2
     - 3,815 (trial)
     - ---
     - 8,133
     - ``top_route.rst``
   * - T24
     - ``rel_top``, as T23, context RAMs 10.8 um clear of the bitmap columns
     - placement, global-route trial
     - -32.1
     - -562
     - -2.9
     - 2,067 (trial)
     - ---
     - 8,106
     - ``top_route.rst``
   * - TC4
     - ``rel_top``, T24 with own trunks and SRAM clock buffers
     - clock tree
     - -64.5
     - -7,463
     - -12.3
     - ---
     - ---
     - 8,517
     - ``top_clock_tree.rst``
   * - G2
     - ``rel_top``, TC4, 50 rounds of congestion repair
     - global route
     - not reported
     - not reported
     - not reported
     - 470
     - ---
     - 8,517
     - ``top_route.rst``
   * - R2
     - ``rel_top``, G2
     - detailed route, fill
     - -551.4
     - not reported
     - -178.7
     - 470
     - 0
     - 8,517
     - ``top_route.rst``
   * - E2
     - ``rel_top``, R2
     - ECO, final database, GDS
     - -472.2
     - -115,720
     - -31.2 (``axi_clk`` -313.7)
     - ---
     - 0
     - 9,128
     - ``top_route.rst``
   * - E3
     - ``rel_port``, PATHS 63, frozen RTL
     - ECO, final database, GDS
     - +5.5
     - 0
     - +9.2
     - 0
     - 0
     - 4,145
     - ``rel_port_freeze.rst``
   * - T25
     - ``rel_top``, mirrored floorplan, register column region, partition
       view from a placement
     - placement, global-route trial
     - not comparable (trial view)
     - ---
     - ---
     - 1,524 (trial)
     - ---
     - 8,155
     - ``top_floorplan.rst``
   * - T26
     - ``rel_top``, T25's floorplan with E3's views
     - clock tree and repair
     - -65.2
     - -17,360
     - -59.9 (``axi_clk`` -266.0)
     - ---
     - ---
     - not recorded
     - ``top_floorplan.rst``
   * - T27
     - ``rel_top``, T26 with the ``core_clk`` pin and the divider at the
       middle
     - placement; the tree stage stopped
     - -50.2
     - -1,813
     - -3.6
     - ---
     - ---
     - not recorded
     - ``top_floorplan.rst``
   * - T28
     - ``rel_top``, T26's floorplan with E3's final views
     - clock tree and repair (both corners in one session)
     - -77.0
     - -21,965
     - -63.5 (``axi_clk`` -266.6)
     - ---
     - ---
     - not recorded
     - ``top_floorplan.rst``
   * - T28
     - ``rel_top``, routed and filled, before the ECO; each corner alone
     - global route, detailed route, fill
     - -451.2
     - -269,160
     - -134.4 (``axi_clk`` -58.9)
     - 1,089
     - 0
     - 8,471 (at global route)
     - ``top_floorplan.rst``
   * - T28
     - ``rel_top``, ECO on the routed database, every signal net routed
       again on an incremental global route's guides
     - repair done (-363.8 ps with both corners loaded, 2,277 hold
       buffers); its detailed route stopped at 1,026 violations
     - ---
     - ---
     - ---
     - ---
     - 1,026 (stopped)
     - not recorded
     - ``top_floorplan.rst``
   * - T28
     - ``rel_top``, the same ECO routing only the changed nets
     - detailed route stopped on DRT-1231 in its third pass, three tries
     - ---
     - ---
     - ---
     - ---
     - ---
     - not recorded
     - ``top_floorplan.rst``
   * - T28
     - ``rel_top``, the same ECO routed again from the start (twenty
       global-route rounds); final, each corner alone
     - ECO, GDS, extraction, final reports
     - -633.0
     - -487,186
     - -230.4 (``axi_clk`` +9.5)
     - 9,712
     - 0
     - 8,891
     - ``top_floorplan.rst``
   * - T29
     - ``rel_top``, RTL after the freeze, 767.988 x 123.12 um strip with the
       SRAMs in the south half
     - placement
     - -83.8
     - -7,568
     - -1.9
     - ---
     - ---
     - 8,327
     - ``top_freeze.rst``
   * - T29
     - ``rel_top``, the same with the ``core_clk`` trunk on reserved sites
     - clock tree and repair (both corners in one session)
     - -157.6
     - -39,757
     - +5.8 (``axi_clk`` -46.4)
     - ---
     - ---
     - 8,658
     - ``top_freeze.rst``
   * - T29
     - ``rel_top``, the same
     - global route and repair on its parasitics (both corners); detailed
       routing not started
     - -281.2
     - -191,310
     - +3.3 (``axi_clk`` -20.7)
     - 0
     - ---
     - 8,792
     - ``top_freeze.rst``
   * - T30
     - ``rel_top``, T29 with wider pin channels (778.356 x 120.96 um), the
       clock pin above the trunk's root and a stronger power grid
     - placement
     - -88.6
     - -17,436
     - -2.0
     - ---
     - ---
     - 8,331
     - ``top_freeze.rst``
   * - T30
     - ``rel_top``, the same
     - clock tree and repair (both corners in one session)
     - -144.0
     - -20,109
     - +8.6 (``axi_clk`` -17.7)
     - ---
     - ---
     - 8,645
     - ``top_freeze.rst``
   * - T30
     - ``rel_top``, the same
     - global route and repair on its parasitics (both corners); detailed
       routing not started
     - -227.9
     - -55,346
     - +9.7 (``axi_clk`` -5.5)
     - 0
     - ---
     - 8,810
     - ``top_freeze.rst``
   * - T31
     - ``rel_top``, request crossbar stage
     - placement
     - -90.9
     - -1,159
     - -4.0
     - ---
     - ---
     - 8,619
     - ``top_crossbar.rst``
   * - T31
     - ``rel_top``, the same
     - clock tree and repair (both corners in one session)
     - -136.0
     - -500
     - +7.2 (``axi_clk`` -6.0)
     - ---
     - ---
     - 8,937
     - ``top_crossbar.rst``
   * - T31
     - ``rel_top``, the same
     - global route; setup repair on its parasitics (both corners), hold
       repair stopped
     - -343.8 (``axi_clk``)
     - -43,164
     - ---
     - 0
     - ---
     - ---
     - ``top_crossbar.rst``
   * - T32
     - ``rel_top``, scan pipeline registers, clock balance on the route
     - placement
     - -20.3
     - -1,117
     - -12.1
     - ---
     - ---
     - 8,589
     - ``top_crossbar.rst``
   * - T32
     - ``rel_top``, the same
     - clock tree and repair (both corners in one session)
     - -3.8
     - -10
     - +6.1
     - ---
     - ---
     - 8,814
     - ``top_crossbar.rst``
   * - T32
     - ``rel_top``, the same
     - global route, clock balance and repair on its parasitics (both
       corners); at SS alone -182.7 on 60 endpoints
     - -142.5 (``axi_clk`` -329.3)
     - -586
     - +9.3
     - 0 (full route of the repaired database)
     - ---
     - 9,019
     - ``top_crossbar.rst``
   * - T33
     - ``rel_top``, registered read address and tick limit
     - placement
     - -5.5
     - -122
     - -10.5
     - ---
     - ---
     - 8,590
     - ``top_crossbar.rst``
   * - T33
     - ``rel_top``, the same
     - clock tree and repair (both corners in one session)
     - -4.1
     - -13
     - +8.7
     - ---
     - ---
     - 8,810
     - ``top_crossbar.rst``
   * - T33
     - ``rel_top``, the same
     - global route, clock balance and repair on its parasitics (both
       corners); at SS alone -47.4 on 964 endpoints
     - -47.4
     - -12,996
     - +10.0
     - 0 at the first route
     - ---
     - 8,998
     - ``top_crossbar.rst``
   * - T34
     - ``rel_top``, T33's with two setup repair rounds on the route
     - global route and repair on its parasitics (both corners); at SS
       alone -21.3 on 22 endpoints
     - -20.4
     - -270
     - +10.0
     - 0 at the first route
     - ---
     - 9,017
     - ``top_closure.rst``
   * - T34
     - ``rel_top``, the same
     - detailed route, fill, extraction (one corner a session)
     - -41.7
     - -2,666
     - -0.9
     - 0
     - 0
     - 9,017
     - ``top_closure.rst``
   * - T34
     - ``rel_top``, the same
     - ECO with every signal net routed again on the guides (the
       changed-net route stopped on DRT-1231); final database, one corner a
       session
     - -36.8
     - -1,635
     - +7.0
     - 0
     - 0
     - 9,053
     - ``top_closure.rst``
   * - T35
     - ``rel_top``, T34's placement; trunk buffers in their rows'
       orientation, three setup repair rounds on the route
     - global route and repair on its parasitics (both corners)
     - -22.9
     - -310
     - +10.0
     - 0 at the first route
     - ---
     - 9,030
     - ``top_closure_t35.rst``
   * - T35
     - ``rel_top``, the same
     - detailed route, fill, extraction (one corner a session)
     - -76.3
     - -2,055
     - -2.9
     - 0
     - 0
     - 9,030
     - ``top_closure_t35.rst``
   * - T35
     - ``rel_top``, the same
     - ECO routing only the changed nets and the edge nets around the old
       wiring, changed nets timed on placement estimates; final database,
       one corner a session
     - -45.5
     - -1,191
     - +8.9
     - 0
     - 0
     - 9,090
     - ``top_closure_t35.rst``
   * - T36
     - ``rel_top``, T35's filled database
     - ECO in two passes (commits 6bea7c3, d497aa5), constraints read after the parasitics; final database, one corner a session
     - -41.4
     - -853
     - +9.1
     - 0
     - 0
     - ---
     - ``top_closure_t37.rst``
   * - T37
     - ``rel_top``, T35's clock tree; shift pass with the constraints of commit f7233a8
     - global route and repair on its parasitics (both corners), three rounds
     - -3.9
     - -8
     - +9.6
     - 0
     - ---
     - 9,030
     - ``top_closure_t37.rst``
   * - T37
     - ``rel_top``, the same
     - detailed route, fill, extraction (SS alone, after the ECO's electrical repair)
     - -70.1
     - -4,801
     - ---
     - 0
     - 0
     - 9,030
     - ``top_closure_t37.rst``
   * - T37
     - ``rel_top``, the same
     - ECO in two passes, clock leaves sized up; final database, one corner a session
     - -55.4
     - -867
     - +9.7
     - 0
     - 0
     - 9,098
     - ``top_closure_t37.rst``
   * - T38
     - ``rel_top``, T37's shift database; global route on layer RC fitted to T35's extraction
     - global route and repair on its parasitics (both corners)
     - -0.8
     - -1
     - +9.8
     - 0
     - ---
     - 8,987
     - ``top_closure_t37.rst``
   * - T38
     - ``rel_top``, the same
     - detailed route, fill, extraction (SS alone)
     - -86.7
     - -9,050
     - ---
     - 0
     - 1
     - 8,987
     - ``top_closure_t37.rst``
   * - T39
     - ``rel_top``, T37's filled database; ECO of commit 8b2339c (changed nets estimated with wire values fitted to extraction, the divided test clock's latency in the shift pass)
     - ECO in two passes; final database, one corner a session
     - -38.1
     - -739
     - +9.3
     - 0
     - 0
     - 9,150
     - ``top_closure_t39.rst``
   * - T40
     - ``rel_top``, T35's synthesis and floorplan; placement with the configuration copies moved to their loads (columns 1 and 2 only, see the record), shift-mode hold repair without the divided test clock (commit 6c77d2b)
     - global route and repair on its parasitics (both corners)
     - -25.4
     - -117
     - +10.0
     - 0
     - ---
     - 9,004
     - ``top_closure_t39.rst``
   * - T40
     - ``rel_top``, the same
     - detailed route, fill, ECO in two passes; final database, one corner a session
     - -28.5
     - -273
     - +7.6
     - 0
     - 2
     - 9,120
     - ``top_closure_t39.rst``
   * - T41
     - ``rel_top``, T35's synthesis and floorplan; placement with every column's configuration copies at their loads (commit 45cc47a)
     - global route and repair on its parasitics (both corners)
     - -25.0
     - -305
     - +8.9
     - 0
     - ---
     - 8,976
     - ``top_closure_t41.rst``
   * - T41
     - ``rel_top``, the same; ECO of commit 8f9fc69 (leaf balance on the extraction, clock leaves split, 10% slew margin)
     - detailed route, fill, ECO in two passes; final database, one corner a session
     - -33.3
     - -992
     - +7.3
     - 0
     - 0
     - 9,146
     - ``top_closure_t41.rst``
   * - T42
     - ``rel_top``, T40's filled database; ECO of commit 8f9fc69 without the slew margin (6 threads)
     - ECO in two passes; final database, one corner a session
     - -32.2
     - -218
     - +8.9
     - 0
     - 2
     - 9,132
     - ``top_closure_t41.rst``
   * - E9
     - ``rel_port``, RTL with the reset edge copies (commit 134e18f), scan_en free in shift, 8 threads
     - final database, one corner a session; capture insertion 166.1 ps at SS, hold WNS on ``rx_fclk``
     - +8.2
     - 0
     - -0.9
     - 0
     - 0
     - ---
     - ``reset_edges.rst``
   * - E10
     - ``rel_port``, the same with the rx_fclk mux placed at its pin (commit d7c28e3), from the clock tree
     - final database, one corner a session
     - +4.8
     - 0
     - +8.5
     - 0
     - 0
     - ---
     - ``reset_edges.rst``
   * - E11
     - ``rel_port``, E10's filled database; ECO with a 10 ps setup margin (commit d7c28e3)
     - ECO, final database, one corner a session
     - +8.9
     - 0
     - +8.8
     - 0
     - 0
     - 4,137.8
     - ``reset_edges.rst``
   * - T43
     - ``rel_top``, RTL with the reset edge copies (commit 134e18f), scan_en free in shift, E10's views; ``make`` from synthesis, 8 threads
     - global route and repair on its parasitics (both corners)
     - -28.7
     - -281
     - +9.1
     - 0
     - ---
     - 9,034
     - ``reset_edges.rst``
   * - E11
     - ``rel_port``, ``make`` from synthesis at commit fdf4b1c on a new machine, 8 threads
     - final database, one corner a session; its whole sign-off
     - +8.9
     - 0
     - +8.8
     - 0
     - 0
     - 4,137.8
     - ``reset_edges.rst``
   * - T44
     - ``rel_top``, ``make`` from synthesis at commit fdf4b1c with E11's views, 8 threads
     - global route and repair on its parasitics (both corners)
     - -33.8
     - -227
     - +10.0
     - 0
     - ---
     - 9,011
     - ``reset_edges.rst``
   * - T44
     - ``rel_top``, the same
     - detailed route, fill, ECO in two passes; final database, one corner a session
     - -60.0
     - -1,313
     - +8.9
     - 0
     - 0
     - 9,185
     - ``reset_edges.rst``
   * - T45
     - ``rel_top``, RTL with the configuration registers' reset edge copy (commit 6151dda), E11's views; ``make`` from synthesis, 8 threads
     - placement
     - -36.6
     - -391
     - -8.2
     - ---
     - ---
     - 8,648
     - ``top_closure_t45.rst``
   * - T46
     - ``rel_top``, as T45 with the placer's timing-driven net weights up to 4 (default 1.9); stopped
     - placement
     - -40.1
     - -619
     - -12.6
     - ---
     - ---
     - 8,643
     - ``top_closure_t45.rst``
   * - T45
     - ``rel_top``, the same as T45 above
     - global route and repair on its parasitics (both corners)
     - -75.5
     - -664
     - +9.7
     - 0
     - ---
     - 9,038
     - ``top_closure_t45.rst``
   * - T45
     - ``rel_top``, the same, with the ECO of commit 8df261c
     - detailed route, fill, ECO in two passes; final database, one corner a session
     - -97.6
     - -5,153
     - +9.0
     - 0
     - 0
     - 9,201
     - ``top_closure_t45.rst``
   * - T47
     - ``rel_top``, T45's second ECO pass with a third pass (SLVT swaps, clock steps at single registers), its SLVT list taking in 111 clock tree buffers
     - third ECO pass, final database; sign-off stopped
     - -73.4
     - -474
     - +7.5
     - 0
     - 0
     - ---
     - ``top_closure_t48.rst``
   * - T48
     - ``rel_top``, as T47 with no cell on a clock net swapped (commit c66d670)
     - third ECO pass, final database, one corner a session
     - -76.2
     - -623
     - +5.0
     - 0
     - 0
     - 9,216
     - ``top_closure_t48.rst``
   * - S4
     - ``rel_top``, own ABC script, flat (T45's netlist)
     - synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 7,178
     - ``top_synthesis.rst``
   * - S5
     - ``rel_top``, own ABC script, the window slide mapped on its own (commit 6fecd69)
     - synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 7,613
     - ``top_synthesis.rst``
   * - T50
     - ``rel_top``, S5's synthesis, E11's views; ``make`` from synthesis at commit 22a34c7, 8 threads
     - placement
     - -6.0
     - -199
     - -11.4
     - ---
     - ---
     - 8,801
     - ``top_closure_t50.rst``
   * - T50
     - ``rel_top``, the same
     - global route and repair on its parasitics (both corners)
     - -6.6
     - -17
     - +10.0
     - 0
     - ---
     - 9,253
     - ``top_closure_t50.rst``
   * - T50
     - ``rel_top``, the same
     - detailed route and fill; the leaf balance on its extraction (worst leaf's paths)
     - -63.8
     - ---
     - ---
     - 0
     - 0
     - ---
     - ``top_closure_t50.rst``
