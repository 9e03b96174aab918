# times in ps, capacitance in fF

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_mode is 0 in functional use, so every clock mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]

# scan_en is 0 in functional use too, so the scan flops take functional data, and the enable's own paths (to the
# scan flops of the top and of the four partitions) are timed in shift
set_case_analysis 0 [get_ports scan_en]

# register port clock
# core_clk passes the gate on every other cycle, high for its first half: rising on edges 1 and 5 of core_clk and
# falling on edge 2 (25% duty)
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins u_clock_div.u_gate/GCLK]
# axi_aclk is the divided clock forwarded to the register port, so the AXI budgets count from that pin.
create_generated_clock -name axi_aclk -source [get_pins u_clock_div.u_gate/GCLK] -combinational \
  [get_ports axi_aclk]
set_clock_uncertainty -setup 25 [get_clocks {axi_clk axi_aclk}]
set_clock_uncertainty -hold 8 [get_clocks {axi_clk axi_aclk}]

# MAC clocks
for {set port 0} {$port < 4} {incr port} {
  create_clock -name rx_fclk$port -period 1600 [get_ports rx_fclk$port]
  # tx_fclk is rx_fclk forwarded through the partition, whose view gives the delay as an arc from rx_fclk, and
  # leaves with the records on the same edge
  create_generated_clock -name tx_fclk$port -source [get_ports rx_fclk$port] -divide_by 1 [get_ports tx_fclk$port]
  # The view also gives tx_fclk a falling-edge arc from rx_fclk, 796 ps ahead of the falling edge, which would put the
  # forwarded clock's early edge 800 ps before its late one. The forwarded clock follows rx_fclk without inversion.
  set_sense -type clock -positive -clocks [get_clocks rx_fclk$port] [get_pins g_port[$port].u_port/tx_fclk]
}
set_clock_uncertainty -setup 40 [get_clocks rx_fclk*]
set_clock_uncertainty -hold 8 [get_clocks rx_fclk*]
set_clock_uncertainty -setup 8 [get_clocks tx_fclk*]
set_clock_uncertainty -hold 8 [get_clocks tx_fclk*]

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

# transport engine
set outside [at_mean_arrival core_clk]
set transport_in [get_ports {te_send_valid te_send_data* te_retx_ready}]
set transport_out [get_ports {te_send_ready te_retx_valid te_retx_data*}]
set_input_delay {*}$outside -max 410 $transport_in
set_input_delay {*}$outside -min 0 $transport_in
set_output_delay {*}$outside -max 410 $transport_out
set_output_delay {*}$outside -min 0 $transport_out

# scan ports outside shift
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 410 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 410 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# register port
set outside [at_mean_arrival axi_aclk]
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$outside -max 910 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 910 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# MAC ports, against their clocks at the pins
for {set port 0} {$port < 4} {incr port} {
  set_input_delay -clock rx_fclk$port -max 640 [get_ports rx_event${port}*]
  set_input_delay -clock rx_fclk$port -min 90 [get_ports rx_event${port}*]
  set_output_delay -clock tx_fclk$port -max -60 [get_ports tx_record${port}*]
  set_output_delay -clock tx_fclk$port -min 60 [get_ports tx_record${port}*]
  # Records and tx_fclk leave on one rx_fclk edge and are compared on that edge, within 60 ps each way.
  # The top-level testbench holds it: every change of a tx_record lies within 60 ps of a rising edge of its tx_fclk.
  set_multicycle_path -setup 0 -from [get_clocks rx_fclk$port] -to [get_ports tx_record${port}*]
  set_multicycle_path -hold -1 -from [get_clocks rx_fclk$port] -to [get_ports tx_record${port}*]
}

# asynchronous resets
# Resets are asserted at any time and released through synchronizers. Through the synchronizers' clear pins they reach
# the registers that they clear, the registers that synchronize them again and the ports that they close at once
# (te_send_ready, te_retx_valid and the register port's ready and valid outputs), and no register that they do not
# clear, so their paths get a bound of one core period and no hold check. Registers that are read outside a reset (the
# configuration, which the core copies) take their reset from an edge copy (rtl/rel_reset_edge.sv), a register that
# synchronizes it again, so that an assertion reaches them only at a clock edge and on timed paths.
set resets [get_ports {core_rst_n axi_rst_n rx_rst_n*}]
set_max_delay 909 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# core and MAC clock crossings
# rx_fclk is asynchronous to core_clk, and the partitions cross only through synchronizers and FIFOs, so each crossing is bounded to one core period with no hold check.
for {set port 0} {$port < 4} {incr port} {
  set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk$port]
  set_max_delay 909 -ignore_clock_latency -from [get_clocks rx_fclk$port] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk$port]
  set_false_path -hold -from [get_clocks rx_fclk$port] -to [get_clocks core_clk]
}
