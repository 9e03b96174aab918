# The top's reading of shift mode in the shift-mode hold repair after the tree (flow/scripts/shift_hold.tcl, on
# placement estimates) and in the ECO's shift pass (flow/scripts/eco_shift.tcl, on the extracted parasitics), after
# the shift constraints.

# With scan_mode held at 1, the register file's clock gate has its test enable constant, and OpenSTA passes no edge
# through it: the test clock generated on its output (scan_axi_clk) starts at zero, without the tree's latency up to
# the gate. Sign-off times the gate as a buffer in shift and reads that latency. Run T37's shift pass read axi_aclk's
# output hold at -190.5 ps at FF and sign-off -13.5 ps after the pass's three buffers; a probe of T37's final
# database with this pass's reading (one corner, FF) gave -160.5 ps, and the test clock reaches the gate's clock pin
# 129.6 ps (early) to 149.6 ps (late) after the port, and its output about 18 ps later. The pass therefore gives the
# generated clock the test clock's own arrival at the gate's clock pin and the gate's rising delay from that pin to its
# output as source latency, early and late, in this session only (the shift SDC leaves it out); flat timing does the
# same (scripts/flat_timing.tcl). Run T39's pass took the arrival at the clock pin alone, without the gate's delay.
# Read in the hold repair after the tree without it, the zero latency made hold misses of up to -257.4 ps on the
# register file's paths into the core and axi_aclk, and that repair put 897 buffers in (T40's first tree stage). T37's
# database, from the same stage, has sixteen of them, about 330 ps, between the register file and a cfg_reorder copy,
# whose setup then missed by 35.6 ps at SS in T39 with 531 ps of slew at its D pin.
if {![info exists shift_parasitics_ready] || !$shift_parasitics_ready || ![info exists shift_corners]} {
  error "shift_setup: the test clock's arrival at the clock gate needs the parasitics and the corner count first"
}
# With both corners loaded (the hold repair after the tree), the arrival takes its early value from the fast corner
# and its late value from the slow one: T40's second tree stage read 169.1 ps early and 298.3 ps late and still put
# 812 buffers in. There the register file's test clock is left out of the hold repair, as the functional repair
# leaves out axi_clk (hold_setup.tcl), and the ECO's shift pass, with the fast corner alone, repairs it with the
# latency below.
if {$shift_corners > 1} {
  set_false_path -hold -from [get_clocks scan_axi_clk]
  set_false_path -hold -to [get_clocks scan_axi_clk]
  puts "shift_setup: scan_axi_clk left out of this session's hold repair"
  return
}
set gate_clock_pin [get_pins u_clock_div.u_gate/CLK]
set gate_early [get_property $gate_clock_pin arrival_min_rise]
set gate_late [get_property $gate_clock_pin arrival_max_rise]
set gate_delays {}
foreach edge [get_timing_edges -from $gate_clock_pin -to [get_pins u_clock_div.u_gate/GCLK]] {
  lappend gate_delays [list [get_property -object_type timing_arc $edge delay_min_rise] \
    [get_property -object_type timing_arc $edge delay_max_rise]]
}
if {![llength $gate_delays]} { error "shift_setup: no arc from the clock gate's CLK to GCLK" }
set gate_delay_early [tcl::mathfunc::max {*}[lmap pair $gate_delays { lindex $pair 0 }]]
set gate_delay_late [tcl::mathfunc::max {*}[lmap pair $gate_delays { lindex $pair 1 }]]
if {![string is double -strict $gate_early] || ![string is double -strict $gate_late] || $gate_early <= 0
    || $gate_delay_early <= 0} {
  error "shift_setup: no test clock arrival at u_clock_div.u_gate/CLK ($gate_early, $gate_late) or no gate delay"
}
set gate_early [expr {$gate_early + $gate_delay_early}]
set gate_late [expr {$gate_late + $gate_delay_late}]
set_clock_latency -source -early $gate_early [get_clocks scan_axi_clk]
set_clock_latency -source -late $gate_late [get_clocks scan_axi_clk]
puts [format "shift_setup: scan_axi_clk source latency %.1f ps early, %.1f ps late" $gate_early $gate_late]

# With that reading, axi_aclk's miss before the pass (-61.1 ps at FF on T37's route in run T39, without the gate's
# delay) is larger than three buffers can take (about 8 ps each at FF), so the top allows up to six at an endpoint.
# Each also delays axi_aclk in func, the reference of the AXI ports' budgets: six take about 60 ps at FF and 150 ps
# at SS from the AXI inputs' setup (T37's sign-off: +320.9 ps at SS) and the outputs' hold (+127.1 ps at FF,
# +238.5 ps at SS).
set shift_hold_max_buffers 6
