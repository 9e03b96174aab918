Top: second floorplan
=====================

Whole sign-off of the first pass
--------------------------------

``signoff run signoff/rel_top.toml --record`` ran on the whole of run E2 (all
checks, 58 minutes at six threads). Beyond the groups that its first
``--only`` runs had judged (``top_route.rst``), gate-level simulation,
equivalence, the rtl check, power, DRC and LVS passed, and so did the bench
goals: ``bench_port_event_rate`` 0.502 and ``bench_bank_cancel_rate`` 1.004.
Power was 126.2 mW at the typical corner. Two checks failed that had not run
before:

* IR drop, 3.96% on VDD and 3.95% on VSS against 2%, at the wheel RAMs. All
  eight wheel RAMs were the worst nodes (27.7 mV at bank 2's even wheel RAM),
  and only seven nodes of 844,307 were over 2%. The wheel RAMs are half as
  wide as the others, so the 2.88 um strap pitch gave each of them three VDD
  straps of M5 at 3.9 ohm/um and vias of 11.8 ohm a cut.
* levels: the partition's GDS had no sign-off run of its own, because it was
  streamed again after the partition's last run.

Cause of the congestion
-----------------------

In E2 the crossbars' 1,394 nets crossed x = 345 um, where bank 1's bitmap
column and bank 2's context RAM left M2 and M4 only in the 12 um channel and
above 86 um, so nearly all of them shared M6. Global routing ended at 470
overflows and the routed nets ran 1.45 times their span there, which cost
most of E2's setup.

Fix
---

* The floorplan is mirrored about the middle of the strip. Bitmap RAMs 0 and
  1 stand back to back between partitions 0 and 1, and 2 and 3 between
  partitions 2 and 3, each facing its own partition. Partitions 1 and 2
  abut, the context RAMs of banks 2 and 3 move to the east ends of their bands,
  and the register column takes the length that is left (24.84 um). No SRAM
  now stands within 45 um of the middle of the strip.
* The register file's registers, the divider and the register-port reset
  synchronizers are members of an inclusive region over the register column.
  In E2 they were spread along the strip, the ``axi_clk`` tree behind the
  divider took 320 ps, and the register file was clocked 172 ps after the
  core registers at the tree stage (375 ps after routing).
* Every tie-cell load gets a tie cell of its own before the clock tree
  (``repair_tie_fanout``). One TIEHI had driven 18 pins from x = 81 to
  569 um, the reset synchronizers' SETN among them, at 1.2 ns of slew.
* The resizer leaves alone every net that case analysis holds constant. The
  scan enable and scan mode nets had spanned the strip from one BUFx4
  (4.1 ns of slew at ``scan_en_buffer_2_7``, most of E2's 1,695 slew misses).
  The electrical repair now lifts the case on ``scan_en`` and ``scan_mode``
  while it runs.
* The wheel RAMs get M5 straps every 1.44 um.

The global-route trial on the placed top (``make rel_top-route-trial``, ten
rounds, clock nets left out) gave, on the placement of run T25 with a
partition view from the partition's placement:

.. list-table::
   :header-rows: 1

   * - layer
     - T24
     - T25
   * - M2
     - 157
     - 80
   * - M4
     - 633
     - 475
   * - M6
     - 1,273
     - 952
   * - all layers
     - 2,067
     - 1,524

The overflow left is at the wheel RAMs of banks 1 and 2, over the middles of
partitions 1 and 2 (x = 240 to 280 um and 400 to 440 um, y above 60 um),
where the crossbars pass below the RAMs and over them on M6. Nothing of it
lies at the middle of the strip. T25's timing is not comparable with the
other runs, because its partition view came from a placement with ideal
clocks.

Placement and tree of the second floorplan
------------------------------------------

Run T26 placed the top on the new floorplan with the E3 partition's first
views: ``core_clk`` -48.0 ps (TNS -4,056 ps) and ``axi_clk`` +1.4 ps at
placement with ideal clocks, against T24's -32.1 ps (TNS -562 ps). The tree
and repair then took 10 minutes, against 80 in E2, since the flow no longer
repairs the scan ports' functional setup (see below):

.. list-table::
   :header-rows: 1

   * - figure, after the tree (SS setup, FF hold)
     - T26
   * - ``core_clk`` setup
     - -65.2 ps (TNS -17,360 ps)
   * - ``core_clk`` hold
     - -59.9 ps
   * - ``axi_clk`` setup and hold
     - -168.0 ps and -266.0 ps
   * - partitions' clock pins against their target
     - 264.0 to 277.0 ps against 274.9 ps
   * - divider's clock pin against its target
     - 298.5 ps against 98.3 ps
   * - top registers, register file (mean arrival)
     - 433.3 ps, 633.5 ps

The register file is still clocked 200 ps after the core registers. Held in
the register column, its ``axi_clk`` tree spans only 53 um, yet takes 335 ps
from the divider's clock pin to the register file's flops through the
divider, its inverter, the clock mux and four tree levels, while the trunk
from the ``core_clk`` pin to the divider at the west end already takes
298.5 ps.

Run T27 put the ``core_clk`` pin at the middle of the strip and fixed the
divider's four cells on the row below it, so that the divider's clock would
come early and ``axi_clk`` would cross the strip in the time that
``core_clk`` does. It placed with ``core_clk`` at -50.2 ps (TNS -1,813 ps)
and ``axi_clk`` at -21.3 ps. Its tree stage stopped: the tree builder found
one sink on ``axi_clk`` (CTS-0041) and built no tree for it, and after the
trunks no register was clocked by ``axi_clk``. The same steps without the
tree builder, on T27's placement, leave the 79 registers on ``axi_clk``, so
the cause lies in the tree builder's view of the generated clock and is not
yet found. The flow is back to T26's placement of the pin and divider.

The flow also no longer repairs the functional setup of the ``scan_in`` and
``scan_out`` ports (``flow/rel_top/repair_setup.tcl``). Their locked budgets
of 410 ps at the west pins, counted from the clock at the registers, leave
the wire to partitions 2 and 3 less time than it needs; in E2 repair after
the tree spent its passes on them. Sign-off still times them.

Run T28 repeats T26 with the partition's final views (after its second ECO):
``core_clk`` -55.6 ps (TNS -6,234 ps) at placement, and after the tree
-77.0 ps (TNS -21,965 ps) with hold -63.5 ps; ``axi_clk`` -201.9 ps setup and
-266.6 ps hold, the register file again 207 ps after the core registers
(633.0 against 426.3 ps). Its global route was started and not finished in
this pass, so no routed figure of the second floorplan exists yet.
