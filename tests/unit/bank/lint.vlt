`verilator_config
// the package is shared by every unit, so a bank leaves most of it unused
lint_off -rule UNUSEDPARAM -file "*/rel_pkg.sv"
