Reset edge copies and scan_en in shift (runs E9 to E11, T43 and T44)
====================================================================

Two faults found by reading the RTL and the constraints, mended together and
laid out once at both levels from synthesis.

The asynchronous assertion
--------------------------

Every reset synchronizer clears its two flops at once and releases them on
its clock. Its output also reached, through the FIFO flags, the D input or
load enable of registers that it does not clear, in a clock that the
assertion does not follow:

* core side of a partition: ``u_rx_reset_core`` to the event FIFO's
  ``rd_empty`` to the event check's ``fifo_pop``, which loads
  ``head_valid`` and the 71 ``head`` bits;
* MAC side: ``u_mac_reset`` (``rx_rst_n`` or the partition's
  ``core_rst_n``) to the record FIFO's ``rd_empty`` to the launch's
  ``fifo_pop``, which loads the 39 ``launch_data`` bits while
  ``launch_valid`` takes the reset;
* ``stat_record_drop``, which samples ``record_full`` and ``record_open``,
  both of which fell at once;
* the register file's ``read``, which took ``axi_arready`` with its reset
  term and loads ``read_address``.

A fall between two edges reaches those flops through a buffered net at
different times, so an edge between two arrivals loads part of a word. The
event check could then judge a word made of two events (half of them with
good parity, sent to a bank as a packet or ACK event), and the launch could
send a valid record made of two.

The mend (``rtl/rel_reset_edge.sv``) copies each partition synchronizer's
output into one more flop on the same clock. The copy asserts and releases
at the clock's edges, one edge after the synchronizer, and every FIFO half,
the event valid gate and the drop count's source take it. The immediate
output is kept only where it clears the flop itself or is synchronized
again: the launch's valid flop, so that bit 39 still falls at the first
``rx_fclk`` edge after ``rx_rst_n``, and the core half's open flag, which
now takes the immediate output together with the copy. With the copy alone
the core half stayed open through a reset while ``rx_fclk`` was stopped;
with the immediate output alone it could open in the same ``rx_fclk`` cycle
as the MAC half's pointers were cleared, since those follow the copy. The
register file's ``read`` leaves out the reset term. The constraints'
comments that ``rx_rst_n`` reaches only the synchronizers are corrected.

The copy is the one flop that samples the asynchronous assertion, so it has
the rest of the cycle to settle before the logic behind it is sampled. It
stays a plain flop off the scan chains, as the synchronizers do.

Figures of the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

A probe bench of the top (Verilator, outside the project) released and
asserted the resets at 24 phases against both clocks with an event on
port 0 in every ``rx_fclk`` cycle:

.. list-table::
   :header-rows: 1

   * - figure
     - edges
   * - ``core_rst_n`` asserted to the partition's ``core_rst_n``
     - 2 ``core_clk``
   * - ``core_rst_n`` released to ``te_send_ready``; the counters'
       ``banks_ready``
     - 262; 261 ``core_clk``
   * - ``rx_rst_n0`` or ``core_rst_n`` asserted to the counters'
       ``fifo_open[0]`` low
     - 3 ``core_clk``
   * - first event written after ``core_rst_n`` is released
     - captured on the 3rd ``rx_fclk`` edge after the 4th ``core_clk`` edge,
       in all 24 trials
   * - first event written after ``rx_rst_n0`` is released
     - captured on the later of the 3rd ``rx_fclk`` edge and the 2nd
       ``rx_fclk`` edge after the 3rd ``core_clk`` edge, in all 24 trials

A release or assertion inside a flop's setup window adds one edge per
synchronizer, which a simulation without delays cannot show. The interface
specification gives these figures (sections "Resets" and "Register port").

The test
~~~~~~~~

