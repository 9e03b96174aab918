Top closure: the route's estimates against extraction, and a second ECO pass (runs T36 to T38)
===============================================================================================

Three runs of the top, all from T35's placement and clock tree, with the
partition of run E6:

* T36: T35's filled database with the new ECO (two passes, constraints read
  after the parasitics, clock leaves sized up). It answers what the ECO
  alone gains on T35's route.
* T37: T35's clock tree built again from the shift pass with the shift
  constraints of commit f7233a8 (the withdrawn source latency), through
  the global and detailed route to the new ECO. It is the build that
  ``make`` gives from the committed files at commit d2b68f3 for every stage
  up to the filled database.
* T38: T37's shift database routed again with the global route's
  estimates taken from layer RC fitted to T35's extraction.

Causes read on T35
------------------

Each figure below comes from a probe on T35's databases (OpenROAD, outside
the flow, one corner loaded unless said otherwise).

Transport input hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off read ``te_send_data[19]`` to ``u_send_path.head[0]`` at -1.4 ps at
FF; the same database and parasitics in the flow's order (constraints read
first, parasitics after) read +10.5 ps, with one corner loaded or two. The
transport budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off's SDC helper), which the helper picks
when the constraints are read. Sign-off reads the parasitics first and
picked ``g_bank[3].u_bank.u_wheel.occupied[108]`` (251.3 ps at FF); the flow,
reading the constraints on unannotated clock nets, picked ``occupied[127]``,
whose FF arrival is about 12 ps later, so its hold repair saw 12 ps that
sign-off does not give. The top's ECO and its reports now read the
parasitics first (``CONSTRAINTS_ON_PARASITICS`` in ``flow/rel_top/eco.mk``).

Clock-pin slew at TT
~~~~~~~~~~~~~~~~~~~~

The clock check limits clock-pin slew at TT to 60 ps, and the flow loads SS
and FF only. With TT loaded on T35's final database, one leaf net is over:
``clknet_leaf_24_clock_trunk_tap_1_net`` (a BUFx8 driving 27 pins), 60.7 ps
at ``g_bank[0].u_bank.s2_window[94]``, the same pin 72.9 ps at SS; the next
leaves read 53.9 ps at TT and at most 65.7 ps at SS. A step before the ECO
(``flow/scripts/eco_clock.tcl``, SS alone) now sizes up the driver of any
leaf whose slowest register clock pin passes 68 ps at SS. Made inside the
ECO's session, after its parasitics were read, the swap left the estimator
refusing the electrical repair (``EST-0104``), hence a session of its own.

Slew of data pins
~~~~~~~~~~~~~~~~~

T35's worst, ``scan_pipe_in[12]``'s D pin at 585 ps against 320 ps, is a
BUFx3 at x = 121 um driving 268 um of wire (68.7 fF) to the register at
x = 389 um. The ECO's electrical repair runs before its own routing; nets
that it changed are timed on placement estimates, and the route then gives
them their real length. The second ECO pass repairs on the first one's
extraction.

Global route against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T35's route estimate (``5_1_grt.odb`` with its guides, ``estimate_parasitics
-global_routing``) gave -22.9 ps; its filled layout, extracted, -76.3 ps.
The same endpoints, both ways (``report_checks`` to each endpoint, SS):

.. list-table::
   :header-rows: 1

   * - endpoint
     - route slack
     - extracted slack
     - route: launch clock, data, capture clock
     - extracted: launch clock, data, capture clock
   * - ``ret_valid[0]``
     - +6.9
     - -76.3
     - 499.6, 812.9, 453.5
     - 434.9, 875.3, 368.8
   * - ``g_bank[1].u_bank.s2_distance[23]``
     - -10.4
     - -41.0
     - ---, 1351.0 (arrival), 433.5
     - ---, 1314.4 (arrival), 372.1
   * - ``g_bank[2].u_bank.u_wheel.tick_count[1]``
     - -15.2
     - -32.6
     - ---, 1375.2 (arrival), 429.5
     - ---, 1258.8 (arrival), 353.5

Two errors of about the same size stand behind the loss:

