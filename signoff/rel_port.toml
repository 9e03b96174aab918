include = "signoff/rel_port.limits.toml"
design = "designs/rel_port.json"

[files]
synth = "build/rel_port/1_synth.v"
odb = "build/rel_port/6_final.odb"
gds = "build/rel_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# MAC receive: against rx_fclk at the pin
[[timing.port]]
name = ["rx_event*"]
modes = ["func"]
input_ns = [0.090, 0.640]
against = "pin"

# MAC transmit: 45 ps at the partition's pins, 15 left for the top's buffers
[[timing.port]]
name = ["tx_record*"]
modes = ["func"]
output_ns = [0.045, -0.045]
against = "pin"

# returns and settings come from a top register beside the partition
[[timing.port]]
name = ["ret_*", "cfg_*"]
modes = ["func"]
input_ns = [0.025, 0.150]

# grant, frame, look-up, reset and scan inputs cross the strip
[[timing.port]]
name = ["req_grant", "req_frame", "rto_valid", "rto_path*", "core_rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.025, 0.450]

# requests, look-up answers and event pulses cross the strip to a top register
[[timing.port]]
name = ["req_*", "rto_timeout*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.730]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0
