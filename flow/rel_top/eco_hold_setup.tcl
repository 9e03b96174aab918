# Paths that start or end on the divided register clock, whose hold the ECO repairs one corner a session
# (flow/scripts/eco_hold.tcl). At the tree stage of run T28, the two-corner session read axi_clk's hold at -276.6 ps
# at FF and setup at -201.9 ps at SS, while the same database with one corner loaded gave -79.5 ps, +35.9 ps and
# -84.4 ps of hold at SS.
set hold_clocks {axi_clk axi_aclk}
set hold_margin 10

# The divider's register drives the axi_clk tree and, in scan, the next flop's scan input. Clocked early by its own
# trunk, it missed that input's hold by 63.5 ps at SS at the tree stage of run T28, where hold repair left it (the
# path starts on the clock net), so that pin gets buffers of its own.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -from [get_cells {u_clock_div.divide$_SDFF_PN0_}] \
    -group_path_count 20 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin name] eq "SI"} { lappend hold_pins $pin }
}
if {[llength $hold_pins] != 1} { error "[llength $hold_pins] scan inputs behind the divider's register, not 1" }
