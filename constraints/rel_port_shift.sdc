source /opt/signoff/sdc.tcl

# scan_clk on the core_clk port
create_clock -name scan_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# in shift, scan_mode makes the clock mux pass core_clk to the MAC side and bypasses the reset synchronizers
# scan_en is left free, so that its paths to the scan flops are timed against the test clock with the other ports
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# every port, with 40% of the test clock outside
set test [at_mean_arrival scan_clk]
set_input_delay {*}$test -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$test -min 0 [all_inputs -no_clocks]
set_output_delay {*}$test -max 2000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]