* The clock trunk is 60 to 85 ps slower on the route's estimate than
  extracted: each trunk stage (root, repeater, branch, twig) reads 20 ps
  slower, and the trunk nets' capacitance is estimated at 1.6 to 1.8 times
  the extraction (the root net 42.9 fF against 23.8 fF, a repeater's 32.5
  against 19.8). The trunk is routed with twice the minimum spacing, which
  the estimate does not count. Since launch and capture both lose it, most
  of it cancels, but not where their trunk paths differ: on ``ret_valid[0]``
  the capture clock (tap 0, behind four padding buffers) gained 84.7 ps and
  the launch clock (tap 5, wire) 64.7 ps, 20 ps against the path. The
  route's clock balance pads leaves to the estimated latencies, so it
  balances to the wrong trunk.
* The data path of the return bus is 62 ps slower extracted (812.9 to
  875.3 ps): its long nets run on M6, and each reads 10 to 20% more
  capacitance extracted than estimated.

A least-squares fit of every signal net's extracted capacitance and
resistance to its routed length by layer (``scripts/rc_fit.py`` on T35's
final DEF and SS SPEF, 20,413 nets) gives:

.. list-table::
   :header-rows: 1

   * - layer
     - fitted C (fF/um)
     - platform C (fF/um)
     - fitted R (ohm/um)
     - platform R (ohm/um)
   * - M2
     - 0.157
     - 0.185
     - 30.3
     - 46.2
   * - M3
     - 0.151
     - 0.154
     - 31.7
     - 36.3
   * - M4
     - 0.192
     - 0.189
     - 18.1
     - 20.3
   * - M5
     - 0.174
     - 0.172
     - 18.3
     - 19.3
   * - M6
     - 0.209
     - 0.176
     - 11.5
     - 11.9
   * - M7
     - 0.127
     - 0.147
     - 11.2
     - 12.5

The placement estimate's single value (0.173 fF/um) is close to the mean
extracted capacitance per um of routing (0.188 fF/um): where placement
estimates miss (a changed net's 6.5 fF estimate against 16.2 fF extracted
on bank 1's worst path), the route's length is the cause, not the layer
values. T38 gives the global route the fitted values
(``flow/rel_top/layer_rc.tcl``, generated); the trunk's spacing is not
modelled by it.

Flow changes
------------

* The top's ECO repairs in two passes (``ECO_PASSES = 2`` in
  ``flow/rel_top/eco.mk``): the first writes ``6_eco1``, which is extracted
  at both corners, and the second repairs on that extraction and writes the
  final database. The options sit in a file of their own: in ``config.mk``,
  which every stage's stamp counts, they made a build of T37 start again
  at synthesis (stopped at once; its synthesis output and stamp were
  restored from the copy taken before).
* The ECO, its hold and shift steps and the final reports read the
  parasitics before the constraints (``CONSTRAINTS_ON_PARASITICS = 1``).
* Clock leaves over 68 ps at SS get a larger driver in a session of their
  own before the ECO (``flow/scripts/eco_clock.tcl``).
* With the parasitics read first, the ECO removes the fillers before it
  estimates: on a database that an ECO had filled and joined to the
  supplies (T36's first pass, and T35's final database likewise), removing
  them afterwards left the estimator refusing the electrical repair
  (``EST-0104``).
* The global route of T38 takes the fitted layer RC
  (``flow/rel_top/route_setup.tcl``).

None of these is set for the partition; its ECO script is changed only where
the default path stays as it was (the fillers are removed where they were).

Two stops came from editing a script while a stage read it. OpenROAD reads
its script as it runs, not at its start: T36's first pass, whose ECO script
was edited during its detailed route, wrote its database and then stopped
on a line that the edit had moved (``wrong # args``), and a run of the
partition's ECO stopped the same way (``filler_placement requires one
positional argument``). T36's later steps were run by hand with the
environment that ``make`` gives (``6_eco1`` extraction, second pass,
extraction and corner reports); the partition's run was started again.

T36: the new ECO on T35's route
-------------------------------

T35's filled database (SS -76.3 ps) with the ECO of commit 6bea7c3 for the
first pass and d497aa5 for the second, at six and four threads. T36's shift
pass ran on T35's shift stage, which had been built with the withdrawn
source latency, so the partitions' chain 3 links into the scan pipeline got
only the shift pass's three buffers each (at -65.4, -57.1 and -31.1 ps at
FF before them).

