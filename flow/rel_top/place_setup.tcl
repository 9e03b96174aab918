# The register file runs on axi_clk. Spread along the strip, its registers took a 320 ps tree after the divider
# (run E2), so they, the register port's read data registers and its reset synchronizers stay in the register column
# beside the register port's pins. Other cells may share the column.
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
  if {[regexp {^(u_regfile\.|axi_|u_axi_reset_sync\.|u_axi_core_reset_sync\.)} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 50} { error "register column: only $members register-file cells found" }
puts "register column: $members cells, x up to [format %.2f [ord::dbu_to_microns $column_east]] um"

# The divider stands beside the core_clk pin. At the west end its trunk alone took 298 ps, and the register file was
# clocked 200 ps after the core registers at the tree stage (run T26); beside the pin the axi_clk tree crosses the
# strip in the time that the core_clk tree does.
set pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
# The four cells are too few for a placement region of their own (the placer diverged, GPL-0304), so they are fixed
# side by side on the row below the pin, clear of its taps.
set row_found NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} continue
  if {$row_found eq "NULL" || [$box yMin] > [[$row_found getBBox] yMin]} { set row_found $row }
}
if {$row_found eq "NULL"} { error "divider: no row below the core_clk pin" }
set row_box [$row_found getBBox]
set site_width [[$row_found getSite] getWidth]
set x [expr {[$row_box xMin] + (($pin_x - [ord::microns_to_dbu 3] - [$row_box xMin]) / $site_width) * $site_width}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$row_box yMin]} { lappend taken [list [$box xMin] [$box xMax]] }
}
set members 0
foreach inst [$block getInsts] {
  if {![string match u_clock_div.* [$inst getName]]} continue
  set width [[$inst getMaster] getWidth]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set clear 0
      }
    }
  }
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
  set x [expr {$x + $width + 2 * $site_width}]
  incr members
}
if {$members < 4} { error "divider: only $members cells found" }
puts "divider: $members cells beside core_clk at x = [format %.2f [ord::dbu_to_microns $pin_x]] um"
