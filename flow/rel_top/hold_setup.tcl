# With both corners in one session, OpenSTA mixes the corners in the divided clock's latency up to its gate, and
# the hold repair after the tree put ten buffers (about 220 ps) between the register file and its core-side copies
# of run T31, where the fast corner alone needs 6.3 ps. Before the ECO, paths that start or end on the divided
# clocks are left out of the two-corner hold repair; the ECO repairs them one corner a session (eco_hold_setup.tcl).
set_false_path -hold -from [get_clocks {axi_clk axi_aclk}]
set_false_path -hold -to [get_clocks {axi_clk axi_aclk}]
