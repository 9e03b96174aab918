Top closure: the ECO's estimate of the nets it changes, the divided test clock, and the configuration copies (runs T39 and T40)
===============================================================================================================================

Two runs of the top with the partition of run E6:

* T39: T37's filled database (T35's placement and clock tree) through the
  ECO of commit 8b2339c: the repair estimates the nets that it changes with
  wire values fitted to extraction, and the shift pass gives the register
  file's generated test clock the tree's latency up to the clock gate.
* T40: ``make`` from T35's synthesis and floorplan (which T37 kept) at
  commit 6c77d2b:
  placement with the configuration copies moved to their loads, the
  shift-mode hold repair after the tree without the false misses of the
  divided test clock, and the ECO of T39 with the gate's own delay added to
  that latency.

Causes read on T37
------------------

Each figure below comes from a probe on T37's databases (OpenROAD or sta,
outside the flow).

The ECO's estimate of the nets that it changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T37's second ECO pass read its worst path met and the route gave -55.4 ps.
Its repair, run again on T37's first-pass database with a report before and
after, resized ``place14018`` (the buffer from partition 3's
``cfg_reorder`` copy to the partition's pin) from ``BUFx10`` to
``BUFx12f``. Before the resize the net carried its extracted 61.0 fF and
173.1 ps of wire (-52.8 ps); after it, the resizer re-estimated the net from
placement at 39.6 fF and 110.6 ps and read +8.0 ps. The final extraction gave
61.1 fF, 177.1 ps and -55.4 ps.

``flow/scripts/estimate_spef.tcl`` writes the placement estimate of every net
of a routed database as SPEF, and ``scripts/estimate_fit.py`` compares it
with the extraction net by net. On T37's final database (63,159 nets with
wire in both):

.. list-table::
   :header-rows: 1

   * - estimated wire capacitance
     - nets
     - capacitance, extracted over estimated
     - resistance, extracted over estimated
   * - 0 to 2 fF
     - 50,384
     - 1.091
     - 1.731
   * - 2 to 5 fF
     - 5,138
     - 1.237
     - 1.379
   * - 5 to 10 fF
     - 3,273
     - 1.433
     - 1.433
   * - 10 to 20 fF
     - 3,270
     - 1.493
     - 1.107
   * - 20 to 40 fF
     - 891
     - 1.434
     - 0.785
   * - 40 fF and more
     - 203
     - 1.327
     - 0.622
   * - 10 fF and more (the fit)
     - 4,364
     - 1.457
     - 0.961

The top's ECO now estimates the nets that it changes with the platform's
values times these two factors (``flow/rel_top/eco_setup.tcl``).

The divided test clock in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_mode`` held at 1, the register file's clock gate has its test
enable constant, and OpenSTA passes no edge through it: the test clock that
the shift SDC generates on the gate's output (``scan_axi_clk``) starts at
zero. Sign-off times the gate as a buffer. On T37's final database at FF the
flow read ``axi_aclk``'s output hold at -160.5 ps and sign-off at -13.5 ps;
the test clock reaches the gate's clock pin 129.6 ps (early) to 149.6 ps
(late) after the port, and the gate's output 18.2 ps later. T37's shift pass
had read -190.5 ps before its three buffers, and about 30 hold misses on the
register file's paths into the core (``cfg_coalesce[2]`` at -111.4 ps among
them) that only the missing latency made; it buffered each.

The same reading stood in two more places:

* Flat timing in shift read ``axi_aclk`` at -253.3 ps at SS and three
  register-file-to-core paths at -76.0 to -13.6 ps. With the latency, T37
  reads -29.9 ps at SS (``axi_aclk`` alone) and -22.6 ps at FF
  (``axi_aclk`` and six ``rx_rst_n`` removal checks in the partitions, the
  worst -5.1 ps).
* The shift-mode hold repair after the tree. Run again on T40's tree it read
  misses of up to -257.4 ps and put 897 hold buffers in. T37's database, from
  the same stage, has sixteen of them (about 330 ps) between
  ``u_regfile.reorder[4]`` and the ``cfg_reorder[25]`` copy. With both
  corners loaded the gate's arrival mixes them (169.1 ps early from FF,
  298.3 ps late from SS, and still 812 buffers), so that session now leaves
  the divided test clock out of its hold repair, as the functional repair
  leaves out ``axi_clk``; with it out, the stage put 29 buffers in. The ECO's
  shift pass, at FF alone, times it with the latency.

