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
