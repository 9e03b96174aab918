# The top's ECO frees the shift-mode hold buffers for its hold repair, which may buffer ahead of them (see
# flow/scripts/eco.tcl).
set free_shift_cells 1

# The electrical repair may buffer and resize the shift pass's cells too: held, a hold buffer of the shift pass as a
# load stopped it on T28 (RSZ-3006), since the net that it had to buffer could not be split ahead of that load.
set free_shift_cells_electrical 1

# The saved guides hold the first route's 470 overflows (run G2), which an incremental route cannot clear: with
# the tool's default it kept maze-routing the changed nets for over 35 minutes. Ten rounds, and the overflow left
# to detailed routing, as in the first route.
set eco_route_args {-allow_congestion -congestion_iterations 10}

# Cells keep their places, VT swaps stay in place, and only the nets that the repair changed are routed again, around
# the old wiring (eco_keep_wiring). In run T34 that route stopped on DRT-1231 in its first and third passes, on pins
# that old M2 wires reach exactly on a global-route cell boundary, 9 nm past the pin's preferred access point, so that
# a worker whose box begins at that boundary takes in the pin without an access point. Those nets are now found from
# the first route and routed again with the changed ones (eco_edge_pins, flow/scripts/eco_edge_pins.py): 38 pins on
# T34's first route, both stopped pins among them. The route runs its passes in one call (no checkpoint): in T34 a
# second call after two kept passes ran 63 passes at 8,693 violations without repairing any.
set eco_route_all 0
set eco_full_route 0
set eco_keep_wiring 1
set eco_edge_pins 1
set eco_route_checkpoint 0

# The repair times the nets that it changes on placement estimates (eco_estimate_changed): with none, it read T34's
# worst path at +0.1 ps after its changes, with 693 drivers left without parasitics, and the route gave -39.0 ps.
set eco_estimate_changed 1
# The placement estimate takes the platform's wire values (32.3 ohm and 0.173 fF a micron), and on T37's final
# database it gave nets of 10 fF and more (4,364 of them) 1.46 times less capacitance and 0.96 times the resistance
# that extraction found (scripts/estimate_fit.py on flow/scripts/estimate_spef.tcl's SPEF): the route's detours and
# its neighbours. Timed on the platform's values, the second pass's repair read the worst path (a cfg_reorder copy's
# buffer to partition 3, resized up) at +8.0 ps with its net at 39.6 fF and 110.6 ps of wire, and extraction gave
# 61.1 fF, 177.1 ps and -55.4 ps. The repair therefore estimates the nets that it changes with the fitted values.
set eco_wire_cap [expr {0.173323 * 1.457}]
set_wire_rc -signal -resistance [expr {0.0323151 * 0.961}] -capacitance $eco_wire_cap
set eco_full_route_args {-allow_congestion -congestion_iterations 20}

# The divided clock's hold is repaired one corner a session before this step (flow/scripts/eco_hold.tcl), since
# with both corners loaded its latency mixes them (the fast corner read axi_clk's hold 197 ps worse than it is at
# the tree stage of run T28). Here, where both corners are loaded, its hold is left out so that the hold repair
# does not buffer against that error; sign-off times these paths one corner at a time.
set_false_path -hold -from [get_clocks {axi_clk axi_aclk}]
set_false_path -hold -to [get_clocks {axi_clk axi_aclk}]

# Slews are repaired with a margin of 10% (the flow's 5% elsewhere): after run T40's second pass, which repaired on
# the first pass's extraction with 5%, the final extraction had 30 pins over 0.32 ns at SS, 28 of them by 0.1 to
# 5.2% and two by 7.8% and 16.6% (repeaters that the repair had put on long nets and timed on its estimate).
set eco_slew_margin 10

# The repair times the nets that it changes on placement estimates, which read better than the extraction after the
# pass's route (run T48's third pass -63.8 ps against -76.2 ps; T44's second -24.8 ps against -60.0 ps, most of it on
# one detoured net, which the detour check below now catches): setup is repaired with a margin of 15 ps.
set eco_setup_margin 15

# hold into the partitions, as in the shift pass (eco_shift_setup.tcl)
set_clock_uncertainty -hold 23 [get_pins {g_port[*].u_port/core_clk}]

# Run T44's second pass swapped an input of one of bank 1's gates beside the context RAM, re-estimated the net to it
# from a buffer 80 um east (43.1 fF of wire over 102.5 um of pin span, 1.7 times the estimate) at 25.8 fF and read
# its worst path at -24.8 ps, which the route gave back at -60.0 ps. Nets on failing paths with 1.4 times the wire of
# their estimate count as detoured: those with 20 fF or more get a buffer halfway, the others are held.
set eco_detour_ratio 1.4
set eco_detour_split 20.0
set eco_detour_buffer BUFx4f_ASAP7_75t_SL

# The third pass (ECO_PASSES = 3 in eco.mk) starts from the second one's routed database and extraction.
# Run T45's final extraction at SS had 145 registers ending failing paths, and the leaf balance had held their leaves,
# since each leaf's other registers start failing paths too. Most of those registers start paths with far more slack
# than they end with (bank 1's group_first_q about -60 ps ending and +300 to +400 ps starting), and their ending paths
# have 30 to 60 ps of hold at FF. The worst ones, bank 1's s3_expected (the top's bank_ret_expected), close a loop
# with s2_window through the forwarding compare: -97.6 ps from s2_window[104] and +18.5 ps back to s2_window[63], so a
# clock step alone can only share the loop's miss between its two halves.
# First, every combinational LVT cell on a core_clk path with less than 50 ps of setup slack becomes SLVT in place
# (flow/scripts/eco_vt.tcl): the loop's return half was mostly LVT. T48 swapped 3,668 cells.
set eco_vt_clock core_clk
set eco_vt_slack 50.0
# Then single registers' clocks are moved (flow/scripts/eco_skew.tcl). One BUFx2 ahead of a register's clock pin added
# 27 to 30 ps at SS and 11 to 13 ps at FF in the prototype; one ahead of an SRAM added 80.7 ps at SS, so an SRAM takes
# a BUFx12f (about 25 ps). A register's ending paths keep 5 ps of hold beyond the step at FF, and its late arrival stays
# at or below 520 ps in this session (about 526 ps at SS alone), short of partition 2's registers (527.0 ps through the
# hierarchy in flat timing of T45), so that no top register becomes the clock's latest sink. The sinks below 400 ps
# in this session, among them bank 0's context RAM (389.5 ps at SS alone, the earliest of the hierarchy, 137.5 ps of
# skew), are moved once their read paths allow it.
set eco_skew_pass 3
set skew_clock core_clk
set skew_cell BUFx2_ASAP7_75t_L
set skew_rounds 10
set skew_target 10.0
set skew_step_late 30.0
set skew_step_early 13.0
set skew_start_margin 5.0
set skew_hold_floor 5.0
set skew_arrival_limit 520.0
set skew_floor_arrival 400.0
set skew_si_margin 5.0
set skew_si_buffer_ps 8.0
set skew_sram_cell BUFx12f_ASAP7_75t_L
set skew_sram_step_late 25.0
