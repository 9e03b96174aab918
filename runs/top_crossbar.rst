Request crossbar stage and the clock balance on the route (runs T31 and T32)
===========================================================================

Run T30's global route missed setup by 227.9 ps at SS, and 280 of its 938
missing endpoints (-42.3 ns) were the ports' requests, which ran from the
partitions' request registers along the strip straight into the banks'
stage-0 arbitration (``runs/top_freeze.rst``). The worst, partition 3's
``req_conn`` to bank 0's ``s0_entry``, took 314.8 ps inside the partition,
about 265 ps of buffered wire and 710 ps of compare and select logic.

RTL change
----------

The request crossbar now keeps, beside each bank, a slot for each port
(pipeline cycle 4, the stage that the specification had held spare). A slot
takes the request that its port steers to its bank while none of that port's
requests waits in any bank, and answers with ``req_grant`` in the next cycle.
To the bank it is the port's request one cycle later, so the bank is
unchanged. The ports' ``req_frame`` runs one cycle ahead of the banks'
``frame``, so an event that waits for nothing reaches its bitmap write in 9
cycles, the requirement's bound. A port keeps at most one request waiting,
so its grants stay two cycles apart and its returns never meet those of
another bank. The stage adds 576 flops (8,147 to 8,723 at synthesis).

The testbench's 11 runs passed on the new RTL, the assertion cases passed
with their two crossbar cases rewritten for the stage (the stage's valid
doubled; the ports' frame equal to the banks'), and the model's burst limits
moved by the extra cycle to the first grant (21 core cycles; 105 to 103
events with one or two ports on a bank, 29 to 28 with four).

Run T31
-------

T31 is T30's flow on the new RTL (commit 5d9a5d5), both corners in one
session as before.

.. list-table::
   :header-rows: 1

   * - stage
     - T30 WNS / TNS (ps)
     - T31 WNS / TNS (ps)
     - T31's worst paths
   * - placement
     - -88.6 / -17,436
     - -90.9 / -1,159
     - partition 3's ``scan_out`` to the scan pins; then bank 0's wheel RAM
       to its occupancy register, -15.0
   * - clock tree and repair
     - -144.0 / -20,109
     - -136.0 / -500
     - the scan ports alone
   * - first global route, before repair
     - ---
     - -402.8 / -94,924
     - ``scan_in[15]`` to partition 3

The partitions' requests no longer miss at all. The first global route ended
without overflow (1,264,632 um of wire, M6 at 32.3% of its resources). Its
misses at SS before the repair, by class (``flow/rel_top/endpoint_classes.tcl``
on ``5_1_first.odb``):

.. code-block:: text

   class                              endpoints   worst_ps       tns_ps
   bank -> bank                            1494     -213.8     -74538.1
   regfile -> other                          62     -342.6      -6066.0
   bank -> return_bus                        66     -197.4      -4096.0
   other -> bank                             52      -95.3      -2400.7
   partition -> other                        57      -76.7      -1649.9
   axi_port -> axi_port                       7     -243.8      -1295.0
   return_bus -> bank                        34      -71.7      -1248.4
   scan_port -> partition                     8     -402.8       -911.0
   partition -> scan_port                     7     -322.6       -886.3
   setup misses at SS on 5_1_first: 1802 endpoints

Three causes stand out.

* The scan ports. Partition 3's chain 3 ends on an ``rx_fclk`` flop whose
  clock-to-output at the partition's pin is 387.4 ps, which leaves 112 ps of
  the 410 ps budget for 650 um of wire. No placement meets this, so each of
  the 16 partition chains now has a ``core_clk`` register at each end at the
  top (``scan_pipe_in``, ``scan_pipe_out``), kept plain and out of the top's
  own chains. In a placement trial of that change, the worst scan path had
  510.7 ps to spare and ``core_clk`` missed by 20.3 ps.
* Clock skew inside the banks. The worst bank path, bank 1's ``s3_base`` to
  its ``s2_distance``, was launched at 557.5 ps from tap 2 and captured at
  420.2 ps from tap 3: 137 ps of skew inside one bank. On the first route's
  parasitics the taps' means ranged from 483.9 to 539.4 ps, where the tree
  stage had balanced them on placement estimates to 411.3 to 432.5 ps, and
  the leaves of one tap spread by up to 80 ps (tap 6: 468.8 to 547.8 ps).
* The register file's core-side copies of its settings (``regfile ->
  other``): the two-corner hold repair after the tree had put ten buffers
  (about 220 ps) on each, while the fast corner alone reads -6.3 ps of hold
  on that path (``cfg_coalesce[2]``, tree stage, one corner loaded).