Simulation-only checks in the event check, the launch, the record builder
and the register file fail when ``fifo_pop``, the drop count's two flags or
``read`` change outside the time step of their own clock's rising edge
(``read`` may also change with ``axi_arvalid``). The bench's ``resets`` run
adds a case that asserts and releases ``rx_rst_nN`` (32 trials),
``core_rst_n`` (4) and ``axi_rst_n`` (4, with a read address offered) at
random points at least 20 ps from any edge, with events waiting and records
leaving. On the RTL before the mend, with the checks and the new case
copied in, the ``resets`` run stops at its first error (494 ns, in the
existing ``rx_rst_n`` case), and counted with Verilator's error limit raised
it gives 65 errors in ``resets`` (6 event check, 40 drop flags, 15 launch,
4 register file) and 101 in ``reset_sweep``. The mended RTL passes all
twelve runs (15.2 s together).

The checks judge only the last change before each edge, and they cannot
tell scan mode, where a reset pin changing between edges would trip them
legitimately. The pop is high one cycle per event, so about one
``rx_rst_nN`` trial in five catches the event check itself.

scan_en in shift
----------------

Both levels held ``scan_en`` at 1 by case analysis in shift and the top at 0
in func, so the net from the west pin to every scan flop's enable and to
the partitions' ``scan_en`` pins had no timing check in any mode. The shift
constraints of both levels now leave it free, so it is timed against the
test clock with the 2.0 ns budget of every other port, at every corner.
With the enable free, the crossings check also follows the functional
inputs of the scan flops in shift, where ``scan_mode`` bypasses the reset
synchronizers. The partition's configuration lists those crossings from
``core_rst_n`` and ``rx_rst_n`` for shift with their reason.

The partition laid out again
----------------------------

``make`` from synthesis at 8 threads. The netlist has 24,828 cells and
5,693 flops; the two edge copies are plain flops beside the synchronizers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold in the flow (ps)
     - ``rx_fclk`` capture insertion SS / FF (ps)
     - result
   * - E9
     - the mended RTL, scan_en free in shift
     - +8.2 / +7.9 (``rx_fclk`` hold -0.9)
     - 166.1 / ---
     - the MAC report stops the build: insertion over 150 ps
   * - E10
     - the scan clock mux placed at the ``rx_fclk`` pin, from the tree stage
     - +4.8 / +8.5
     - 141.6 / 84.0
     - sign-off's slack check fails: ``req_conn[0]`` and ``req_conn[1]``
       -3.5 ps at SS
   * - E11
     - E10's filled database, ECO with a 10 ps setup margin
     - +8.9 / +8.8
     - 142.0 / 84.0
     - SIGNOFF PASS

E9: the mux that selects the test clock for the MAC side is placed by
global placement, which sees only its select nets. The edge copies added
two loads to ``scan_mode`` and the mux moved 27 um up into the core, away
from the capture root and the forks beside the pin, so the capture flops'
clock took 65 ps in the pin buffer and the mux at SS (42 ps before) and
their hold missed by 0.9 ps:

.. code-block:: text

   19.2   21.2 ^ rx_clock_input4037/Y (BUFx6f_ASAP7_75t_L)
   46.3   67.5 ^ u_rx_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_L)
   46.3  113.8 ^ capture_clock_root4040/Y (BUFx12_ASAP7_75t_L)
   42.2  156.0 ^ capture_clock_east4042/Y (BUFx12_ASAP7_75t_L)
   10.1  166.1 ^ captured[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The tree stage now places the mux beside the pin (E10).

E10: the flow's ECO and reports read the constraints before the
parasitics, so the output budgets count from the mean clock arrival on the
tree's estimate, which lay 8.3 ps later at SS than on the extraction that
sign-off reads first. The same database, timed both ways:

.. code-block:: text

   constraints first:  req_conn[0] (output)  354.2  349.5   4.8 (MET)
   parasitics first:   req_conn[0] (output)  345.9  349.5  -3.5 (VIOLATED)

The ECO now repairs the partition's setup with a 10 ps margin (E11): 16
cells resized, 2 pins swapped, 76 hold buffers, and the outputs read +3.8 ps
at worst in the parasitics-first order. Reading the constraints after the
parasitics, as the top's ECO does, would remove the cause, but that option
needs the estimate of changed nets, which the partition's ECO has never
run with.

E11's whole sign-off (``signoff run signoff/rel_port.toml -j 4 --record``,
commit d7c28e3, 60 minutes):

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/rel_async_fifo.sv:50: u_record_fifo.wr_rst_n stuck at 1 in '!wr_rst_n', in the logic of u_record_fifo.wr_full
   SIGNOFF PASS rel_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - E6 (before the mend)
     - E11
   * - setup slack, func SS (ps)
     - +0.9
     - +3.8
   * - hold slack, worst (ps)
     - +2.8
     - +2.1 (shift, FF)
   * - timed endpoints
     - 28,485
     - 34,130
   * - power on the workload (mW)
     - 10.79
     - 10.76
   * - IR drop
     - 0.21%
     - 0.20%
   * - lines, branches covered
     - 98.7%, 99.2%
     - 98.8%, 99.2%

