Top closure: the clock leaves balanced on extraction, the clock-pin slew at TT, and the configuration copies built (runs T41 and T42)
=====================================================================================================================================

Two runs of the top with the partition of run E6:

* T41: ``make`` from T35's synthesis and floorplan (which T37 and T40
  kept), placement at commit 45cc47a (the configuration copies' move follows
  buffer chains), the ECO at commit 8f9fc69 (8 threads).
* T42: T40's filled database through the ECO of commit 8f9fc69 without its
  slew margin (6 threads), to see the leaf balance on a route that is known.

Causes read on T40
------------------

Each figure below comes from a probe on T40's databases (OpenROAD, outside
the flow).

Clock-pin slew at TT
~~~~~~~~~~~~~~~~~~~~

T40's sign-off failed on 10 register clock pins over 60 ps at TT, all on
one leaf: ``clkbuf_leaf_0_clock_trunk_tap_6_net`` in bank 3, 30 loads spread
over about 31 by 23 um from a driver at the leaf's south-east corner. On
the route's extraction at SS its farthest pins read 87.7 ps; the step before
the ECO sized its driver one step up (``BUFx8`` to ``BUFx12``) and stopped,
and the final extraction read 77.4 ps at SS, 70.8 ps at TT in sign-off. The
net's 16.0 fF of wire against 10.2 to 13.9 fF of pins makes the slew mostly
the wire's, so a larger driver does little, and TT reads 0.915 of SS there
(the step's limit of 68 ps at SS came from T35's 0.832 at a leaf that was
mostly its driver's).

The step now sizes a leaf up and times it again on the same extraction until
it passes, and splits a leaf still over at the largest size: a second driver
of the same size on the same input net takes the loads nearer the far end
(two groups by distance, three rounds). The limit at SS is 64 ps
(58.6 ps at TT by T40's ratio).

Leaf arrivals on the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On T40's route extraction at SS (``6_0`` input, mean rise arrival at each
leaf's registers), the 300 ``core_clk`` register leaves arrive at 408.5 to
470.5 ps, median 452.4 ps. Seven leaves of tap 6 without padding sit 36 to
44 ps early; bank 1's worst path in T40's sign-off (-28.5 ps) ran from
``clkbuf_leaf_62`` of tap 3, which the route stage had padded with three
``BUFx2`` (464.9 ps), to ``clkbuf_leaf_63`` with two (453.6 ps): the route
stage balanced them on the global route's estimate.

The new step (``flow/scripts/eco_balance.tcl``, ahead of the shift pass so
that every hold repair after it times the balanced tree) pads each leaf more
than 10 ps below the median with ``BUFx2`` ahead of its input, one for each
20 ps, and takes padding out of a leaf more than 10 ps above it, nearest the
leaf first. ``axi_clk``'s leaves, about 45 ps ahead by the route stage's own
balance, are left as they are.

Route violations kept by the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T40's route left one M2 spacing violation (``net15056``, a repair buffer's
net from ``place15056`` at x = 180 um to four loads up to x = 266 um, whose
wire runs along the west edge of bank 1's context RAM at x = 214.33 um), and
both ECO passes kept it, since they route only the nets that they change.
The shift pass now puts the driver of every net in the route's violation
report on the ECO's list, so that the functional ECO routes it again. Run
alone on T40's database the pass lists ``net15056``; T41's route has no
violation, so no ECO has routed such a net yet.

T42: the ECO on T40's route
---------------------------

``make ... final`` on a copy of T40's filled database, commit 8f9fc69's
ECO without the slew margin (the margin came into ``eco.tcl`` after T42's
first pass had started), 6 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - T40
     - T42
   * - leaf balance
     - ---
     - 48 leaves padded (57 ``BUFx2``), 24 lost one pad each
   * - clock leaves over 64 ps (68 ps in T40) before the ECO
     - 2 sized up one step
     - 3 sized up, one split after ``BUFx16f`` (70.7 ps)
   * - ECO first pass, after its electrical repair, SS
     - -57.0 ps on 247 endpoints
     - -47.3 ps on 212 endpoints
   * - first pass, its repair's own reading
     - -19.1 ps
     - -15.6 ps
   * - first pass routed and extracted
     - -42.8 ps on 82 endpoints, TNS -646 ps
     - -40.2 ps on 70 endpoints, TNS -516 ps
   * - second pass, its repair's own reading
     - -20.2 ps
     - -16.4 ps (partition 3's ``cfg_reorder[1]``)
   * - final, SS alone
     - -28.5 ps on 42 endpoints, TNS -273 ps
     - -32.2 ps on 43 endpoints, TNS -218 ps
   * - final, FF alone
     - hold +7.6 ps
     - hold +8.9 ps
   * - ``core_clk`` register leaves, final extraction at SS
     - 408.8 to 470.8 ps (3rd to 97th percentile 416.0 to 466.3 ps)
     - 442.5 to 471.4 ps (445.5 to 462.9 ps)
   * - slowest register clock pin, final extraction at SS
     - 77.4 ps
     - 63.7 ps
   * - router violations
     - 2
     - 2 (the same ``net15056``)
   * - cells, standard-cell area
     - 75,294, 9,120 um2
     - 75,441, 9,132 um2

The balance took the leaves' spread from 50 ps to 17 ps between the 3rd and
97th percentiles and the total miss from -273 ps to -218 ps, but the worst
endpoint is worse. The misses at SS on T42's final extraction (a probe of
every endpoint): bank 1's context RAM to ``s2_distance[23]``, ``[21]``,
``[22]`` and ``[20]`` at -32.2, -26.3, -20.5 and -19.2 ps, partition 3's
``cfg_reorder[1]`` at -17.4 ps, ``bank_ret_expected[6]`` at -9.4 ps, and 37
more of -5.4 ps or less in banks 1 and 3 (``s0_psn``, the wheel's
``occupied``) and the return path.

Bank 1's context RAM path
~~~~~~~~~~~~~~~~~~~~~~~~~

With bank 1's leaves balanced its launch from ``s1_bypass`` no longer
leads, and the path that stays starts at the context RAM: its clock arrives
at 415.7 ps (the SRAMs' planned lead), ``rd_out[26]`` follows 239.8 ps
later, and two gates with long wires (82.7 and 123.7 ps) carry it to a chain
of 14 gates at x = 317 to 337 um, ``s2_distance[23]`` at x = 334.1 um. The
RAM stands at x = 214.3 to 231.0 um in the SRAM gap between partitions 0
and 1, and global placement put bank 1's registers (``s1_bypass`` at
318.3 um, ``s2_distance[23]`` at 334.1 um) over partition 1, 90 to 120 um
east of its RAMs, where bank 0's stand beside theirs (``s2_distance[23]`` at
202.5 um, its context RAM at 185.4 um). Neither pass could buffer it back:
both repairs end on it or next to it. The clock trees cannot take it either:
on T40's final extraction the RAMs' own inputs have 7.9 to 88.8 ps of setup
slack at SS and 11.0 to 47.9 ps of hold slack at FF, so a later clock on the
context RAM pays at its inputs. The cause is where bank 1's RAMs stand
against its logic (floorplan), not yet changed.

T41: placement to ECO
---------------------

``make`` from T35's synthesis and floorplan, placement at commit 45cc47a and
everything after it at commit 8f9fc69 (8 threads; the placement was run before
``place_post.tcl`` became an input of its stamp, with the same file):

.. list-table::
   :header-rows: 1

   * - stage
     - T40
     - T41
   * - placement, ideal clocks
     - -6.0 ps
     - -6.0 ps; the configuration copies' move took 141 registers 5,778 um
       in all, partition 3's ``cfg_reorder[21]`` to x = 651.4 um beside its
       pin (T40: 426.7 um)
   * - shift-mode hold repair after the tree
     - 29 buffers
     - 30 buffers
   * - global route after its repair, both corners
     - -25.4 ps, TNS -117 ps, 0 overflow, hold +10.0 ps
     - -25.0 ps, TNS -305 ps, 0 overflow, hold +8.9 ps
   * - detailed route
     - 1 violation
     - 0 violations
   * - leaf balance on the route's extraction (``core_clk`` leaves at
       428.2 to 468.1 ps, median 451.6 ps)
     - ---
     - 21 leaves padded (21 ``BUFx2``), 19 lost one pad each, 2 late
       without padding to take out
   * - clock leaves over 64 ps at SS
     - 2 sized up one step (68 ps limit)
     - 5; 3 sized up to ``BUFx16f``, 2 of them split (71.0 and 72.6 ps)
   * - ECO first pass, electrical repair (10% slew margin), then setup at SS
     - -57.0 ps on 247 endpoints
     - 470 buffers; -77.6 ps on 143 endpoints
   * - first pass, its repair's own reading
     - -19.1 ps
     - -25.3 ps (bank 1's ``s2_distance[23]``), 10 endpoints left
   * - first pass routed and extracted
     - -42.8 ps on 82 endpoints, TNS -646 ps
     - -38.1 ps on 78 endpoints, TNS -902 ps
   * - second pass, its repair's own reading
     - -20.2 ps
     - -14.7 ps, 5 endpoints left
   * - final, SS alone
     - -28.5 ps on 42 endpoints, TNS -273 ps
     - -33.3 ps on 77 endpoints, TNS -992 ps; hold +18.2 ps
   * - final, FF alone
     - hold +7.6 ps
     - hold +7.3 ps
   * - ``core_clk`` register leaves, final extraction at SS
     - 408.8 to 470.8 ps
     - 438.9 to 477.6 ps (3rd to 97th percentile 441.4 to 460.6 ps)
   * - pins over the slew limit (flow's report, SS)
     - 33, worst 0.373 ns
     - 4, worst 0.336 ns (``_095176_/A1``)
   * - router violations
     - 2
     - 0
   * - cells, standard-cell area
     - 75,294, 9,120 um2
     - 75,312, 9,146 um2

The slew margin took the slew pins from 33 to 4, and the route and the ECO
left no violation. Setup is worse than T40's: of the 77 endpoints that miss
at SS (a probe of every endpoint on the final extraction), the worst 60
hold 45 in bank 1 (the context RAM to ``s2_distance[18..23]`` at -33.3 ps and
less, and the wheel search's ``group_first_q`` and ``group_any_q`` at
-31.3 ps and less, from ``s1_bypass``), 14 in bank 3 (``s0_psn``, -19.5 ps
and less) and ``bank_ret_expected[54]`` (-12.0 ps). Partition 3's
configuration path, T40's and T42's fourth, no longer misses.

The leaves that the clock step resizes or splits after the balance end late:
the two split leaves of T41 read 470.7 to 477.6 ps on the final extraction
against a median of 450.3 ps, since the balance, which runs first, timed them
with their old drivers.

Where the banks' registers stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T41's placement, the x of each bank's named
registers against its four SRAMs:

.. list-table::
   :header-rows: 1

   * - bank
     - registers, 10th / 50th / 90th percentile of x
     - SRAMs, x
   * - 0
     - 130 / 202 / 349 um
     - 161.7 to 203.2 um
   * - 1
     - 269 / 305 / 364 um
     - 213.3 to 254.8 um
   * - 2
     - 415 / 518 / 561 um
     - 541.0 to 582.5 um
   * - 3
     - 445 / 592 / 657 um
     - 592.6 to 634.1 um

The two inner banks lean toward the middle of the strip, where the
crossbars and partitions 1 and 2 stand; bank 1 most, whose registers' middle
stands 50 um east of its easternmost RAM. Its paths from the RAMs and between
its own registers carry wires of 80 to 175 ps that the repair could not
buffer back on either pass. Bank 1's misses are a placement and floorplan
matter: the RAMs of banks 0 and 1 share the gap between partitions 0 and 1,
and bank 1's logic is drawn east by its partition and the crossbars.

Flat timing of T41
~~~~~~~~~~~~~~~~~~

``make flat-timing FLAT_ROOT=<T41's build> FLAT_OUT=...`` (commit 8f9fc69,
E6's partition):

.. list-table::
   :header-rows: 1

   * - item
     - T39
     - T41
   * - func setup at SS
     - -102.4 ps on 135 endpoints (partition 3 behind the
       ``cfg_reorder`` copies)
     - -33.3 ps on 137 endpoints, TNS -2,077 ps (the top's bank 1 path)
   * - func setup at FF, hold at SS and FF
     - +31.6 ps, +18.8 ps, +5.7 ps
     - +31.6 ps, +7.9 ps, +7.3 ps
   * - shift hold at SS and FF
     - +1.7 ps, -5.6 ps (six ``rx_rst_n`` removal checks in the
       partitions)
     - -9.5 ps on 4 endpoints, -6.2 ps on 6 (the endpoints were not read)
   * - ``core_clk`` insertion and skew at SS
     - 516.6 ps, 120.3 ps
     - 536.7 ps (partition 2's registers), 131.1 ps from bank 0's context
       RAM at 405.7 ps
   * - ``rx_fclk`` insertion, lane skew, ``tx_record`` window
     - at most 143.8 ps, 9.7 ps, 14.7 ps to spare
     - the same: 143.8 ps, 9.7 ps, 14.7 ps

The copies' move took partition 3's configuration path out of the flat
misses; what misses now is the top's own bank 1. ``core_clk`` skew grew by
11 ps: the top's leaves now stand closer to their median, the partitions'
registers later (536.7 ps against 516.6 ps) and the SRAMs where they were.

T42's sign-off, timing checks alone
-----------------------------------

``signoff run signoff/rel_top.toml -j 4 --only timing`` (commit 8f9fc69, on
T42's final database; the other checks were not run on T42), 48 minutes:

* clocks: passes, 16 of 16. Clock-pin slew at TT reaches 53.6 ps at
  ``g_bank[0].u_bank.s3_shift[3]`` (limit 60 ps; T40 70.8 ps, 10 pins over).
* slack: setup at SS -32.2 ps, bank 1's context RAM to ``s2_distance[23]``,
  43 of 20,847 endpoints miss by 217.6 ps in all; the record outputs' hold
  in shift -176.0 ps at SS (152 of 245 at each corner); every other slack
  item passes.
* electrical: 32 pins over the slew limit at SS, 12 at TT and 16 at FF
  (worst ``wire20212/A`` at 0.375 ns at SS), without the 10% margin.
* corners, parasitics, constrained, exceptions and sdc pass. The run ends
  SIGNOFF PARTIAL (6 passed; open: slack, electrical).

T41's sign-off
--------------

``signoff run signoff/rel_top.toml -j 10 --record`` (commit 8f9fc69, on
T41's final database, 104 minutes) ends SIGNOFF OPEN: 27 checks pass; open
are slack and electrical, whose misses all stand in ``signoff/pending``:

* slack: setup at SS -33.3 ps, bank 1's context RAM ``rd_out[31]`` to
  ``s2_distance[23]``, 77 of 20,847 endpoints miss by 991.7 ps in all; the
  record outputs' hold in shift -173.0 ps at SS, -149.1 ps at TT and
  -135.9 ps at FF (152 of 245 each, K7); every other slack item passes.
* electrical: 4 pins over the slew limit at SS in both modes, 2 at TT and
  2 at FF (worst ``_095176_/A1`` at 0.336 ns at SS).
* clocks pass (16 of 16), as do DRC, LVS, grid, routing (0 violations, 0
  opens, 0 shorts), macros, placement, corners, parasitics, constrained,
  exceptions, sdc and the function checks.
* IR drop 1.072% (VDD, at bank 3's even wheel RAM's clock buffer) and
  1.124% (VSS, at a clock buffer of tap 6), against 2%; power 170.07 mW.
  Both are estimates: the SRAMs' power is only what their views state.

What the next runs need
-----------------------

* Bank 1's logic beside its RAMs. The RAMs of banks 0 and 1 share the gap
  between partitions 0 and 1 (bank 1's at 213.3 to 254.8 um), and global
  placement draws bank 1's registers toward partition 1 and the crossbars
  (median x 305 um). Two ways, each to be judged at placement and on the
  global route first: the RAM order in the gap (bank 1's context and wheel
  RAMs at its east side, where its bitmap RAM stands, whose paths have
  262 ps of setup slack in T40), or a placement guide for bank 1's logic;
  regions diverged in RePlAce before (GPL-0304, ``runs/top_closure_t39.rst``),
  so a guide would need another form. Bank 2 leans the same way by about
  40 um and bank 3's ``s0_psn`` misses too.
* The clock step before the balance, so that the balance times the leaves
  that it resizes or splits with their new drivers (T41's two split leaves
  end 20 to 27 ps after the median).
* The record outputs' shift hold and the partitions' ``rx_rst_n`` removal
  in flat timing: the test clock mux of design review K7 at the top, with
  the partition's own mux taken out (``rx_fclk`` insertion has 6.2 ps
  left), and the partition signed off again.
* ``core_clk`` skew through the hierarchy (131.1 ps): the partitions' pins
  are padded against the midpoint of the view's clock tree path (158.5 ps)
  where in context their trees add about 200 ps; and the SRAMs' lead
  (bank 0's context RAM first at 405.7 ps) cannot grow later while their
  inputs' hold at FF stands at 11 ps.
