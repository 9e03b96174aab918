Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a case
that failed on the plan as first written, with the fix that the specification
now carries and the test or run that covers it. Every bench run named below
passes. The Murphi models (``model/murphi``) pass under ``make model``, and
the nine rules that they needed are in the specification, the RTL and the
reference model. Rows S1 to S6 come from a second reading of the plan.
Rows C1 to C6 are not findings. They list the reset cases that the
Nagano-REL interface, section Resets, and the clock crossings of the
Nagano-REL specification call for, each with the bench case that runs it
alone (``+test=NAME``) and the sign-off run that contains it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The write-slot bypass forwarded only the window and expected PSN. An
       arm that writes a new wheel slot is followed by an ACK event that read
       the old context, which then writes the old word back and orphans the
       record.
     - serious
     - M1 takes the whole state (window and context word) of the work in the
       write slot, and ACK events never write the context. Wheel work is
       interlocked by entry.
     - pipeline model; bench runs ``bypass`` and ``wheel``
   * - R2
     - No stage checked the PSN against the window, so a late copy of PSN 990
       with expected PSN 1,000 set the bit of PSN 1,118.
     - serious
     - M1 computes ``dist(p, E)`` for both candidates; only a distance below
       128 sets a bit; a PSN behind the window is a duplicate and is
       acknowledged; one beyond it is dropped and counted.
     - bench run ``window``
   * - R3
     - The SRAM band could not hold a bank's four RAMs (193 um per bank
       against a 132 um pitch).
     - serious
     - Only the bitmap and context RAMs sit in the north band; the two wheel
       RAMs lie in the bank-logic band beside the wheel engine.
     - floorplan trial (``runs/floorplan_trial.rst``)
   * - R4
     - The first-free-slot search wrapped past ``now``, so records placed in a
       crowded wheel expired early.
     - serious
     - The search runs only from ``now + T`` to ``now - 1``; a full range
       holds the arm in the arm queue.
     - bench run ``burst``
   * - R5
     - Each cancel took a two-cycle frame, so a bank gave at most 0.5 cancels
       per cycle against the required 1.
     - serious
     - ACK events are single-access work on the context and take any free
       cycle.
     - bench run ``workload`` (``FIGURE bank_cancel_rate``)
   * - R6
     - With ``rx_fclk0`` stopped, a core reset cleared only the core half of
       the event FIFO, which then replayed stale entries.
     - serious
     - Each FIFO half stays closed until the other half has been cleared in
       its own clock.
     - bench run ``core_reset`` (``rx_fclk0`` stopped across a core reset)
   * - R7
     - An expiry read its record, waited for a frame, and then retransmitted
       packets that an ACK had cleared meanwhile.
     - serious
     - The expiry reads its record again in M1 of its own frame.
     - pipeline model; bench run ``wheel``
   * - R8
     - A record covers 32 PSNs from its base, so a PSN sent beyond the span
       had no timer.
     - serious
     - The transport keeps at most 32 PSNs outstanding; an arm beyond the span
       re-bases the record to its lowest live PSN and is refused only if it
       still does not fit.
     - bench run ``wheel``; message model
   * - R9
     - A core reset cleared the occupancy register but not the RAMs, so stale
       wheel slots survived.
     - moderate
     - The banks clear all four RAMs after reset (256 cycles) with every port
       closed.
     - bench runs ``core_reset`` and ``reset_sweep``; gate simulation not yet run
   * - R10
     - A bank that let an arm take a read slot after its input register
       delayed one request into another's cycle, so two returns met at one
       port.
     - moderate
     - Every wait happens before the bank input register, and every bank has
       the same latency after it.
     - bench run ``wheel``; return-collision assertion in the return crossbar
   * - R11
     - FIFO exits not aligned to the frame wrote in cycle 9, leaving no spare
       for a crossbar stage.
     - moderate
     - A port pops a packet event only in a cycle that lands its request on a
       read slot, so the write came in cycle 8; with the crossbar stage of run
       T31 it comes in cycle 9, the requirement's bound.
     - bench run ``workload``, from the ports only: events that wait for nothing have one latency in
       every bank, and waiting events of one connection leave every two cycles
   * - R12
     - Every event reported every open gap, so a reordered packet drew many
       NACKs.
     - moderate
     - A missing PSN is reported once, by the event exactly ``REORDER`` above
       it.
     - bench run ``nack``
   * - R13
     - The crossbars need about 800 wires across the middle of the strip.
     - moderate
     - They run on M6 over the partitions and the SRAM band, with the top's
       M6 straps spaced for them.
     - floorplan trial, global route overflow
   * - R14
     - A 330 ps trunk and 230 ps in a partition left 7 ps of the 595 ps
       insertion cap after derating.
     - minor
     - The budgets are 315 ps in the top and 220 ps in a partition, counted
       with the derate.
     - hierarchy insertion script (after the clock tree)
   * - R15
     - A partition die sized at 58% gave a core at 62% once inset, and the
       top came to 48%.
     - minor
     - Partitions are sized by their core; the outline is derived again from
       the first synthesis.
     - floorplan check in CI
   * - S1
     - A connection with 16 packets in flight and base 0 sends PSN 32; the
       arm was refused and the packet left untimed.
     - serious
     - The arm re-bases the record to its lowest live PSN and sets its bit
       there; it is refused only if it still does not fit.
     - bench run ``wheel``; message model
   * - S2
     - With all 256 slots of a bank occupied and every packet lost, each
       expiry needed a free slot that only another expiry could free.
     - serious
     - An expiry is served after ``now`` has passed its slot, and its own
       slot counts as free in its search.
     - bench run ``burst``; pipeline model with a full wheel; bench run ``races`` for an arm in a full
       wheel
   * - S3
     - An arm granted one cycle after an expiry of the same connection set
       its bit in the slot that the expiry was leaving.
     - serious
     - All wheel work, arms included, is interlocked by entry until the
       earlier work has written.
     - pipeline model
   * - S4
     - A reused connection number kept the old expected PSN, so a new peer's
       packets were taken as duplicates or dropped.
     - serious
     - A connection open (send kind 1) sets the expected PSN, clears the
       window and ends any live record.
     - bench run ``wheel``
   * - S5
     - The floorplan turned every SRAM by 90 degrees, which a FinFET process
       does not allow for a real memory: its gate direction is fixed, so only
       R0, R180, MX and MY are legal. Upright, the 84 um bitmap RAM does not
       fit the planned 93 um strip above a partition.
     - serious
     - Every SRAM stands upright at R0 or MY. Each bitmap RAM stands in a
       column east of its partition with its pins facing the partition across
       a 6.816 um pin channel. The context RAM stands at the west end of its
       bank band and the two wheel RAMs back to back in its middle, so all
       pins face the bank logic. The strip is 657.72 x 106.38 um (6.2:1) at
       46.8% top utilization, with no plain channel between partitions. Its
       global-route trial still overflows over the context and wheel RAMs
       in the middle of the strip (18,028), which stays open.
     - floorplan check in CI (``sram_orientation``, ``sram_pin_side``) and
       run T16 (record *Top floorplan and placement*)
   * - S6
     - Packets sent after the first inherited its deadline and were
       retransmitted without any loss.
     - moderate
     - An expiry retransmits only a live base PSN; otherwise it re-bases the
       record to its lowest live PSN and restarts it with no retry counted.
     - bench run ``wheel``
   * - C1
     - ``core_rst_n`` alone in mid-traffic (events on every port, arms, path
       samples), with a send event and a register read in the first cycle
       after the release, and a packet event of one connection waiting on
       every port when the RAM clear ends
     - ---
     - ---
     - bench case ``reset_core_alone`` (run ``core_reset``)
   * - C2
     - ``axi_rst_n`` alone in mid-traffic with a read response waiting, and a
       read and a write presented in the first ``axi_aclk`` cycle after the
       release
     - ---
     - ---
     - bench case ``reset_axi_alone`` (run ``resets``)
   * - C3
     - ``rx_rst_nN`` alone in mid-traffic on each port in turn, released so
       that an event arrives in the first ``rx_fclkN`` cycle after it
     - ---
     - ---
     - bench case ``reset_rx_alone`` (run ``resets``)
   * - C4
     - every reset at its minimum length: all together at start-up, then
       ``rx_rst_n0`` to ``rx_rst_n3``, ``axi_rst_n`` and ``core_rst_n`` each
       alone, then all together again
     - ---
     - ---
     - bench case ``reset_minimum`` (run ``reset_sweep``)
   * - C5
     - start-up from a random state of every register and memory, every
       reset at its minimum length
     - ---
     - ---
     - bench case ``reset_random`` with ``+verilator+rand+reset+2`` (run
       ``reset_sweep``)
   * - C6
     - a reset in each cycle of a transfer between clocks: ``rx_rst_nN``
       swept over an event's way through the event FIFO and its record's way
       back through the record FIFO (port 0 in steps of 0.7 ns, the other
       ports in 1.5 ns), ``core_rst_n`` over the same in steps of 0.8 ns,
       all resets together in 2.9 ns, and ``axi_rst_n`` over a register write
       and over a read from its address to its data's transfer, in steps of
       one core cycle
     - ---
     - ---
     - bench case ``reset_crossing`` (run ``reset_sweep``)

