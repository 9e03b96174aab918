# The register file, the clock gate of axi_clk and the register port's reset synchronizers stay at the west end
# beside the register port's pins: the register column and the bank band above partition 0 as far as its middle.
# Spread along the strip (run E2), the register file's tree took 320 ps and it was clocked 172 ps after the core
# registers. Other cells may share the region.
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
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rel_port"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] + [ord::microns_to_dbu 1.08])}]
  }
}
odb::dbBox_create $region $column_east $partition_top [expr {$column_east + [ord::microns_to_dbu 66.0]}] [$core yMax]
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

# sites of the core_clk trunk, kept free until the clock tree stage; a site that would cover a tap cell moves east
# past it
source $level_dir/clock_plan.tcl
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
foreach node [clock_plan] {
  lassign $node name level x y
  lassign [clock_site $x $y] x1 y1 x2 y2
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $fixed_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x2 + 0.216 && $bx2 > $x1 - 0.216 && $by1 < $y2 - 0.01 && $by2 > $y1 + 0.01} {
        set shift [expr {$bx2 + 0.216 - $x1 + 0.054}]
        set x1 [expr {$x1 + $shift}]
        set x2 [expr {$x2 + $shift}]
        set moved 1
      }
    }
  }
  create_blockage -region [list [expr {$x1 - 0.216}] $y1 [expr {$x2 + 0.216}] $y2]
}