.. list-table::
   :header-rows: 1

   * - step
     - repair's own reading (ps)
     - extracted after its route, SS (ps)
     - cells, nets routed again, nets left unwired
   * - first pass
     - -76.3 to +0.2
     - -43.7 (90 endpoints)
     - 702, 1,467, 476
   * - second pass
     - -43.7 to +0.3
     - -41.4 (TNS -852.5)
     - 46, 190, 23

FF hold +9.1 ps, SS hold +11.9 ps (``6_final.corner_*.txt``). The second
pass gained 2.3 ps. Its worst path after the route, bank 1's ``s3_base[1]``
to ``s2_distance[21]`` (-41.4 ps), has the same cells and the same wire
capacitances as after the first pass (a probe over both databases), apart
from one gate 5.2 ps slower under a changed load; on the first pass's
extraction it read -36.1 ps, and the second pass's repair reported every
endpoint met. So the repair counted on something that the route did not
give. A likely cause, not shown: the resizer times again on its placement
estimate every net whose pins it touches, and for the nets of this path the
placement estimate is about half the extracted capacitance (6.5 fF against
16.2 fF on ``_019894_``, 10.2 against 22.8 fF on ``net11830``). A probe
that ran the second pass's repair alone to read the path afterwards stopped
in the resizer (signal 11) and gave nothing.

T37: from the shift pass, with the current constraints
-------------------------------------------------------

``make`` from T35's clock tree (``4_cts.odb``, unchanged by content) with
the constraints of commit f7233a8, at eight threads: shift pass 14:08,
global route 61 minutes, detailed route 32 minutes, ECO two passes
76 minutes. The ECO ran from the filled database with ``make -o`` on it,
since the global route's setup changed for T38 after T37's route.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - other
   * - shift pass
     - ---
     - 867 hold buffers (T35: 849); the chain 3 links padded
   * - global route, three rounds
     - -201.0, -27.0; -27.4, -21.7; -17.3, -3.9 (start, end of each)
     - TNS -8.1 ps, hold +9.6 ps, 478 hold buffers, no overflow
   * - detailed route
     - ---
     - 0 violations in 8 passes
   * - fill, extracted, after the electrical repair
     - -70.1 (354 endpoints, TNS -4,801)
     - ---
   * - clock leaves (``6_1_clock``)
     - ---
     - three leaves sized up, 73.0, 70.9 and 68.2 ps at SS
   * - ECO first pass
     - repair +0.1; extracted -52.8 (115 endpoints, TNS -1,016)
     - 713 cells, 1,486 nets routed again (31 clock nets), 467 unwired
   * - ECO second pass
     - repair +0.2; extracted -55.4 (TNS -867.0)
     - 41 cells, 143 nets, 24 unwired; hold +14.8 ps (SS), +9.7 ps (FF)

The second pass again gained nothing against its own reading. The global
route's estimate ended 18.6 ps better than T35's and the route lost 66 ps to
extraction, as T35's did. Cell area 9,097.6 um2, 75,670 cells with 9,806
taps, 12,752 buffers, SLVT 7.3%.

T38: the route on fitted layer RC
---------------------------------

T37's shift database, global route with ``flow/rel_top/layer_rc.tcl``
(generated by ``scripts/rc_fit.py`` from T35) at four threads, detailed
route at six. The route's three repair rounds went from -152.1 ps to
+0.1 ps (stage report -0.8 ps, TNS -1.2 ps, hold +9.8 ps, no overflow); the
detailed route ended with one violation left. Extracted at SS, the filled layout misses by
-86.7 ps (TNS -9,050 ps), more than T37 lost (-3.9 to -70.1 ps).

Over the 25 worst endpoints after extraction (the same probe as above, with
the fitted values loaded for the route's side):

.. list-table::
   :header-rows: 1

   * - run
     - data arrival, extracted minus estimated (ps)
     - capture clock, extracted minus estimated (ps)
   * - T35 (platform values)
     - -117.2 to +24.6
     - -84.7 to -58.8
   * - T38 (fitted values)
     - -25.3 to +38.8 (22 of 25 within 13 ps)
     - -54.0 to -42.0

The fit brought the data arrivals (launch clock included) close to the
extraction; what is left is the clock: the capture clock comes 42 to 54 ps
earlier than the route estimated, on every endpoint listed, and the repair
on the route spent its moves against clocks that the layout does not have.
The fitted M6 value, higher than the platform's, makes the trunk's estimate
slower still. The flow went back to the platform's values (commit
08269c3); T38's ECO was stopped after its shift and clock steps. The fit
stays as a tool and this table as its result.