Top floorplan at RTL freeze
---------------------------

The top's floorplan and pin plan in the specification (Floorplan) were read
against the requirements and then measured on the placed database of run T29
(``3_place.odb``), read only, with a global route on M2 to M7 at no layer
adjustment. The cuts along the strip hold. The route uses at most 30.4% of
the free horizontal tracks at every cut of the cut table (partition 2, east
edge), close to the table's own figures, and the busiest M6 column (x = 235.4
um, the west edge of bitmap RAM 1) takes 733 of 1,784 tracks. Every channel
has its own M5 supply pair, the port band has its own M5 and M6 straps, and
the hold bands are 6% to 8% occupied, mostly by tap cells. The static drop at
the SRAM columns was worked by hand at about 1% of 0.7 V for the wheel RAMs
(2.1 mA through 18 M5 to M6 vias on three M6 straps, at most 11 um of M6 to
an M7 pin) and less for the bitmap and context RAMs. A PDNSim run with the
required RAM powers gave no usable figure, because it put the RAM
currents on nodes that it reported at an impossible -17 V whatever the
sources, so the drop stays
unmeasured until the sign-off ``ir`` check runs on a routed database. The
clock tree database of T29 did not yet exist, so nothing here was measured
after the tree.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The pin-access table sets the pins facing each channel beside its
       vertical tracks, but no channel is held to the 70% limit of the cuts.
       Counted that way, the outer channel carries 349 nets on 448 tracks
       (78%), and its M5 supply pair and, in outer channel b, an M7 pair take
       about 28 more tracks, which gives 83%. In the route of T29 the outer
       channels stay at or below 43% (185 nets at y = 80 um), but the pin
       channels beside partitions 1 and 2 carry 393 and 381 nets across
       y = 59 um. That is 84% and 88% of the vertical tracks over them, and
       M5 is full (152 nets in the 13 gcell columns of the channel beside
       partition 1). The logic of banks 1 and 2 stands over partitions 1 and
       2, so the wheel and context RAM buses of those banks cross the bitmap
       RAM on M6 low in the column and climb the pin channel beside the
       partition (for example ``waddr_in`` of both wheel RAMs of bank 1 to a
       buffer at x = 256 um, y = 73 um). The gap as a whole has room, since
       815 nets at most cross y = 59 um over about 2,500 channel tracks.
     - moderate
     - ``make cut-table`` gets horizontal cuts at 35.76, 59.40 and 80.88 um
       through every channel and RAM column, counting M3, M5 and M7 less the
       supply straps, with the same 70% limit. The two inner pin channels of
       each gap are widened by 2.592 um (six steps of the partition grid) to
       9.596 um, so that 393 nets take 65% of their 608 tracks. The die grows
       to 778.356 um, and the core can then lose one 2.16 um step of height
       (118.8 um, 51.9%) with 33.72 um still free above the bitmap RAMs. An
       M6 routing blockage over the bitmap RAMs below 59.4 um is no fix on
       its own. In the same route it brought the pin channels to 54% at most
       but sent the buses up the outer channels, where the outer channel of
       bank 2 reached 72% at y = 80 um, and it added 3.8% of wire.
     - Case measured on global routes of T29's placed database, with and
       without the blockage. The widening is in run T30's floorplan, which
       has 9.596 um pin channels, 7.004 um outer channels and a 10.08 um
       wheel channel, a core 118.8 um high at 51.9% (52.5% placed) and
       33.72 um free above the bitmap RAMs. The channel cuts are not yet in
       ``make cut-table``, and the routed channel figures are still open.
   * - F2
     - The ``core_clk`` pin should stand above the trunk's root at
       x = 383.994 um, but its position is left to the pin placer, which put
       it at the east end of its span (x = 459.36 um on M5). The 103 um of
       wire ahead of the root cost 33 to 44 ps of insertion at 0.32 to
       0.43 ps/um out of the top's 406 ps, for nothing.
     - minor
     - The floorplan places ``core_clk`` itself on the north edge at the
       root's x on an M5 track, and fixes it before the pin placer runs on
       the other pins.
     - Case measured on T29's placed database (pin at x = 459.36 um). Run
       T30's floorplan holds the pin within 1 um of the middle of the strip,
       and it stands on M5 at x = 390.156 um, 0.978 um east of the root. The
       routed figures are still open.

