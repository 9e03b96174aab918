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

# Cells keep their places and VT swaps stay in place (eco_keep_wiring), but every signal net is routed again on the
# incremental route's guides (eco_route_all), the clock nets' included. Routing only the changed nets around the
# old wiring stopped on DRT-1231 in the first and third passes of run T34, and after the second stop the router
# ran its remaining passes without repairing anything (8,693 violations left). The named pins are reached by old
# M2 wires that end exactly on a global-route cell boundary, 9 nm past the pin's preferred access point, so a
# worker whose box begins at that boundary takes in the pin without an access point. On T28, routing
# every net again from the first route's guides did not converge, but those guides held 470 overflows; T34's
# have none. Routing the repaired database again from the start (a full global route) detoured the clock tree
# and the long nets on T28 and stays off.
set eco_route_all 1
set eco_full_route 0
set eco_keep_wiring 1
set eco_route_checkpoint 0
set eco_full_route_args {-allow_congestion -congestion_iterations 20}

# The divided clock's hold is repaired one corner a session before this step (flow/scripts/eco_hold.tcl), since
# with both corners loaded its latency mixes them (the fast corner read axi_clk's hold 197 ps worse than it is at
# the tree stage of run T28). Here, where both corners are loaded, its hold is left out so that the hold repair
# does not buffer against that error; sign-off times these paths one corner at a time.
set_false_path -hold -from [get_clocks {axi_clk axi_aclk}]
set_false_path -hold -to [get_clocks {axi_clk axi_aclk}]
