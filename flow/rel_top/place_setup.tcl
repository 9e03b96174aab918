# The register file runs on axi_clk, which leaves the divider behind a trunk of its own. Spread along the strip, its
# registers took a 320 ps tree after the divider and were clocked 172 ps after the core registers at the tree stage
# (run E2), so they, the divider and the register port's reset synchronizers stay in the register column beside the
# register port's pins. Other cells may share the column.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_east [expr {[$core xMax]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rel_port"} {
    set column_east [expr {min($column_east, [[$inst getBBox] xMin] - [ord::microns_to_dbu 1.08])}]
  }
}
set region [odb::dbRegion_create $block register_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $column_east [$core yMax]
set group [odb::dbGroup_create $region register_column]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_regfile|u_clock_div|u_axi_reset_sync|u_axi_core_reset_sync)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 50} { error "register column: only $members register-file cells found" }
puts "register column: $members cells, x up to [format %.2f [ord::dbu_to_microns $column_east]] um"
