`verilator_config
// the package also serves the partition and the bank
lint_off -rule UNUSEDPARAM -file "*/rtl/rel_pkg.sv"
// chains 16 to 19 are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rel_top.sv" -match "*'scan_in'[19:16]*"
// byte offset within a word and data bits above the widest register
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rel_regfile.sv" -match "*'axi_*"
// reserved field of the send event
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rel_send_path.sv" -match "*'te_send_data'[18:0]*"
// cell behaviour for simulation
lint_off -rule DECLFILENAME -file "*/tests/unit/top/cells.v"
// the assertions' reset flags keep their declared start value under a random start
lint_off -rule PROCASSINIT -file "*/rtl/*.sv" -match "*reset_s*"