The repair on the route's parasitics brought the slow corner to -343.8 ps
(the AXI read path, as read with both corners loaded) with 57 endpoints
left, TNS from -94.9 ns to -43.2 ns. Its hold repair was then stopped by an
edit of the global-route script while the stage ran (OpenROAD reads a
script as it goes), so T31 has no ``5_1_grt.odb``; it was not carried
further.

Clock balance on the first route
--------------------------------

``flow/rel_top/route_balance.tcl`` pads the early leaves, SRAM buffers and
partition pins after the first route, in two passes each routed
incrementally (specification, Clocks). Tried on T31's first route, outside
the flow:

.. list-table:: arrivals at SS on the route's parasitics, T31 first route
   :header-rows: 1

   * - sinks
     - before (ps)
     - after one pass (ps)
     - after two passes (ps)
   * - top registers
     - 470.9 to 561.1
     - 489.9 to 556.2
     - 521.7 to 556.0
   * - SRAM clock pins
     - ---
     - 462.9 to 516.8
     - 499.6 to 515.6
   * - partitions' pins (target 382.7)
     - 283.0 to 324.4
     - 388.9 to 413.3
     - 388.9 to 413.3

The first pass alone left tap 2 at 489.9 to 531.2 ps, 25 ps earlier than
before it, because the new buffers changed the routes of its leaves' parent
nets (``clkbuf_2_2_0`` of tap 2 went from 106.2 to 54.3 ps); the second pass
pads what the first left early. The partitions' pins overshoot by 6 to 31 ps,
since a buffer ahead of a partition's clock pin adds 20 to 25 ps, not the
18 ps of a leaf; the flow now counts 22 ps there. The two-corner hold repair
before the ECO now leaves the paths of the divided clocks to the ECO's
one-corner repair (``flow/rel_top/hold_setup.tcl``).

Run T32
-------

