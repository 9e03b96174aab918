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

# Each SRAM gets a clock buffer of its own beside its pins, fed from two levels above the leaf buffer nearest
# them, so that it is clocked one buffer (about 35 ps) ahead of the bank's registers: the RAMs' inputs need
# 50 ps of hold, and their read data, the slowest paths of the bank, leave earlier. A clock pin takes 25 fF,
# so the pins never hang on a tree net directly.
set sram_buffers {}
foreach inst [lsort -unique [lmap iterm $sram_clock_pins { $iterm getInst }]] {
  set pins [lmap iterm $sram_clock_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
  lassign [center [[lindex $pins 0] getBBox]] x y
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
  set parent [[[net_driver $best] findITerm A] getNet]
  set source [[[net_driver $parent] findITerm A] getNet]
  set name [string map {\\ "" [ "" ] "" . _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set side [expr {[$inst getOrient] eq "MY" ? 1.6 : -2.0}]
  $buffer setLocation [expr {$x + [ord::microns_to_dbu $side]}] $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts [format "clock tree: %s on %s from %s, two levels above %s" [$inst getName] [$net getName] \
    [$source getName] [$best getName]]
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

# Trunks: a chain of buffers from the core_clk pin down into the channel above the partitions and along it to
# a sink that must lead the top's registers, padded at the sink until it leads them by the latency behind it:
# for a partition the midpoint of its Liberty clock tree path at the slow corner, for the divider the
# measured delay to the register file's clock pins.
proc build_trunk {sink name} {
  global root_x root_y channel_y spacing trunk_cells
  lassign [center [$sink getBBox]] pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set rise [expr {max(0.0, $channel_y - $pin_y)}]
  set length [expr {abs($pin_x - $root_x) + ($root_y - $channel_y) + $rise}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set walked [expr {($stage + 0.5) * $length / $stages}]
    if {$walked < $rise} {
      set location [list $pin_x [expr {$pin_y + $walked}]]
    } elseif {$walked < $rise + abs($pin_x - $root_x)} {
      set along [expr {$walked - $rise}]
      set location [list [expr {$pin_x + ($root_x > $pin_x ? $along : -$along)}] $channel_y]
    } else {
      set location [list $root_x [expr {$channel_y + $walked - $rise - abs($pin_x - $root_x)}]]
    }
    set driver [add_buffer $sink BUFx16f_ASAP7_75t_L $location ${name}_clock_trunk_$stage]
    lappend trunk_cells $driver
    set sink [$driver findITerm A]
  }
  return $stages
}

proc pad_trunk {iterm name target} {
  global trunk_cells
  lassign [center [$iterm getBBox]] pin_x pin_y
  set location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 1.0}]]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [rise_arrival $pin]
  set padding 0
  while {$target - $arrival > 12.0 && $padding < 12} {
    lappend trunk_cells [add_buffer $iterm BUFx2_ASAP7_75t_L $location ${name}_clock_padding_$padding]
    incr padding
    measure
    set arrival [rise_arrival $pin]
  }
  return [list $padding $arrival]
}

proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match {*ASAP7*} [get_property [get_cells -of_objects $pin] ref_name]] == 0} continue
    lappend arrivals [rise_arrival $pin]
  }
  if {![llength $arrivals]} { error "no register on $clock" }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# the midpoint of the partition's rising clock tree path in its slow view
proc clock_tree_midpoint {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} { error "no core_clk pin in $liberty" }
  set bounds {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;[^v]*values\("([0-9.]+)"} $kind]
    if {![regexp -start $start $pattern $text -> value]} {
      error "no $kind on core_clk in $liberty"
    }
    lappend bounds $value
  }
  return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2}]
}
set internal_latency [clock_tree_midpoint [lindex $::env(BLOCK_LIBS_SS) 0]]
puts [format "clock trunk: partition clock tree midpoint %.1f ps" $internal_latency]
set partition_top_y [ord::dbu_to_microns [[[[lindex $partition_clock_pins 0] getInst] getBBox] yMax]]
set channel_y [expr {$partition_top_y + 4.0}]
lassign [center [[$block findBTerm core_clk] getBBox]] root_x root_y
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]
set spacing 120.0
set trunk_cells {}
foreach iterm [concat $partition_clock_pins [list $divider_clock_pin]] {
  $iterm connect $core_clk_net
}
set_propagated_clock [get_clocks {core_clk axi_clk}]
measure
foreach iterm $partition_clock_pins {
  set name [string map {\\ "" [ "" ] "" . _} [[$iterm getInst] getName]]
  dict set trunk_stages [[$iterm getInst] getName] [build_trunk $iterm $name]
}
set divider_stages [build_trunk $divider_clock_pin divider]
$divider_scan_pin connect [$divider_clock_pin getNet]

# targets from the top's registers with the trunks in
measure
lassign [mean_arrival core_clk] register_mean register_count
set target [expr {$register_mean - $internal_latency}]
foreach iterm $partition_clock_pins {
  set inst [$iterm getInst]
  set name [string map {\\ "" [ "" ] "" . _} [$inst getName]]
  lassign [pad_trunk $iterm $name $target] padding arrival
  puts [format "clock trunk: %s with %d stages and %d padding buffers, %.1f ps at its pin against %.1f" \
    [$inst getName] [dict get $trunk_stages [$inst getName]] $padding $arrival $target]
}
lassign [mean_arrival axi_clk] axi_mean axi_count
set divider_arrival [rise_arrival [get_pins [[$divider_clock_pin getInst] getName]/CLK]]
set divider_target [expr {$register_mean - ($axi_mean - $divider_arrival)}]
lassign [pad_trunk $divider_clock_pin divider $divider_target] padding arrival
lassign [mean_arrival axi_clk] axi_mean axi_count
puts [format "clock trunk: divider with %d stages and %d padding buffers, %.1f ps at its clock pin against %.1f" \
  $divider_stages $padding $arrival $divider_target]
puts [format "clock trunk: top registers %.1f ps on average (%d), register file %.1f ps (%d), partition target %.1f ps" \
  $register_mean $register_count $axi_mean $axi_count $target]

foreach inst [concat $trunk_cells $sram_buffers] {
  $inst setDoNotTouch 1
}
global_connect
