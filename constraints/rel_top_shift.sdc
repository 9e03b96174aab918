# times in ps, capacitance in fF

# test clock
create_clock -name scan_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift holds scan_mode at 1, so every register is clocked by scan_clk and the reset synchronizers are bypassed.
# scan_en is left free, so that its paths to the scan flops of the top and of every partition are timed against the
# test clock like those of any other port.
set_case_analysis 1 [get_ports scan_mode]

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
