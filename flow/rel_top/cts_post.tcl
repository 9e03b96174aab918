proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net at the top of a tree, through its buffers
proc tree_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# leaves of the core_clk register tree
set core_clk_net [[$block findBTerm core_clk] getNet]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {$registers == 0 || [tree_root $net] ne $core_clk_net} continue
  lappend leaves [list $net {*}[center [$driver getBBox]]]
}
if {![llength $leaves]} { error "no leaf of the core_clk register tree found" }

# SRAM clock pins and the divider's scan input join the leaf buffer nearest each, so that a bank's RAMs and its
# registers share one arrival
foreach iterm $sram_clock_pins {
  lassign [center [$iterm getBBox]] x y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "clock tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# arrivals of the rising edge at the slow corner, with the tree's wires on M5
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

# insert_buffer stops with EST-0104 once the tree's parasitics are estimated, so trunk buffers are made in the
# database: a new cell between a sink and its net
proc add_buffer {sink master_name location name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [$sink getNet]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $sink disconnect
  $sink connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $inst setPlacementStatus PLACED
  return $inst
}

proc measure {} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 -format end > /dev/null
}

# Partition trunks: a chain of buffers from the core_clk pin down into the channel above the partitions and
# along it to each partition's clock pin, padded until the pin leads the top's registers by the partition's mean
# internal latency (the midpoint of its Liberty clock tree path at the slow corner).
set internal_latency 156.0
set partition_top_y [ord::dbu_to_microns [[[[lindex $partition_clock_pins 0] getInst] getBBox] yMax]]
set channel_y [expr {$partition_top_y + 4.0}]
lassign [center [[$block findBTerm core_clk] getBBox]] root_x root_y
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]
set spacing 120.0
set trunk_cells {}
foreach iterm $partition_clock_pins {
  $iterm connect $core_clk_net
}
set_propagated_clock [get_clocks core_clk]
measure
foreach iterm $partition_clock_pins {
  set inst [$iterm getInst]
  set name [string map {\\ "" [ "" ] "" . _} [$inst getName]]
  lassign [center [$iterm getBBox]] pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]

  # stations from the pin back to the root: up into the channel, along it, up to the root
  set length [expr {abs($pin_x - $root_x) + ($root_y - $channel_y) + ($channel_y - $pin_y)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set sink $iterm
  for {set stage 0} {$stage < $stages} {incr stage} {
    set walked [expr {($stage + 0.5) * $length / $stages}]
    if {$walked < $channel_y - $pin_y} {
      set location [list $pin_x [expr {$pin_y + $walked}]]
    } elseif {$walked < $channel_y - $pin_y + abs($pin_x - $root_x)} {
      set along [expr {$walked - ($channel_y - $pin_y)}]
      set location [list [expr {$pin_x + ($root_x > $pin_x ? $along : -$along)}] $channel_y]
    } else {
      set location [list $root_x [expr {$channel_y + $walked - ($channel_y - $pin_y) - abs($pin_x - $root_x)}]]
    }
    set driver [add_buffer $sink BUFx16f_ASAP7_75t_L $location ${name}_clock_trunk_$stage]
    lappend trunk_cells $driver
    set sink [$driver findITerm A]
  }
  dict set trunk_stages [$inst getName] $stages
}

# the top registers' mean arrival, with the trunks in
measure
set register_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [tree_root [$iterm getNet]] ne $core_clk_net} continue
  lappend register_arrivals [rise_arrival [get_pins [$inst getName]/CLK]]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$register_mean - $internal_latency}]

# padding beside each pin
foreach iterm $partition_clock_pins {
  set inst [$iterm getInst]
  set name [string map {\\ "" [ "" ] "" . _} [$inst getName]]
  lassign [center [$iterm getBBox]] pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set arrival [rise_arrival [get_pins [$inst getName]/core_clk]]
  set padding 0
  while {$target - $arrival > 12.0 && $padding < 12} {
    lappend trunk_cells [add_buffer $iterm BUFx2_ASAP7_75t_L [list $pin_x [expr {$pin_y + 1.0}]] \
      ${name}_clock_padding_$padding]
    incr padding
    measure
    set arrival [rise_arrival [get_pins [$inst getName]/core_clk]]
  }
  puts [format "clock trunk: %s with %d stages and %d padding buffers, %.1f ps at its pin against %.1f" \
    [$inst getName] [dict get $trunk_stages [$inst getName]] $padding $arrival $target]
}
puts [format "clock trunk: top registers %.1f ps on average (%d), partition target %.1f ps" \
  $register_mean [llength $register_arrivals] $target]

foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}
global_connect
