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

# each leaf driver takes one size up; a driver with no larger size here stops the step
set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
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

set changed [open $build/6_1_shift.changed a]
set summary [open $build/6_1_clock.txt w]
puts $summary "limit_ps $clock_slew_limit_ss"
puts $summary "register_clock_pins $pins"
puts $summary "leaf_drivers_sized [dict size $drivers]"
dict for {name slew} $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $larger $master]} { error "clock leaf driver $name ($master, $slew ps at a clock pin) has no larger size here" }
  $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
  puts $changed $name
  puts $summary [format "%s %s %s %.1f" $name $master [dict get $larger $master] $slew]
}
close $changed
close $summary
puts [exec cat $build/6_1_clock.txt]

write_db $build/6_1_shift.odb