The configuration copies
~~~~~~~~~~~~~~~~~~~~~~~~

The register file keeps one set of core-domain configuration registers for
each column of partition and bank. Each copy takes one register as its input
and drives one partition's pins or one bank, so for the placer any point on
the line between costs the same. T35's placement, which T37 kept, put
partition 3's ``cfg_reorder`` copies at x = 422 um, 229 um west of the
partition's pins (x = 651 um), and partition 2's at x = 403 um. After global
placement the copies of columns 1 to 3 now move to the mean place of their
loads, through the inverter on their output, and detailed placement legalizes
them (``flow/rel_top/place_post.tcl``). Regions served worse: RePlAce
diverged on nested regions (GPL-0304) and on small ones whose free area it
took as negative (GPL-0302, GPL-0307); with column 0 moved onto partition 0's
pins, under the register column's region, 20 cells found no legal site
(DPL-0036), and column 0, beside the register file, stays as placed.

T39: the ECO on T37's route
---------------------------

The ECO's two passes on T37's filled database (commit 8b2339c, 8 threads),
from the flow's logs and reports:

.. list-table::
   :header-rows: 1

   * - step
     - T37 (platform's wire values)
     - T39 (fitted values)
   * - shift pass, ``axi_aclk`` read at FF
     - -190.5 ps, 3 buffers, and about 30 register-file misses buffered
     - -61.1 ps, 6 buffers; the register-file misses gone
   * - first pass, electrical repair
     - ---
     - 321 buffers and 199 resized on 335 nets
   * - first pass, setup repair as the repair read it
     - -52.8 to +0.1 ps (T37's second pass: -52.8 to +0.2 ps)
     - -60.4 to -13.4 ps, 3 endpoints left
   * - first pass routed and extracted, SS
     - -52.8 ps
     - -57.7 ps on 68 endpoints (``cfg_reorder[25]``'s D pin)
   * - second pass, setup repair as the repair read it
     - +0.2 ps
     - -57.7 to -13.4 ps, 1 endpoint left (partition 3's ``cfg_reorder[0]``)
   * - final, SS alone (flow's report)
     - -55.4 ps, TNS -867 ps
     - -38.1 ps, TNS -739 ps
   * - final, both corners (flow's report)
     - -55.4 ps
     - -40.6 ps, TNS -749 ps; hold +9.6 ps
   * - final, FF alone
     - +164.2 ps, hold +9.7 ps
     - +177.1 ps, hold +9.3 ps
   * - pins over the slew limit (flow's report)
     - 135
     - 37
   * - router violations
     - 0
     - 0 after each pass (483 and 28 unwired nets routed after a full global route)

The repair's reading now lies 25 to 27 ps from its route's, where it lay 53
to 56 ps before. Partition 3's ``cfg_reorder[0]`` path, T37's worst, reads
-10.1 ps: the repair added a ``BUFx12f`` half way, and the wire's 177.1 ps
became 70.5 and 57.4 ps. The worst paths at SS are now:

* ``g_bank[1].u_bank.s2_distance[23]`` to ``s3_base[0]`` (-38.1 ps) and
  bank 1's context RAM to ``s2_window`` (-18.6 ps and about 40 more), on
  registers of one bank clocked from two taps (T35's class with the derate
  on the unshared clock path).
* ``u_regfile.reorder[4]`` to the ``cfg_reorder[25]`` copy (-35.6 ps), with
  the sixteen hold buffers of the shift-mode repair after the tree and
  531 ps of slew at the D pin, the worst slew of the design; 37 pins are
  over the limit, most of them on the register file's paths into the
  copies.

Flat timing of T39 (``make flat-timing``, commit 6c77d2b):

* func at SS: -102.4 ps on 135 endpoints (T37 -169.8 ps on 156), partition
  3's record builder behind the ``cfg_reorder`` copies again: the copy's
  ``BUFx3`` drives 67.0 fF to the partition's pin, and the partition's input
  buffer behind it takes 338.6 ps. Sign-off times that pin with the
  partition's view and reads it at -10.1 ps.
* func at FF: +31.6 ps; hold +18.8 ps (SS) and +5.7 ps (FF).
* shift: +1.7 ps at SS (T37 -253.3 ps with the latency left out, -29.9 ps
  with it); -5.6 ps at FF on six ``rx_rst_n`` removal checks inside the
  partitions, whose MAC-side registers the top's shift constraints clock at
  the partitions' ``rx_fclk`` pins without the tree (design review K7).
* ``make flat-timing-cases`` on T39 (commit 280e7c7): every bad input
  fails, the new one among them (shift constraints without the divided test
  clock stop the run: "no clock gate u_clock_div.u_gate or no clock
  scan_axi_clk in shift").
* ``core_clk`` insertion 516.6 ps at SS, skew 120.3 ps (earliest bank 3's
  bitmap SRAM at 396.3 ps, latest partition 1's registers at 516.6 ps).
  ``rx_fclk`` insertion at most 143.8 ps, lane skew at most 9.7 ps,
  ``tx_record`` window 14.7 ps to spare, as in T37.

T39's sign-off
--------------

``signoff run signoff/rel_top.toml -j 4 --record`` on T39's final database
(commit 6c77d2b, 98 minutes, with E6's partition sign-off) ends SIGNOFF
OPEN: 27 checks pass and every miss stands under a pending row.

* slack: setup at SS -38.1 ps, ``g_bank[1].u_bank.s2_distance[23]`` to
  ``s3_base[0]``, 95 of 20,847 endpoints miss by 739 ps in all (T37
  -55.4 ps on 115, 867 ps); the record outputs' hold in shift -166.4 ps at
  SS, -142.6 ps at TT and -130.0 ps at FF, 152 of 245 outputs each.
  ``axi_aclk``'s shift hold, -13.5 ps at FF in T37, passes at every corner.
  Every other slack item passes, hold in both modes among them.
* electrical: 37 pins over the slew limit at SS in both modes (3 at TT, 4 at
  FF), worst ``cfg_reorder[25]``'s D pin at 0.531 ns (T37: 135 pins, worst
  0.423 ns).
* clocks: clock-pin slew at TT at most 55.8 ps (limit 60); port skew within
  its limits at every corner.
* ir: 1.233% on VDD and 1.051% on VSS (limit 2%), estimates since the SRAMs'
  and partitions' power comes from their views; power 170.05 mW (TT).
* drc, lvs, grid, routing, crossings, constrained, sdc, exceptions, bench,
  coverage, mutants, equiv, gatesim, levels, goals: pass.

Sign-off's power rose from 126.7 mW (T35) to 170.0 mW (T37) and 170.05 mW
here on the same workload. T35's run found no sign-off of the partition
that had judged its GDS (its levels check failed), so it counted the four
partitions with their Liberty views alone; T37's and T39's count each with
its own run's 10.79 mW (E6), 43.2 mW in all. The top's own instances sum to
about 95 mW in both runs' instance tables.

T40: placement to ECO
---------------------

``make`` from T35's synthesis and floorplan at commit 6c77d2b (8 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - T37
     - T40
   * - placement, ideal clocks
     - -5.5 ps (T35's placement)
     - -6.0 ps
   * - shift-mode hold repair after the tree
     - (T35's)
     - 29 buffers (897 with the divided test clock's false misses)
   * - global route after its repair, both corners
     - -3.9 ps, TNS -8 ps, 0 overflow
     - -25.4 ps, TNS -117 ps, 0 overflow, hold +10.0 ps
   * - detailed route
     - 0 violations
     - 1 violation
   * - ECO first pass, after its electrical repair, SS
     - -70.1 ps
     - -57.0 ps on 247 endpoints
   * - first pass routed and extracted
     - -52.8 ps
     - -42.8 ps on 82 endpoints
   * - second pass, its repair's own reading
     - +0.2 ps
     - -20.2 ps, 5 endpoints left
   * - final, SS alone
     - -55.4 ps, TNS -867 ps
     - -28.5 ps, TNS -273 ps
   * - final, FF alone
     - hold +9.7 ps
     - hold +7.6 ps (``axi_clk`` +10.1 ps)
   * - pins over the slew limit (flow's report)
     - 135
     - 33, worst 0.373 ns (``wire20144/A``)
   * - router violations
     - 0
     - 2 (one M2 spacing miss, 13 nm from bank 1's context RAM, on
       ``net15056``)
   * - cells, standard-cell area
     - 75,670, 9,098 um2
     - 75,294, 9,120 um2

The worst paths at SS are bank 1's ``s1_bypass`` to ``s2_distance[23]``
(-28.5 ps) and ``[21]`` (-22.8 ps), and bank 0's ``s2_window[46]`` to
``bank_ret_expected[6]`` (-20.3 ps). The both-corner report reads hold at
-35.4 ps, which the fast corner alone does not (+7.6 ps): without the
shift-mode buffers, the register file's paths into its copies now show the
divided clock's mixed latency in the both-corner session, as ``axi_clk``'s
own paths always did.

The configuration copies did not all move. Partition 3's ``cfg_reorder``
copies ended at x = 426.7 um in T40's placement, 225 um from their pins:
timing-driven global placement kept the buffers it put in (393.8 um2), so
the copies' inverters drove a buffer half way, and the move took them to
that buffer. Columns 1 and 2 (``cfg_reorder[7]`` at x = 272.0 um,
``[14]`` at 405.6 um) sit at their pins. The move now follows the whole
chain of inverters and buffers to the loads and takes it along (commit
45cc47a); T40 was not built with it.

T40's sign-off, timing checks alone (``signoff run signoff/rel_top.toml
-j 4 --only timing``, commit 280e7c7, on T40's final database; the other
checks were not run on T40):

* slack: setup at SS -28.5 ps, bank 1's ``s1_bypass`` to
  ``s2_distance[23]``, 42 of 20,847 endpoints miss by 273 ps in all; the
  record outputs' hold in shift -173.4 ps at SS, -146.5 ps at TT and
  -132.4 ps at FF (152 of 245 each); every other slack item passes, hold in
  both modes and ``axi_aclk``'s shift hold among them.
* electrical: 30 pins over the slew limit at SS, 13 at TT and 17 at FF
  (worst ``wire20144/A`` at 0.373 ns at SS).
* clocks: fails. Clock-pin slew at TT reaches 70.8 ps at
  ``g_bank[3].u_bank.s2_base[1]`` (limit 60 ps, 10 of 8,834 pins over; T39
  at most 55.8 ps); why the leaf step before the ECO (68 ps at SS) left it
  was not read.
* corners, parasitics, constrained, exceptions and sdc pass. The run ends
  SIGNOFF FAIL on clocks (44 minutes).

What the next runs need
-----------------------

* A balance of the register leaves on the extraction, before the ECO's
  shift pass so that shift hold sees it: on T39's extraction at SS the 300
  ``core_clk`` register leaves arrive at 413.6 to 464.1 ps (median
  441.7 ps), 144 of them more than 8 ps below the route balance's own target
  (the 97th percentile less 12 ps, 449.0 ps here), and bank 1's two leaves
  (``clkbuf_leaf_57`` of tap 2 and ``clkbuf_leaf_63`` of tap 3) 16.2 ps
  apart. About 150 ``BUFx2`` of 18 ps would take them in. The route balanced
  them on the global route's estimate of the trunk, which runs 60 to 85 ps
  slow (T35's probe) and not alike on every branch.
* The record outputs' shift hold and the partitions' ``rx_rst_n`` removal in
  flat timing need the test clock mux of design review K7 at the top, with
  the partition's own mux taken out (``rx_fclk`` insertion has 6.2 ps left),
  and the partition signed off again.
* ``core_clk`` skew through the hierarchy: the partitions' pins are padded
  to the target less the midpoint of the view's clock tree path (158.5 ps),
  and in context their trees add about 200 ps, behind a ``BUFx2`` that
  drives the pin with a 72 ps edge where the view assumes a sharp one. A
  sharper driver and the in-context latency would take the partitions'
  registers 20 to 40 ps earlier, which the paths from the top into the
  partitions pay for; their slack decides how far.
