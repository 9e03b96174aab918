# shift hold binds at the fast corner, loaded alone as sign-off times it
set ::env(CORNERS) ff
source flow/scripts/load.tcl

# a level that balances its clock leaves on the extraction first (flow/scripts/eco_balance.tcl) starts from that
set shift_input [expr {[info exists ::env(ECO_SHIFT_INPUT)] && $::env(ECO_SHIFT_INPUT) ne "" ? $::env(ECO_SHIFT_INPUT) : "5_3_fill"}]
read_db $build/$shift_input.odb
set ::clock_tree_built 1
# a level may read its constraints after the parasitics, as sign-off does (CONSTRAINTS_ON_PARASITICS, see eco.tcl)
set parasitics_first [expr {[info exists ::env(CONSTRAINTS_ON_PARASITICS)] && $::env(CONSTRAINTS_ON_PARASITICS) == 1}]
if {$parasitics_first} {
  read_spef $build/5_3_fill_ff.spef
}
read_constraints $::env(SDC_SHIFT)
# A level's shift_setup.tcl may correct this session's reading of its test clocks and set shift_hold_max_buffers; it
# reads the clocks' arrivals, so it needs the parasitics read before the constraints.
set shift_hold_max_buffers 3
set shift_parasitics_ready $parasitics_first
set shift_corners 1
if {[file exists $level_dir/shift_setup.tcl]} {
  source $level_dir/shift_setup.tcl
}
# the level's own additions to this pass: extra hold uncertainty and buffers ahead of named pins (shift_pin_buffers)
if {[file exists $level_dir/eco_shift_setup.tcl]} {
  source $level_dir/eco_shift_setup.tcl
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
if {!$parasitics_first} {
  read_spef $build/5_3_fill_ff.spef
}
set block [ord::get_db_block]

# what the cells are before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Each shift-mode hold miss gets buffers at its endpoint, one for every 8 ps short of a 5 ps margin (at most
# shift_hold_max_buffers), since the functional ECO's routing that follows took one of the partition's from +1 ps to
# -0.1 ps (run E3). The resizer's own
# hold repair judged the misses with its new nets unextracted: it reported a synchronizer fixed that stayed at -5 ps.
# The new cells are legalized and routed by the functional ECO that follows, which reads their names.
remove_fillers
set misses {}
foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -slack_max 5.0] {
  lappend misses [list [$end pin] [sta::time_sta_ui [$end slack]]]
}
foreach item $misses {
  lassign $item pin slack
  set count [expr {min($shift_hold_max_buffers, int(ceil((5.0 - $slack) / 8.0)))}]
  # An output port's buffers go beside its pin, and legalization takes them into the core. A net that the level
  # holds (the top's MAC port nets, whose window the tree stage matched) gets none, and the miss stays for sign-off.
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set net [$bterm getNet]
    set box [$bterm getBBox]
  } else {
    set net [[$inst findITerm [get_name [$pin port]]] getNet]
    set box [$inst getBBox]
  }
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    puts [format "%s %.1f ps, held net %s, no buffers" [get_full_name $pin] $slack [$net getName]]
    continue
  }
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name shift_hold -net_name shift_hold_net
  }
  puts [format "%s %.1f ps, %d buffers" [get_full_name $pin] $slack $count]
}

# pins whose hold check the level's views do not carry get a fixed number of buffers ahead of them
if {[info exists shift_pin_buffers]} {
  foreach {name count} $shift_pin_buffers {
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "shift pass: no single pin $name" }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -location $location \
        -buffer_name shift_pin -net_name shift_pin_net
    }
    puts [format "%s: %d buffers ahead of it" $name $count]
  }
}

set changed [open $build/6_1_shift.changed w]
# the balance's cells come first, as changed as this pass's own
if {$shift_input ne "5_3_fill"} {
  foreach name [split [string trim [exec cat $build/$shift_input.changed]] "\n"] {
    if {$name ne "" && [$block findInst $name] ne "NULL"} { puts $changed $name }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    puts $changed $name
  }
}
# The nets that the route left with violations are routed again by the functional ECO, which keeps all other wiring:
# the driver of each goes on the list. On run T40 the route left one M2 spacing violation, a repair buffer's net run
# along the west edge of bank 1's context RAM, and both ECO passes kept it.
set drc_nets {}
if {[file exists $build/5_2_route_drc.rpt]} {
  foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $build/5_2_route_drc.rpt]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      puts $changed [[$iterm getInst] getName]
      dict set drc_nets $name 1
    }
  }
}
puts "nets with route violations routed again: [dict keys $drc_nets]"
close $changed
puts "changed cells: [exec wc -l < $build/6_1_shift.changed]"

write_db $build/6_1_shift.odb
