set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# The register column's fence kept the register file at the west end through global placement. From here on the
# legalizer would keep every new cell out of it, the port buffers beside their pins and the repair's buffers among
# the register file's cells included, so the fence goes.
set column_group [$block findGroup register_column]
if {$column_group ne "NULL"} {
  set column_region [$column_group getRegion]
  foreach inst [$column_group getInsts] {
    $column_group removeInst $inst
  }
  odb::dbGroup_destroy $column_group
  odb::dbRegion_destroy $column_region
}
set port_row_y [expr {$core_bottom + 2 * 0.27}]

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

# Synthesis gives one tie cell of each kind, whose nets spanned the strip (the reset synchronizers' SETN at 1.2 ns of
# slew), so each load gets a tie cell of its own beside it
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/$cell/$port
}

# The tree builder would put the SRAMs on the partitions' macro tree and clock them well before the top's
# registers, so their clock pins leave the net here and join the register tree afterwards.
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] != 24} { error "[llength $sram_clock_pins] SRAM clock pins, not 24" }

# The tree builder balances the partitions against the top's registers without their internal latency and
# delayed them by 17 buffers, so their clock pins hang on the trunk after the tree, padded to their own latency.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rel_port"} continue
  set iterm [$inst findITerm core_clk]
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

# The clock gate of axi_clk joins the trunk after the tree too, one tap's depth above the register file, so that
# the register file is clocked with the core registers.
set axi_gate [$block findInst u_clock_div.u_gate]
if {$axi_gate eq "NULL"} { error "no clock gate u_clock_div.u_gate" }
set axi_gate_pin [$axi_gate findITerm CLK]
set axi_net [[$axi_gate findITerm GCLK] getNet]
$axi_gate_pin disconnect

# MAC port buffers: one cell of a kind on every data bit and on tx_fclk, in the port band below the partition
# pins, so that records and their clock keep the partition's window at the top's pins
set mac_buffer BUFx4f_ASAP7_75t_L
set mac_cells {}
for {set port 0} {$port < 4} {incr port} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^(rx_event|tx_record)${port}\\\[|^tx_fclk${port}\$" $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    # the reserved record bits are tied to 0 at the top and need no window
    if {[regexp "^tx_record${port}\\\[\[123\]\\\]\$" $name]} continue
    set tag [string map {\[ _ \] ""} $name]
    insert_buffer -net [$net getName] -buffer_cell $mac_buffer -location [list [pin_x $bterm] $port_row_y] \
      -buffer_name mac_buffer_$tag -net_name mac_net_$tag
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend mac_cells [net_driver $net]
    } else {
      lappend mac_cells [[lindex [$net getITerms] 0] getInst]
    }
  }
}
if {[llength $mac_cells] != 4 * (72 + 37 + 1)} { error "[llength $mac_cells] MAC port buffers" }
foreach inst $mac_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# rx_fclk runs straight to the partition's own input buffer 4 um away: a top buffer would take the capture
# flops past their 150 ps insertion budget
set clock_nets [lsearch -all -inline -not -glob $clock_nets rx_fclk*]
foreach port {0 1 2 3} {
  [[$block findBTerm rx_fclk$port] getNet] setDoNotTouch 1
}

# other ports; scan_en and scan_mode are held by case analysis, so buffer_ports skips them
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input -net_name ${port}_input_net
}


# core_clk trunk on its reserved sites: every top register's clock pin moves to the tap nearest it along the strip,
# and the tree builder builds the leaf trees below the taps and the register file's tree below the clock gate
source $level_dir/clock_plan.tcl
set trunk_sites {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend trunk_sites [list [expr {[ord::dbu_to_microns [$box xMin]] + 0.216}] [ord::dbu_to_microns [$box yMin]]]
  odb::dbBlockage_destroy $blockage
}
set core_clk_net [[$block findBTerm core_clk] getNet]
set trunk_nets [list $core_clk_net]
set tap_nets {}
set trunk_cells {}
foreach node [clock_plan] {
  lassign $node name level x y parent
  lassign [clock_site $x $y] x1 y1
  # the placement's site, which may have moved east past a tap cell
  set site [lindex [lsort -real -index 1 [lmap site $trunk_sites {
    list $site [expr {abs([lindex $site 0] - $x1) + abs([lindex $site 1] - $y1)}] }]] 0]
  if {[lindex $site 1] > 5.0} { error "no reserved site near the trunk's $name" }
  lassign [lindex $site 0] x1 y1
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_master] clock_trunk_$name]
  # The cell takes its row's orientation, so that its rails meet the row's. Created unmirrored, T34's two
  # repeaters stood in mirrored rows and shorted VDD to VSS.
  set rows [lmap row [$block getRows] {
    expr {[[$row getBBox] yMin] == [ord::microns_to_dbu $y1] ? $row : [continue]}
  }]
  if {![llength $rows]} { error "no row at the trunk's $name (y = $y1 um)" }
  $inst setOrient [[lindex $rows 0] getOrient]
  $inst setLocation [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $inst setPlacementStatus FIRM
  set net [odb::dbNet_create $block clock_trunk_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$parent eq ""} {
    [$inst findITerm A] connect $core_clk_net
  } else {
    [$inst findITerm A] connect [dict get $node_nets $parent]
  }
  dict set node_nets $name $net
  dict set node_cells $name $inst
  lappend trunk_cells $inst
  if {[string match tap_* $name]} {
    lappend tap_nets [list $net $x]
  } else {
    lappend trunk_nets $net
  }
}

set moved 0
foreach iterm [$core_clk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} {
    error "core_clk drives [$inst getName]/[[$iterm getMTerm] getName], which is no register"
  }
  lassign [center [$inst getBBox]] x
  set x [ord::dbu_to_microns $x]
  set best [lindex [lsort -real -index 1 [lmap tap $tap_nets { list [lindex $tap 0] [expr {abs([lindex $tap 1] - $x)}] }]] 0 0]
  $iterm disconnect
  $iterm connect $best
  incr moved
}

# a tap without registers nearby leaves the trunk (the strip's east end holds only partition 3)
foreach tap $tap_nets {
  lassign $tap net x
  if {[llength [$net getITerms]] > 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
  set tap_nets [lsearch -all -inline -not -exact $tap_nets $tap]
  dict unset node_cells [string range [$inst getName] [string length clock_trunk_] end]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "clock trunk: [llength $trunk_cells] trunk buffers, $moved register clock pins on [llength $tap_nets] taps"

# The trunk's nets get twice the minimum spacing on every layer. The width stays at the minimum, because the layers'
# width tables allow nothing between it and five times it (0.032 then 0.16 um on M6 and M7).
create_ndr -name clock_trunk \
  -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set clock_nets [concat [lmap tap $tap_nets { [lindex $tap 0] getName }] [list [$axi_net getName]]]