T32 takes the scan pipeline registers, the clock balance on the route and
the hold setting, from synthesis (RTL of commit b477179, flow of commit
c30d5c5; its repair on the global route ran in a session of its own, as the
flow now does, after the estimator had stopped on the balanced database
with EST-0104).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ps), both corners
     - one corner (SS)
     - hold (ps)
   * - placement
     - -20.3 / -1,117 (bank 2's context RAM to ``s2_distance``)
     - ---
     - -12.1
   * - clock tree and repair
     - -3.8 / -9.5; ``axi_clk`` -91.6
     - worst -25.2 (``cfg_tick[48]`` to bank 3's ``tick_due``); AXI read
       +28.2
     - +6.1
   * - global route and repair
     - -142.5 / -586; ``axi_clk`` -329.3
     - 60 endpoints, worst -182.7 (below)
     - +9.3

The scan ports no longer miss. On the first route and after the balance,
before repair, the slow corner alone missed on 2,228 endpoints, 1,967 of
them inside the banks (-204.3 ps): logic that the tree stage had sized on
placement estimates, such as bank 1's ``s2_expiry`` to its ``s0_psn``
through nets of 23 fF and 150 to 210 ps of slew. The repair on the route's
parasitics left, at SS with one corner loaded:

.. code-block:: text

   class                              endpoints   worst_ps       tns_ps
   axi_port -> axi_port                       5     -182.7       -481.3
   bank -> bank                              39      -44.5       -324.7
   other -> bank                             10     -142.5       -180.1
   regfile -> other                           2      -32.3        -62.1
   bank -> return_bus                         3       -5.1         -6.9
   partition -> other                         1       -0.5         -0.5
   setup misses at SS on 5_1_grt: 60 endpoints

Two paths keep T32 outside 5% of the period, both of them RTL:

* The register port's read, from ``axi_araddr`` (910 ps of input delay) to
  ``axi_rdata``: 250 ps of wire to the select and a select over the counters
  along the strip, with gates of 165 to 186 ps on long nets (-182.7 ps). The
  read address is now registered first, and the data follows two cycles
  after the address (Nagano-REL interface, Register port).
* The setting ``TICK`` into bank 3's wheel: the copy ``cfg_tick[49]`` feeds a
  subtract and a compare of about 575 ps, whose result then crosses about
  300 ps of wire to ``tick_due`` (-142.5 ps). The wheel now registers its
  limit beside itself.

The balance took the registers on the first route from 458.1 to 535.7 ps to
477.0 to 524.9 ps (5th to 95th percentile of each tap within 490.3 and
521.4 ps), the SRAMs to 460.2 to 477.0 ps and the partitions' pins to 342.5
to 365.8 ps against a target of 340.1 ps, with 337 buffers in two passes.
Hold after the repair is +9.3 ps on ``core_clk`` (two corners); the paths of
the divided clocks are left to the ECO.

The repair's last incremental route ended with a congestion warning
(GRT-0115), and the flow does not count the overflow of an incremental
route. A full global route of the repaired database, run apart with the
flow's layer settings, ended without overflow after eight extra rounds (M6 at
30.1%, M4 at 30.5%, 1,242,467 um of wire). T32 was not routed in detail: outside 5% of the period,
and its two RTL causes fixed for run T33.

Run T33
-------

T33 takes the registered read address and the registered tick limit (RTL
and flow of commit 9681706), from synthesis. The testbench was brought to
the new read timing afterwards (all 12 of its runs pass), and
``scripts/assertion_cases.sh`` on that RTL and bench ended in
``assertion-cases: PASS, 0 unexpected`` (all nine cases stopped at their
assertions).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS / TNS (ps), both corners
     - one corner (SS)
     - hold (ps)
   * - placement
     - -5.5 / -122; ``axi_clk`` +294.5
     - ---
     - -10.5
   * - clock tree and repair
     - -4.1 / -12.5; ``axi_clk`` +173.6
     - ---
     - +8.7
   * - global route and repair
     - -47.4 / -12,996; ``axi_clk`` +63.9
     - 964 endpoints, worst -47.4 (below)
     - +10.0

The register port's read and the tick compare no longer miss. At SS with
one corner loaded, after the repair on the route's parasitics:

.. code-block:: text

   class                              endpoints   worst_ps       tns_ps
   bank -> bank                             886      -47.4     -11476.0
   bank -> return_bus                        25      -46.0       -658.6
   regfile -> other                          17      -38.1       -224.0
   other -> bank                             12      -14.8       -101.9
   partition -> other                        11      -18.0        -94.5
   other -> partition                         3      -37.5        -80.6
   bank -> other                              7      -11.8        -67.9
   other -> other                             1      -18.1        -18.1
   return_bus -> bank                         1       -9.8         -9.8
   scan_pipeline -> scan_port                 1       -6.1         -6.1
   setup misses at SS on 5_1_grt: 964 endpoints

The worst, bank 1's ``s1_psn[6]`` to ``s2_hit``, is the M1 stage's window
compare: 891 ps of data path between two leaves of tap 3, with about 14 ps
of skew once the common path's pessimism is returned. Its setup repair
stopped with 1,001 endpoints left at -46.5 ps (both corners), where T32's
had stopped at 38 behind the register port's unfixable -329 ps. The clock
after the balance and the repair: top registers 486.0 to 535.0 ps (5th to
95th percentile of each tap within 489.7 and 515.4 ps), SRAMs 459.0 to
474.8 ps, partitions' pins 341.4 to 366.3 ps against 341.7 ps (partition 0
one buffer over), 318 balance buffers.

.. image:: top_t33_grt.png

The picture shows T33 after its global route and repair
(``scripts/layout_image.tcl`` and ``scripts/layout_image.py`` on
``5_1_grt.odb``): the partitions in grey, the SRAMs in blue, and the cells
of banks 0 to 3 in red, green, amber and violet. Banks 0 and 1 gather around
the west SRAM group and over partition 1, banks 2 and 3 around the east
group and over partition 2; 25.0% of bank 3's cells and 68.4% of bank 2's
stand within their partition's span and pin channel.

The first route ended without overflow (1,259,077 um); the repair's last
incremental route again ended with a congestion warning (GRT-0115), whose
overflow the flow does not count. -47.4 ps is 5.2% of the period, just outside
the 5% within which detailed routing may start, so T33 was not routed in
detail.

The setup repair on the route had stopped with 1,001 endpoints left. A second
round of the same repair on T33's ``5_1_grt.odb``, run apart from the flow
(both corners loaded, the flow's layer settings, ``repair_timing -setup
-repair_tns 100`` and an incremental route), took the slow corner from
-47.4 ps (TNS -13,002 ps) to -16.9 ps (TNS -140 ps), with 72 buffers
inserted, 865 cells resized and 16 endpoints left. Read again from the
saved database, with the divided clocks' hold left out as in the flow, it
gives setup -17.8 ps and hold +2.2 ps; hold was not repaired after the
second round. The flow's global-route stage still repairs once:
the stage's script is shared with the partition, whose sign-off stands on
it, so the second round is left to the next run.

Not done
--------

* T31 was not routed in detail, extracted or signed off, and its repair on
  the global route did not finish (above).
* T32 and T33 were not routed in detail, extracted or signed off.
* The balance's figures for T31 are from a trial outside the flow; T32's are
  the flow's own.
