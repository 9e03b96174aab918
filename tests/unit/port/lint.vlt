`verilator_config
// the package is shared with the top, which uses the remaining fields
lint_off -rule UNUSEDPARAM -file "*rel_pkg.sv"
// kit simulation models and their LVT name map
lint_off -rule SPECIFYIGN -file "*/stdcell/*"
lint_off -rule TIMESCALEMOD
lint_off -rule DECLFILENAME -file "*lvt_cells.v"
