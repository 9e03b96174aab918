source /opt/signoff/sdc.tcl

set period 909

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_fclk and the forwarded tx_fclk
create_clock -name rx_fclk -period 1600 [get_ports rx_fclk]
set_clock_uncertainty -setup 40 [get_clocks rx_fclk]
set_clock_uncertainty -hold 8 [get_clocks rx_fclk]
# The timing view leaves tx_fclk and its records unconstrained, so that it writes them as arcs from rx_fclk (tx_fclk
# 231 ps at ss) and the top can generate the forwarded clock at its own pin; with the clock here the view related
# tx_fclk to itself.
if {![info exists ::timing_model_view]} {
  create_generated_clock -name tx_fclk -source [get_ports rx_fclk] -divide_by 1 [get_ports tx_fclk]
  set_clock_uncertainty 8 [get_clocks tx_fclk]
  set_clock_uncertainty -from [get_clocks rx_fclk] -to [get_clocks tx_fclk] 8
}

# scan_mode is 0 in functional use, so the clock mux passes rx_fclk to the MAC side
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports {core_clk rx_fclk}]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# core-side budgets, from the mean core_clk arrival
set core [at_mean_arrival core_clk]
set from_register 25
set strip_output 730
set strip_input 450
set near_input 150

# req_*, rto_timeout, stat_*, scan_out leave a register under the north pins with 150 ps to the pin, and the top crosses the strip in the rest
set core_outputs [get_ports {req_valid req_kind req_conn* req_psn* req_ack_request rto_timeout* stat_* scan_out*}]
set_output_delay {*}$core -max $strip_output $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# req_grant, req_frame, rto_*, core_rst_n, scan_* come from a bank or the register file 500 um along the strip (60 ps clock-to-output, 0.75 ps/um buffered)
set strip_inputs [get_ports {req_grant req_frame rto_valid rto_path* core_rst_n scan_en scan_in*}]
set_input_delay {*}$core -max $strip_input $strip_inputs
set_input_delay {*}$core -min $from_register $strip_inputs

# ret_* come from the return register next to the partition (60 ps clock-to-output, 90 ps of wire)
# cfg_* are registered again beside the partition, which the four cycles allowed for a register write leave room for
set return_inputs [get_ports {ret_* cfg_*}]
set_input_delay {*}$core -max $near_input $return_inputs
set_input_delay {*}$core -min $from_register $return_inputs

# MAC receive, against rx_fclk at the pin
set_input_delay -clock rx_fclk -max 640 [get_ports rx_event*]
set_input_delay -clock rx_fclk -min 90 [get_ports rx_event*]

# MAC transmit, within 45 ps of tx_fclk at the pins
if {![info exists ::timing_model_view]} {
  set_output_delay -clock tx_fclk -max -45 [get_ports tx_record*]
  set_output_delay -clock tx_fclk -min 45 [get_ports tx_record*]
}

# tx_record and tx_fclk leave on the same rx_fclk edge, so the window is checked on that edge and not on the next one.
# The top-level testbench holds it: every change of a tx_record lies within 60 ps of a rising edge of its tx_fclk.
if {![info exists ::timing_model_view]} {
  set_multicycle_path -setup 0 -to [get_ports tx_record*]
  set_multicycle_path -hold -1 -to [get_ports tx_record*]
}

# rx_fclk and core_clk are asynchronous. The FIFOs cross through Gray pointers and two-flop synchronizers, and their data is read only after
# its pointer has crossed, so every crossing is bounded to one core_clk period and has no hold check.
set_max_delay -ignore_clock_latency $period -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks rx_fclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]

# rx_rst_n is asynchronous. Through the synchronizers' clear pins it reaches the flops that synchronize it again and the
# record launch's valid flop, which it clears, and no register that it does not clear, so it gets a bound and no hold
# check.
set_max_delay -ignore_clock_latency $period -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