The timed endpoints grew with the scan enables, now timed in shift. The
scan shift simulation of E11's final database passes (4 chains, 5,641
flops), as do the project's floorplan checks of its placed and final
databases. The floorplan check's scan domain test compared each chain's
leaf clock nets, which fails on every routed database; it now follows them
through the tree's buffers and inverters to their roots, and it fails on a
copy of E11's database with one flop of chain 0 moved onto the MAC side's
tree (``FAIL scan_domains: scan_in[0]: core_clk rx_clk``).

The crossings check lists the chain's last flop by name, and this layout
ends chain 3 on ``u_record_fifo.rd_binary[3]`` where E6 ended it on
``rd_binary[0]``, so the entry changed with the layout.

The top (run T43)
-----------------

``make`` from synthesis at 8 threads with E10's views, started before E11
existed. E11 changed only cells inside the partition (its ECO), so its LEF
is unchanged and its Liberty views move by the few picoseconds of its
repair; the top's later stages read E11's views. A ``make`` from the
committed files builds the top from E11's views throughout, which is not
the same run.

.. list-table::
   :header-rows: 1

   * - stage
     - T43
     - T41 (before the mend)
   * - synthesized cells, flops
     - 57,493, 8,834
     - ---
   * - placed cells with taps
     - 72,071
     - ---
   * - global route, after three repair rounds (ps, SS)
     - -28.7, TNS -281, no overflow
     - -25.0, TNS -305, no overflow
   * - detailed route
     - 0 violations
     - 0 violations
   * - leaf balance before the ECO (register leaves, SS)
     - 298 leaves from 416.4 to 470.3 ps, target 436.0 ps
     - ---
   * - clock step before the ECO
     - 3 leaf drivers sized up, 1 leaf split
     - 5 leaves, 2 split

The ECO's first pass started at -51.2 ps on the route's extraction (153
endpoints, bank 1's ``s2_distance``), repaired to -44.5 ps on its placement
estimates and routed its changes with no violations. The second pass
started at -44.7 ps on the first pass's extraction (73 endpoints, TNS
-553 ps, the same bank 1 paths) and repaired to -41.5 ps on its estimates;
its route was stopped before it finished, and T43's build folder was lost
with the machine that held it, so T43 has no final figures; T44 below
takes its place. T41 ended at -33.3 ps, so T43 is not better on the
paths that kept T41 open, as expected of a layout that changes nothing
there.

The top's scan shift simulation passes on T43's placed database with E10's
placed chains: 20 chains, 31,392 flops (the 32 pipeline flops among them),
in 1,315 s. The four-state simulation of the mended RTL passes (36 control
outputs known after reset), and its bad-input cases each fail as they
should.

Both levels built again (E11 and T44)
-------------------------------------

The machine that held E11 and T43 was replaced, and both levels were built
again by ``make`` from commit fdf4b1c at 8 threads, the partition first.

