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
