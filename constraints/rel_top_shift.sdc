# times in ps, capacitance in fF

# test clock
create_clock -name scan_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift holds scan_mode and scan_en at 1, so every register shifts on scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The register file's clock gate is held open by scan_mode, and with its test enable constant OpenSTA passes no edge
# through it, so the test clock is generated again on its output, without the tree's latency up to the gate.
create_generated_clock -name scan_axi_clk -source [get_ports core_clk] -divide_by 1 [get_pins u_clock_div.u_gate/GCLK]
set_clock_uncertainty -setup 25 [get_clocks scan_axi_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_axi_clk]

# partition MAC clocks
for {set port 0} {$port < 4} {incr port} {
  # The partition's clock mux gives its MAC side the test clock in shift, which the view, written in func, can show
  # only at the rx_fclk pin. The clock is generated there from scan_clk, without the top's tree latency to the partition.
  create_generated_clock -name scan_rx_fclk$port -source [get_ports core_clk] -divide_by 1 \
    [get_pins g_port[$port].u_port/rx_fclk]
}
set_clock_uncertainty -setup 25 [get_clocks scan_rx_fclk*]
set_clock_uncertainty -hold 8 [get_clocks scan_rx_fclk*]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set rams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $rams
set_timing_derate -late -cell_delay 1.10 $rams

source /opt/signoff/sdc.tcl

# every port, 40% of the test clock outside
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# In shift the partition's clock mux gives its MAC side the test clock from the partition's core_clk pin, not from
# rx_fclk. The view, written in func, times the MAC side only from the rx_fclk pin, where no path from core_clk reaches
# the generated clock, so without a source latency it launched the MAC records a whole top tree early: T34's sign-off
# read tx_record hold in shift at -159.2 ps at SS on 152 of 245 outputs, where the flat timing of the same layout
# (partition netlists in) had no tx_record output among its misses. Once the tree is built, each port's test clock
# takes as source latency the test clock's arrival at that partition's core_clk pin, least over corners as early and
# most as late. The partition's own path from core_clk to its mux output is left out, and rx_fclk's stays in the view's
# arcs: at SS on the partition's final layout (run E6) the first takes 50.6 ps at least, the second 42.7 ps, so hold at
# the top reads the launch about 8 ps early rather than late. In the flat timing the
# partitions are netlists whose mux carries the test clock itself, and no latency is set.
set port_views [lsearch -all -inline -not [lmap cell [get_cells g_port[*].u_port] {get_property $cell is_hierarchical}] 1]
if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $port_views] == 4} {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set mac_latency {}
  for {set port 0} {$port < 4} {incr port} {
    set vertex [lindex [[get_pins g_port[$port].u_port/core_clk] vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ scan_clk \^ \(clock prop\)} [$path tag]]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $mac_latency $port $side]} {
          set time [tcl::mathfunc::$side $time [dict get $mac_latency $port $side]]
        }
        dict set mac_latency $port $side $time
      }
      $paths finish
      if {![dict exists $mac_latency $port $side]} {
        error "the test clock reaches g_port\[$port\].u_port/core_clk on no $side path"
      }
    }
  }
  dict for {port times} $mac_latency {
    set_clock_latency -source -early [dict get $times min] [get_clocks scan_rx_fclk$port]
    set_clock_latency -source -late [dict get $times max] [get_clocks scan_rx_fclk$port]
  }
}
