# Hold repair with one corner loaded, as sign-off times it, for the paths that a level names in its
# eco_hold_setup.tcl. With both corners in one session, OpenSTA gives a divided clock the slow corner's latency up
# to its divider at the fast corner too (and the fast one's at the slow corner), so the two-corner ECO that follows
# leaves those paths' hold to this step. It runs on the shift pass's database, writes it again, and adds its cells
# to that pass's list, so that the functional ECO holds them through setup repair, legalizes and routes them.
set ::env(CORNERS) $::env(ECO_HOLD_CORNER)
source flow/scripts/load.tcl

read_db $build/6_1_shift.odb
set ::clock_tree_built 1
# a level may read its constraints after the parasitics, as sign-off does (CONSTRAINTS_ON_PARASITICS, see eco.tcl)
set parasitics_first [expr {[info exists ::env(CONSTRAINTS_ON_PARASITICS)] && $::env(CONSTRAINTS_ON_PARASITICS) == 1}]
if {$parasitics_first} {
  read_spef $build/5_3_fill_$::env(ECO_HOLD_CORNER).spef
}
read_constraints $::env(SDC_FUNC)
if {[file exists $level_dir/repair_setup.tcl]} {
  source $level_dir/repair_setup.tcl
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {!$parasitics_first} {
  read_spef $build/5_3_fill_$::env(ECO_HOLD_CORNER).spef
}
set block [ord::get_db_block]

# the level names the paths that this step repairs (hold_clocks), their margin (hold_margin) and any clock-driven
# endpoints (hold_pins)
source $level_dir/eco_hold_setup.tcl
foreach name {hold_clocks hold_margin} {
  if {![info exists $name]} { error "$level_dir/eco_hold_setup.tcl sets no $name" }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

# Pins that the level names in hold_pins are hold endpoints that the resizer cannot mend, since their driver's net
# is a clock net. Each gets buffers at the pin, one for every step of delay that its slack falls short of the
# margin (half a BUFx2 at this corner, so that the count errs high), at most eight.
set step [dict get {ff 8.0 ss 15.0} $::env(ECO_HOLD_CORNER)]
if {![info exists hold_pins]} { set hold_pins {} }
foreach pin $hold_pins {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $paths]} { error "no hold path to [get_full_name $pin]" }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  set count [expr {$slack >= $hold_margin ? 0 : min(8, int(ceil(($hold_margin - $slack) / $step)))}]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name clock_driven_hold -net_name clock_driven_hold_net
  }
  puts [format "hold at %s: %s %.1f ps, %d buffers at the pin" $::env(ECO_HOLD_CORNER) [get_full_name $pin] $slack $count]
}

# only paths that start or end on hold_clocks are repaired here; the others are left to the two-corner ECO
set others [lmap clock [all_clocks] { expr {[get_name $clock] in $hold_clocks ? [continue] : $clock} }]
set_false_path -hold -from $others -to $others

proc hold_summary {label} {
  set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 0.0}]
  puts [format "hold at %s %s: %d endpoints below 0, worst %.1f ps" $::env(ECO_HOLD_CORNER) $label [llength $ends] $worst]
  return [list [llength $ends] $worst]
}

lassign [hold_summary before] count_before worst_before
# the resizer's estimates for its new nets stand in for extraction until the functional ECO routes them
repair_timing -hold -hold_margin $hold_margin
lassign [hold_summary after] count_after worst_after

set changed [open $build/6_1_shift.changed a]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    puts $changed $name
    incr added
  }
}
close $changed

set summary [open $build/6_1_hold_$::env(ECO_HOLD_CORNER).txt w]
puts $summary "clocks $hold_clocks"
puts $summary "endpoints_before $count_before"
puts $summary [format "worst_before_ps %.1f" $worst_before]
puts $summary "endpoints_after $count_after"
puts $summary [format "worst_after_ps %.1f" $worst_after]
puts $summary "changed_cells $added"
close $summary
puts [exec cat $build/6_1_hold_$::env(ECO_HOLD_CORNER).txt]

write_db $build/6_1_shift.odb