Sign-off of T37
---------------

``signoff run signoff/rel_top.toml -j 4 --record`` on commit d2b68f3 (101
minutes), with E6's partition run beside the build for the levels check:

.. code-block:: text

   FAIL  slack        41 of 46 items passed, 4111 s
           fail pending/hold/*: nothing fails under the pending row rel_top:slack:hold/*: remove the row
           fail setup/func/SS: -0.055359 ns (at least 0), cfg_reorder[21]$_DFF_P_/QN to g_port[3].u_port/cfg_reorder[0]; 115 of 20847 endpoints miss, by 0.867 ns in all
           fail output_hold/shift/SS: -0.1655 ns (at least 0), g_port[1].u_port/tx_record[19] to tx_record1[19]; 152 of 245 endpoints miss, by 23.77 ns in all
           fail output_hold/shift/TT: -0.14275 ns (at least 0), g_port[1].u_port/tx_record[19] to tx_record1[19]; 153 of 245 endpoints miss, by 20.67 ns in all
           fail output_hold/shift/FF: -0.13017 ns (at least 0), g_port[3].u_port/tx_record[23] to tx_record3[23]; 153 of 245 endpoints miss, by 18.89 ns in all
   OPEN  electrical   7 of 13 items passed, 4110 s
           fail slew/func/SS: 135 pins over; worst _065978_/A1 0.4227 ns (at most 0.32), _097706_/A1 0.4226 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed, 5867 s
           fail pending/slew/*: nothing fails under the pending row rel_top:clocks:slew/*: remove the row
   PASS  ir           2 of 2 items passed, 5071 s
   PASS  sdc          26 of 26 items passed, 5867 s
   PASS  routing      6 of 6 items passed, 6049 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rel_top (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The messages' pending texts (T35's) are left out above. Every hold check
passes: the transport inputs (the reference register now chosen as sign-off
chooses it) and the chain 3 links (padded by T37's shift pass). Clock-pin
slew passes at TT after the three sized leaves. ``axi_aclk``'s hold in
shift misses at FF (-13.5 ps) and TT (-7.6 ps) and passes at SS (+2.2 ps);
the ECO's shift pass read it at -190.5 ps and gave it three buffers, so the
flow's and sign-off's readings of that output differ, which was not read. IR
drop 1.25% on VDD (8.77 mV at a tap 6 clock buffer) and 1.05% on VSS,
estimates. Sign-off's power is 170.0 mW on the workload (T35: 126.7 mW);
the cause was not read. The two rows that nothing fails under are removed
from ``signoff/pending``, and the others restated from this run.

The partition unchanged (run E8)
--------------------------------

The ECO script changed for the top's options, so the partition's ECO stage
and everything after it were run again from E7's filled database
(``make final abstract`` at four threads, with ``-o`` on the filled
database). The final database, DEF, netlist and LEF are byte-identical to
E7's (and so to E6's, which sign-off judged); each Liberty view has the same
lines, the SPEF differs only in its date line, and the GDS in its header.
E6's sign-off stands.

Next
----

* The clock's estimate on the route: the trunk's nets are estimated at 1.6
  to 1.8 times their extracted capacitance, so every clock balance and
  repair on the route works against a slower trunk than the layout has.
  Two ways: route the trunk's nets in detail before the signal route and
  time them extracted, or correct their estimate by a factor measured on a
  routed layout. Either is judged at the global route against extraction
  with the probe above, before a full run.
* The ECO's repair reads its own moves as fixing paths that its route
  leaves as they were (T36's second pass); a pass that times changed nets
  on the global route's guides, or a setup margin measured from the
  passes' own gap (about 40 ps here), would show whether it can close.
* The incremental route of the ECO leaves every net that the repair created
  without wiring (467 and 24 in T37's passes); they are routed after a full
  global route, which keeps the other nets' wiring and costs about ten
  minutes a pass.