Top clock structure at RTL freeze
---------------------------------

The top's clock structure was reviewed against the requirements and the
specification's Clocks and Floorplan sections. The cases cover the
``core_clk`` trunk and its budgets, the partitions' feeds and padding, the
register file behind its gate, the RAMs' clock buffers, scan shift on the
same tree and the clock pin. Each case was then measured on the databases of
run T29 where a measurement could settle it.

Latencies were taken with OpenSTA in OpenROAD on the first tree-stage
database of T29 (trunk, leaf trees, partition feeds and RAM buffers in
place), at SS (0.63 V, 100 C) without derates, with ``core_clk`` at 0.909 ns
and a 30 ps input transition, and with placement parasitics. Two wire models
bound them. The lower bound puts every clock wire at the platform's M6
figures (11.9 ohm/um, 0.176 fF/um) and the upper bound at its clock-wire
figures (51.4 ohm/um, 0.145 fF/um). Figures without a note use the lower
bound. The partitions had no timing model in that setup, so their internal
latency is the specification's. RAM figures rest on abstract single-corner
models and are estimates. Single stages were measured in OpenSTA on short
chains of ``BUFx16f`` stages with the platform's layer figures. Nothing was
routed, and no signed-off skew, insertion or shift timing was available.
T29's final tree-stage database gives the same figures within 5 ps. Its
latest register sees 424.9 ps, or 571.0 ps at the upper bound (599.6 ps with
the late derate). The 25% duty of ``axi_clk`` was worked through the gate's
enable timing and the registers' pulse widths and gave no failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The skew budget does not close. It splits the 100 ps into 17 ps for the
       partition, 38.7 ps of derate on the top's 406 ps and 44 ps for the top,
       and leaves out three terms. The RAM clock pins belong to the skew
       population and are clocked about 35 ps ahead of their banks by design.
       The derate also acts on the partition's own tree, which no other
       branch shares, and at the 595 ps cap it takes 595 x (1 - 0.95/1.05) =
       56.7 ps. Padding stops within 12 ps of its target in steps of 18 to
       26 ps, so two padded points can differ by 24 ps. The sum is 17 + 56.7
       + 35 + 24 = 132.7 ps before any leaf tree's own spread.
     - serious
     - The budget is recomputed with the derate on the whole path at the
       measured insertion (about 43 ps at 450 ps) and with the padding error.
       The RAMs' lead is dropped (K5), and the leaf trees get a skew target
       from what remains. If the budget still does not close, the top's part
       of the insertion must come down, because the derate term scales with
       it.
     - Run T29, first tree-stage database. The top's registers see 375.9 to
       423.4 ps, the RAM clock pins 337.2 to 373.4 ps and the partition pins
       245.4 to 250.5 ps. With the partitions' 138.3 to 178.8 ps the pins span
       337.2 to 429.3 ps, 92 ps before any derate (137 ps at the upper
       bound). One leaf tree alone spans 47.5 ps. Run T35, flat timing:
       skew 122.6 ps at SS and 74.2 ps at FF with insertion 505.7 ps. On
       bank 1's worst setup path, after the route's clock balance, the two
       leaves' late arrivals lie 8.2 ps apart, and the early-late spread on
       the about 200 ps of clock path that they do not share takes 31.3 ps
       (``runs/top_closure_t35.rst``). Run T37, flat timing: skew 119.4 ps
       at SS and 66.9 ps at FF with insertion 517.1 ps. A probe of T35 found
       the global route's estimate of the trunk 60 to 85 ps slower than its
       extraction (the trunk nets at 1.6 to 1.8 times their extracted
       capacitance), so the route's clock balance works against a trunk
       that the layout does not have (``runs/top_closure_t37.rst``).
       Signed-off skew open.
   * - K2
     - Padding can only delay a partition pin, and the feeds from the branch
       nodes already arrive after their target. The top's registers average
       394.8 ps, so the target is 394.8 - 158.5 = 236.3 ps, and the partition
       pins see 245.4 to 250.5 ps, 9 to 14 ps late before any padding. At the
       upper bound partition 0 is 1.8 ps early and the others 1.8 to 11.7 ps
       late. Against run C7's midpoint (180.5 ps) all four are 31 to 36 ps
       late. No step moves a late partition earlier or the taps later to
       meet it.
     - moderate
     - Partitions 1 and 2 are fed from the repeaters, whose outputs lead the
       branch nodes' by 50 ps and stand 77 and 59 um from the pins. Every feed
       is then padded to its target. Where a partition still arrives late,
       the taps are padded to the partitions instead, which costs insertion
       equal to the lateness.
     - Case measured on run T29's first tree-stage database (arrivals
       above). The feeds are in run T30's tree, where partitions 1 and 2
       hang on the repeaters with 4 and 5 padding buffers and the partition
       pins see 254.4 to 276.3 ps against a target of 260.4 ps. Partitions 0
       and 3, on the branch nodes without padding, stay 8.2 and 15.9 ps late,
       and no tap is padded to them. The routed figures are still open.
   * - K3
     - The specification uses two partition latencies. The budget takes 172
       to 189 ps from run C7 (17 ps of spread and 189 ps of the cap), while
       the padding aims at the midpoint of E3's 138.3 to 178.8 ps. If E3 is
       current, its 40.5 ps of spread leaves 100 - 40.5 - 38.7 = 20.8 ps for
       the top in the specification's own arithmetic. If C7 is current,
       padding to E3's midpoint puts the partitions' registers 22 ps after
       the top's on average.
     - moderate
     - One partition latency, taken from the partition's current database,
       serves both the budget and the padding target. The padding step reads
       it from that database instead of a typed constant.
     - Open. The partition's own tree-stage latency report in the T29 build
       gives a third figure, 92.1 to 199.7 ps rising.
   * - K4
     - The trunk's stage figures are those of one 95.7 um arm, but the root
       drives two arms and each branch node two twig arms and two feeds.
       Measured stages take 57.1 ps (root), 46.3 ps (repeater), 53.1 ps
       (branch node) and 41.3 to 43.4 ps (twig node), so a tap's input comes
       197 to 200 ps after the root's, against 144 ps from 0.43 ps/um over
       335.05 um. An arm on M4 (20.3 ohm/um) takes 51.2 ps against 40.9 ps on
       M6, and the trunk's rule allows M4, which is free along the whole
       spine. One half of the trunk on M4 would be about 33 ps later than the
       other over its four stages. At the upper bound the latest register
       sees 568.3 ps, which is 596.7 ps with the late derate and above the
       595 ps cap.
     - moderate
     - The trunk and the feeds are routed on M6 and M7 only, by a layer range
       for those nets. The cost of a long path is recomputed with the
       measured stage figures. Each trunk net's routed length and layers are
       checked after global routing.
     - Stage figures measured on run T29's first tree-stage database and on
       the short chains. Routed trunk open.
   * - K5
     - A RAM's lead over its bank is not set by its position in the tree.
       The bitmap and context RAMs lead their banks' registers by 44.1 to
       58.0 ps and the wheel RAMs by 15.3 to 39.1 ps. At the upper bound the
       wheel RAMs of banks 2 and 3 lag their banks by up to 29.8 ps. Each
       wheel RAM hangs both clock pins (``wclk`` and ``rclk``, 25 fF each, at
       y = 33.84 um) on one ``BUFx12``, which takes 48.5 ps on 52 fF. A lag
       leaves the RAMs' 50 ps input hold to hold buffers, and a 58 ps lead
       takes 23 ps more from the RAM inputs' setup than planned.
     - moderate
     - Each RAM's buffer is padded to a fixed lead over its bank's mean
       arrival (35 ps within 12 ps), with one buffer per clock pin on the
       wheel RAMs. Otherwise the lead is dropped and the RAM inputs get hold
       buffers in the hold bands (K1).
     - Run T29, first tree-stage database (leads above). RAM timing is an
       estimate on abstract models. Signed-off RAM hold open.
   * - K6
     - The gate's clock pin stands a whole leaf tree ahead of the divider
       register that drives its enable. The gate hangs on the west twig node
       and its clock pin sees 222.9 to 229.9 ps, while the divider sees 390.6
       to 405.1 ps. An STA skew report over timing checks gives 154.3 ps of
       hold skew and 175.9 ps of setup skew on that pair (155.2 and 192.4 ps
       at the upper bound), the worst in the top. The check itself has ample
       slack, but a skew figure read from checks fails the 100 ps limit on
       this pair alone.
     - moderate
     - The specification states that the gate's clock pin lies outside the
       skew population, and why. Otherwise the divider is clocked from the
       gate's own clock node, so that the enable check stays local, and it
       moves to the end of its scan chain to avoid a 160 ps hold in shift.
     - Run T29, first tree-stage database (skew report). Open.
   * - K7
     - The shift clocks ``scan_rx_fclk0`` to ``scan_rx_fclk3`` are generated
       from ``scan_clk`` on the partitions' ``rx_fclk`` pins, but at the top
       those pins connect only to the ``rx_fclkN`` ports. The mux that
       selects ``core_clk`` therefore lies inside each partition, and no top
       path joins ``core_clk`` to these pins. A generated clock without a
       path from its master does not take the latency of the tree that
       clocks those registers in shift.
     - moderate
     - The shift clocks of the ``rx_fclk`` domains are defined at the muxes'
       outputs in the partitions' shift constraints, where ``core_clk``
       reaches them, and not at the top. The specification states where the
       muxes stand.
     - Run T29, placed database (each ``rx_fclkN`` net holds one port and one
       partition pin). The top's shift constraints generate these clocks at
       the pins without the top's latency, which measures 245.4 to 250.5 ps
       to the partition pins. Run T35's shift constraints gave each of these
       clocks, once the tree was built, the test clock's arrival at its
       partition's ``core_clk`` pin as source latency (the partition's own
       path from ``core_clk`` to its mux output, 50.6 ps at SS against
       42.7 ps from ``rx_fclk``, left out). The record outputs' hold in shift
       then passed at every corner in T35's sign-off, but its SDC check
       rejects a source latency that replaces a generated clock's measured
       one, so the constraint was withdrawn. A path for the tree to these
       pins (a test clock mux at the top) or a shift-mode view of the
       partition is still needed. Open.
   * - K8
     - Nothing fixes the clock pin, and the pin placer put ``core_clk`` at
       x = 459.36 um, 75.4 um east of the root, so the wire ahead of the root
       and its delay change from run to run. With the constraints'
       ``BUFx4f`` driving cell the root's input sees the clock 49.5 ps after
       the pin with a 116.8 ps transition, and its output 95.8 ps after. With
       the pin moved above the root the same figures are 13.0 ps, 29.5 ps and
       46.1 ps. The position costs every sink 50 ps of insertion. Against the
       30 ps input transition of the other rows it adds 27 ps, which puts
       K4's upper bound at 595.4 ps before any derate. The wire's 75.4 um
       along the north edge run beside the transport-engine pins.
     - moderate
     - The floorplan places ``core_clk`` by script at x = 383.994 um on M5,
       with one free slot on either side.
     - Case measured on run T29's placed database (pin position) and first
       tree-stage database (root arrivals, with the pin moved in memory for
       the second figure). Run T30's floorplan holds the pin within 1 um of
       the middle of the strip, and it stands on M5 at x = 390.156 um. The
       root's arrivals in T30 and the routed figures are still open.
   * - K9
     - The eight taps split the strip evenly, but the top's registers lie
       between x = 75.7 and 666.7 um. The taps carry 33, 812, 1,670, 1,777,
       1,692, 1,117, 967 and 0 registers, west to east. The east tap's
       ``BUFx16f`` drives nothing. The west tap needs four ``BUFx2`` (85.3 ps)
       to reach the heavy taps, all of it on a path that no other tap shares.
     - minor
     - The east tap and its arm are dropped. The outer taps are placed by the
       registers' extent rather than the strip's, or the west tap's
       registers move onto their neighbour.
     - Case measured on run T29's placed and first tree-stage databases.
       Run T30's tree removes a tap that is left without registers, but
       there every tap kept some (19, 779, 1,702, 1,762, 1,728, 1,145, 931
       and 2, west to east), so all eight stand and the west and east taps
       take 4 and 5 padding buffers. The outer taps are still placed by the
       strip's extent, and the routed figures are still open.
   * - K10
     - In shift every chain link is a hold path, and a link between registers
       that share only the root carries the whole derate difference. The
       placed chains have 149 links between registers under different taps,
       28 of them between the two halves of the trunk. At the measured
       395 ps the derate takes about 37 ps on such a link, and the tap means
       differ by up to 17 ps.
     - minor
     - Each chain is stitched within one half of the trunk, and within one
       tap where its length allows. Otherwise the 28 links take hold
       buffers.
     - Run T29, placed chains. Shift hold open.
