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

# The register file's core-domain copies of the configuration, one set for each column of partition and bank
# (rtl/rel_regfile.sv), each take one register as their input and drive one partition's pins or one bank, so the
# placer may put them anywhere on the line between: run T37 placed partition 3's cfg_reorder copies at x = 422 um,
# 229 um west of its pins, and their buffer's wire took 177.1 ps of the worst path at SS (-55.4 ps), and flat timing
# lost 169.8 ps there in the partition's input buffer behind that wire. The copies of columns 1 to 3 are held to a
# region between their loads: from 20 um beyond the partition's configuration pins to the near edge of the bank's
# SRAMs, and 24 um above the partitions. RePlAce diverged on nested regions (GPL-0304) and on regions over the SRAMs,
# whose free area it took as negative (GPL-0302, GPL-0307); column 0 lies beside the register column, where its
# copies come from, and has none. Other cells may share the regions.
set column_buses {cfg_reorder 7 cfg_coalesce 4 cfg_rto_shift 4 cfg_rto_min 8 cfg_restart 8 cfg_tick 16}
set pin_buses {cfg_reorder 7 cfg_coalesce 4 cfg_rto_shift 4 cfg_rto_min 8 cfg_restart 8}
set partition_top_um [ord::dbu_to_microns $partition_top]
for {set column 1} {$column < 4} {incr column} {
  set partition [$block findInst "g_port\\\[$column\\\].u_port"]
  if {$partition eq "NULL"} { error "configuration columns: no partition $column" }
  set pins_x {}
  foreach {bus width} $pin_buses {
    for {set bit 0} {$bit < $width} {incr bit} {
      set iterm [$partition findITerm "$bus\[$bit\]"]
      if {$iterm eq "NULL"} { error "configuration columns: no pin $bus\[$bit\] on partition $column" }
      set box [$iterm getBBox]
      lappend pins_x [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
  }
  set bank_x {}
  set bank_prefix "g_bank\\\[$column\\\].u_bank."
  foreach inst [$block getInsts] {
    if {[string first $bank_prefix [$inst getName]] == 0 && [string match *u_ram [$inst getName]]} {
      set box [$inst getBBox]
      lappend bank_x [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
  }
  if {[llength $bank_x] != 8} { error "configuration columns: [expr {[llength $bank_x] / 2}] SRAMs in bank $column, not 4" }
  # between the SRAMs' near edge and 20 um beyond the pins: over the SRAMs, RePlAce found no free area
  set pins_low [tcl::mathfunc::min {*}$pins_x]
  set pins_high [tcl::mathfunc::max {*}$pins_x]
  set bank_low [tcl::mathfunc::min {*}$bank_x]
  set bank_high [tcl::mathfunc::max {*}$bank_x]
  if {$bank_high <= $pins_low} {
    set low $bank_high
    set high [expr {$pins_high + 20.0}]
  } elseif {$bank_low >= $pins_high} {
    set low [expr {$pins_low - 20.0}]
    set high $bank_low
  } else {
    error "configuration columns: bank $column's SRAMs overlap its partition's pins in x"
  }
  set low [expr {max($low, [ord::dbu_to_microns [$core xMin]])}]
  set high [expr {min($high, [ord::dbu_to_microns [$core xMax]])}]
  set name configuration_column_$column
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $low] $partition_top [ord::microns_to_dbu $high] \
    [expr {$partition_top + [ord::microns_to_dbu 24.0]}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach {bus width} $column_buses {
    for {set bit [expr {$column * $width}]} {$bit < ($column + 1) * $width} {incr bit} {
      set inst [$block findInst "$bus\\\[$bit\\\]\$_DFF_P_"]
      if {$inst eq "NULL"} { error "configuration columns: no register $bus\[$bit\]" }
      $group addInst $inst
      incr members
    }
  }
  puts [format "configuration column %d: %d registers in x %.1f to %.1f um, y %.1f to %.1f um" $column $members \
    $low $high $partition_top_um [expr {$partition_top_um + 24.0}]]
}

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