The partition repeats E11 exactly: the flow's final slack (+8.9 ps setup,
+8.8 ps hold), its MAC report and its whole sign-off (SIGNOFF PASS, 27
passed, setup +3.8 ps, hold +2.1 ps, power 10.755 mW, 34,130 timed
endpoints) give E11's figures, and the sign-off's record left
``runs/signoff.csv`` unchanged. The scan shift simulation of its final
database and the floorplan checks of its placed and final databases pass
again.

T44 is the top from synthesis on E11's views throughout:

.. list-table::
   :header-rows: 1

   * - stage
     - T44
     - T43 (E10's views up to the route)
   * - synthesized cells, flops
     - 57,493, 8,834
     - 57,493, 8,834
   * - placed cells with taps, utilization (floorplan check)
     - 72,106, 52.8%
     - 72,071, 52.8%
   * - placement after its repair (ps, SS, ideal clocks)
     - -25.5
     - -28.0
   * - clock tree stage after its repair (ps, SS)
     - -1.4
     - -3.1
   * - global route, after three repair rounds (ps, SS)
     - -33.8, TNS -227, no overflow, hold +10.0
     - -28.7, TNS -281, no overflow, hold +9.1
   * - detailed route
     - 0 violations
     - 0 violations
   * - leaf balance before the ECO (register leaves, SS)
     - 297 leaves from 405.2 to 454.8 ps, target 430.5 ps; 45 padded, 35
       lost padding, 44 late without padding to take out
     - 298 leaves from 416.4 to 470.3 ps, target 436.0 ps
   * - clock step before the ECO
     - 3 leaf drivers sized up, 1 leaf split
     - 3 leaf drivers sized up, 1 leaf split
   * - ECO first pass: start after electrical repair, its repair's own
       reading (ps, SS)
     - -54.5 on 243 endpoints, -58.7 on 92 (1,337 cells changed, routed
       with 0 violations)
     - -51.2 on 153 endpoints, -44.5
   * - ECO second pass, on the first pass's extraction
     - -53.1 on 73 endpoints, -24.8 on 11 (125 cells changed, routed with
       0 violations)
     - -44.7 on 73 endpoints, -41.5; not finished
   * - final, SS alone
     - -60.0 ps, TNS -1,313 ps; hold +17.6 ps
     - ---
   * - final, FF alone
     - setup +158.9 ps, hold +8.9 ps
     - ---
   * - cells, standard-cell area, SLVT share
     - 75,958, 9,184.9 um2, 10.3%
     - ---

The worst path at SS on the final extraction runs inside bank 1, from
``s2_distance[17]`` to ``s3_base[17]`` (-60.0 ps), with one ``OA211x2``
stage of 229.0 ps in it; the next two misses are -55.8 and -52.6 ps.
The second pass's repair read -24.8 ps on its own estimates and the
extraction after its route -60.0 ps, so the paths that it changed were
timed there on wires that the route did not follow. T41 ended at
-33.3 ps with the same ECO, so T44 is 26.7 ps worse than the last signed
layout on bank 1's paths, which the reset mend does not touch.

Flat timing of T44 with E11 (``make flat-timing``, one mode and corner a
session) reads func setup -60.0 ps at SS on 126 endpoints (TNS
-2,067 ps) and +31.4 ps at FF; func hold +2.6 ps at SS and -0.2 ps at FF on
one endpoint (T41: +7.3 ps at FF); shift setup +325.9 ps at SS and
+393.6 ps at FF; shift hold -9.4 ps at SS on 6 endpoints and -8.5 ps at FF
on 5 (T41: -9.5 and -6.2 ps). A probe of the same sessions names them: at
FF the top's ``cfg_rto_min[31]`` to partition 3's
``u_path_table.min_timeout[7]`` (-0.2 ps in both modes), and in shift
``rx_rst_nN``'s removal checks at the ``u_rx_reset_core`` and
``u_mac_reset`` flops against the test clock, ports 2 and 1 at SS (-9.4 to
-3.4 ps) and port 3 at FF (-8.5 to -7.9 ps). ``core_clk`` insertion is
514.3 ps at SS and 320.3 ps at FF, its skew 142.2 ps at SS (T41
131.1 ps) and 83.2 ps at FF; ``rx_fclk`` insertion at most 143.3 ps, lane
skew at most 11.7 ps and the ``tx_record`` window 13.8 ps to spare at SS,
all within their limits.

``scan_en`` in shift at the top: a probe of T44's final database with the
top's shift constraints and its own extraction, one corner a session,
reads the enable's worst setup slack as 1,773.2 ps at SS and 2,068.2 ps at
FF (partition 3's ``scan_en`` pin against its MAC side's test clock) and
its worst hold slack as 101.3 ps at FF and 140.5 ps at SS (partition 0's
pin against the core side's test clock). The enable meets its shift
timing at both corners; the sign-off run times it at TT as well.

``make handoff`` writes both levels' views from T44 and E11 and checks
them: 27 of 27 arcs agree with the paths behind them within 3 ps (largest
difference 0.56 ps, ``te_retx_valid``), and the top's GDS holds the
partition four times as its own GDS.

The top's scan shift simulation passes on T44's final database with E11's
final chains: 20 chains, 31,392 flops, in 1,217 s; the project's floorplan
checks pass on its placed and final databases.

T44's whole sign-off (``signoff run signoff/rel_top.toml -j 10 --record``,
101 minutes beside the hand-off views and the flat timing) ends SIGNOFF
OPEN rel_top: 27 passed, open slack and electrical, both on the pending
list:

.. list-table::
   :header-rows: 1

   * - figure
     - T44
     - T41 (before the mend)
   * - setup, func SS (ps); endpoints missing, total
     - -60.0; 66 of 20,847, -1,313
     - -33.3; 77 of 20,847, -992
   * - setup, func TT and FF (ps)
     - +17.1, +24.4
     - ---
   * - hold, func (ps, worst corner)
     - +8.9 (FF)
     - ---
   * - output hold in shift, SS, TT, FF (ps); outputs missing
     - -153.5, -135.6, -124.2; 152 of 245
     - -173.0, -149.1, -135.9; 152 of 245
   * - setup in shift, worst corner (ps)
     - +383.5 (SS)
     - ---
   * - pins over the slew limit, SS, TT, FF
     - 7, 4, 2 (worst 0.335 ns, ``_083887_/B`` on the worst setup path)
     - 4, 2, 2 (worst 0.336 ns)
   * - timed endpoints
     - 50,988
     - 42,188
   * - power on the workload (TT)
     - 169.6 mW
     - 170.1 mW
   * - IR drop, VDD and VSS
     - 1.07%, 1.11%
     - 1.07%, 1.12%
   * - ``core_clk`` mean arrival at the 134 port registers, SS
     - 404.9 ps, all within 21.2 ps
     - ---

DRC, LVS, routing, the grid, crossings, the clock, SDC and levels checks
pass; the levels check reads the partition's sign-off (E11, SIGNOFF PASS).
The timed endpoints grew with ``scan_en``, now timed in shift.
``runs/signoff.csv`` holds the run's figures.

A placement trial (not taken)
-----------------------------

On T44's floorplan, placement was run once more with each bank's s2
registers (390 a bank, ``s2_*``) in an inclusive region within 40 um of
its context RAM's centre in x and on its own side of the midpoint between
the two banks of a gap (``runs/top_trial_bank_regions.patch`` on
commit fdf4b1c, 4 threads). Global placement placed each region apart from
the rest, the repair after it started at -370.3 ps against T44's
-138.1 ps and ended at -228.3 ps against -25.5 ps, and legalization
failed on 2,551 cells. The trial went no further, and the flow has no
such regions.

Not run
-------

* Gate-level simulation of the new bench case on the top's netlist; the
  partition's gate-level runs (24 of 24) include it.
