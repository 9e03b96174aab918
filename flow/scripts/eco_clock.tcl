# Clock leaves over a level's slew limit get a larger driver, with the slow corner loaded alone, before the functional
# ECO (flow/rel_top/eco_clock_setup.tcl names the limit). Swapped inside the ECO's session, after its parasitics were
# read, the change left the estimator in a state that refused the electrical repair (EST-0104, run T36), so it is a
# session of its own. It runs on the shift pass's database, writes it again, and adds the resized buffers to that pass's
# list, so that the functional ECO holds them, legalizes them and routes their nets again.
set ::env(CORNERS) ss
source flow/scripts/load.tcl

read_db $build/6_1_shift.odb
set ::clock_tree_built 1
# the constraints after the parasitics, as sign-off reads them
read_spef $build/5_3_fill_ss.spef
read_constraints $::env(SDC_FUNC)
if {[file exists $level_dir/repair_setup.tcl]} {
  source $level_dir/repair_setup.tcl
}
set block [ord::get_db_block]
source $level_dir/eco_clock_setup.tcl
if {![info exists clock_slew_limit_ss]} { error "$level_dir/eco_clock_setup.tcl sets no clock_slew_limit_ss" }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

# A leaf driver over the limit takes sizes up, one at a time and timed again on the same extraction, until its
# slowest register clock pin passes or it has no larger size; a leaf still over then is split: a second driver of the
# same size, on the same input net, takes the loads nearer the far end of the leaf, so that each drives half the
# wire. On run T40 one size up took the east leaf of tap 6 from 87.7 to 77.4 ps alone, its 30 loads spread over
# 31 by 23 um from a driver at one corner (70.8 ps at TT in sign-off).
set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc leaf_slews {} {
  global clock_slew_limit_ss
  set drivers {}
  set pins 0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    incr pins
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $clock_slew_limit_ss} continue
    set driver [net_driver [sta::sta_to_db_net [get_nets -of_objects $pin]]]
    if {$driver eq "NULL"} { error "clock pin [get_full_name $pin] at $slew ps has no driver" }
    set name [$driver getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} { dict set drivers $name $slew }
  }
  if {$pins == 0} { error "no register clock pin found" }
  return [list $pins $drivers]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the loads of a leaf in two groups: seeded by the driver and the load farthest from it, three rounds of moving
# each load to the nearer centroid
proc split_loads {driver} {
  set loads {}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads [list $iterm {*}[center [[$iterm getInst] getBBox]]] }
  }
  lassign [center [$driver getBBox]] near_x near_y
  set far_x $near_x
  set far_y $near_y
  set best -1
  foreach load $loads {
    lassign $load iterm x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$distance > $best} { set best $distance; set far_x $x; set far_y $y }
  }
  for {set round 0} {$round < 3} {incr round} {
    set far {}
    set near {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $near_x) + abs($y - $near_y)} { lappend far $load } else { lappend near $load }
    }
    if {[llength $far] == 0 || [llength $near] == 0} break
    set far_x [expr {[tcl::mathop::+ {*}[lmap l $far { lindex $l 1 }]] / [llength $far]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap l $far { lindex $l 2 }]] / [llength $far]}]
    set near_x [expr {[tcl::mathop::+ {*}[lmap l $near { lindex $l 1 }]] / [llength $near]}]
    set near_y [expr {[tcl::mathop::+ {*}[lmap l $near { lindex $l 2 }]] / [llength $near]}]
  }
  return [list $far $far_x $far_y]
}

set changed [open $build/6_1_shift.changed a]
set summary [open $build/6_1_clock.txt w]
puts $summary "limit_ps $clock_slew_limit_ss"
lassign [leaf_slews] pins drivers
puts $summary "register_clock_pins $pins"
puts $summary "leaf_drivers_over [dict size $drivers]"
set sized {}
set splits 0
while {[dict size $drivers] > 0} {
  set stuck {}
  dict for {name slew} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $larger $master]} { error "clock leaf driver $name ($master, $slew ps at a clock pin) has no larger size here" }
    if {$master eq [dict get $larger $master]} {
      lappend stuck $name $slew
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    if {![dict exists $sized $name]} { dict set sized $name [list $master $slew] }
    puts $summary [format "%s %s to %s at %.1f ps" $name $master [dict get $larger $master] $slew]
  }
  foreach {name slew} $stuck {
    # largest size and still over: split
    set inst [$block findInst $name]
    lassign [split_loads $inst] far x y
    if {[llength $far] == 0} { error "clock leaf driver $name at $slew ps: no loads to split off" }
    set label [string map {\\ "" [ "" ] "" . _} $name]
    set twin [odb::dbInst_create $block [$inst getMaster] ${label}_split]
    set net [odb::dbNet_create $block ${label}_split_net]
    $net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $net
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $twin setLocation [expr {int($x)}] [expr {int($y)}]
    $twin setPlacementStatus PLACED
    puts $changed [$twin getName]
    if {![dict exists $sized $name]} { dict set sized $name [list [[$inst getMaster] getName] $slew] }
    incr splits
    # the new nets have no extraction, so a split leaf is not timed again here
    dict set split_done $name 1
    puts $summary [format "%s at %.1f ps split: %d of its loads to %s at (%.2f, %.2f) um" $name $slew [llength $far] \
      [$twin getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  lassign [leaf_slews] pins drivers
  if {[info exists split_done]} {
    set drivers [dict filter $drivers script {name slew} { expr {![dict exists $split_done $name]} }]
  }
}
dict for {name item} $sized { puts $changed $name }
puts $summary "leaf_drivers_changed [dict size $sized]"
puts $summary "leaves_split $splits"
close $changed
close $summary
puts [exec cat $build/6_1_clock.txt]

write_db $build/6_1_shift.odb
