source flow/scripts/load.tcl

# A level may repair in two or three passes (ECO_PASSES in its eco.mk): each later pass starts from the previous
# one's routed database and its extraction, so that it sees the wiring of the nets that the previous one changed
# (ECO_PASS=2 or 3). The first pass's inputs and outputs are the defaults below.
proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set eco_input [eco_setting ECO_INPUT 6_1_shift]
set eco_parasitics [eco_setting ECO_PARASITICS 5_3_fill]
set eco_prefix [eco_setting ECO_PREFIX 6_eco]
set eco_output [eco_setting ECO_OUTPUT 6_final]
set eco_pass [eco_setting ECO_PASS 1]
set eco_second [expr {$eco_pass >= 2}]

read_db $build/$eco_input.odb
set ::clock_tree_built 1

# A pass may first swap the cells that flow/scripts/eco_vt.tcl listed for it (ECO_VT_SWAPS) for their twins of the
# same footprint, in place: they keep their wiring and count as unchanged.
if {[eco_setting ECO_VT_SWAPS ""] ne ""} {
  set vt_count 0
  foreach line [split [string trim [exec cat $::env(ECO_VT_SWAPS)]] "\n"] {
    if {$line eq ""} continue
    set fields [split $line " "]
    if {[llength $fields] != 2} { error "eco: unparsed line in $::env(ECO_VT_SWAPS): $line" }
    set inst [[ord::get_db_block] findInst [lindex $fields 0]]
    set master [[ord::get_db] findMaster [lindex $fields 1]]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco: no cell or master for $line" }
    $inst swapMaster $master
    incr vt_count
  }
  puts "eco: $vt_count cells swapped to their listed twins"
}

# A level may read its constraints after the parasitics (CONSTRAINTS_ON_PARASITICS in its config.mk), as sign-off
# does, so that the port budgets that count from the mean clock arrival measure it on the extracted clock nets: read
# before them, the top's ECO of run T35 took another reference register for the transport inputs than sign-off did,
# 12 ps later at FF, and left four te_send_data hold misses of -1.4 ps that its own repair read at +10.5 ps.
set parasitics_first [expr {[eco_setting CONSTRAINTS_ON_PARASITICS 0] == 1}]

proc eco_parasitics {estimate} {
  global build eco_parasitics
  if {$estimate} {
    estimate_parasitics -placement
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $build/${eco_parasitics}_$corner.spef
  }
}
# The level's ECO options (eco_setup.tcl) need the constraints' clocks, so a level that reads them after the
# parasitics estimates the changed nets (below) without being asked, and must ask for it.
# Such a level also removes the fillers first: on a database that an ECO had filled and connected to the supplies,
# removing them after the estimate left the estimator refusing the electrical repair (EST-0104, T36's second pass).
if {$parasitics_first} {
  remove_fillers
  source $::platform/setRC.tcl
  eco_parasitics 1
}
read_constraints $::env(SDC_FUNC)
if {[file exists $level_dir/repair_setup.tcl]} {
  source $level_dir/repair_setup.tcl
}
if {[file exists $level_dir/eco_setup.tcl]} {
  source $level_dir/eco_setup.tcl
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# A level may have the repair estimate the nets that it changes from placement (eco_estimate_changed). Without a
# source the resizer drops a changed net's extracted parasitics and times it with none, so its repair of T34
# read -6.5 ps where the route gave -39.0 ps, and it could not buffer (RSZ-0075). The estimate is made for every net
# first, and the extracted parasitics are read over it.
set estimate_changed [expr {[info exists eco_estimate_changed] && $eco_estimate_changed}]
if {$parasitics_first && !$estimate_changed} {
  error "eco: CONSTRAINTS_ON_PARASITICS needs eco_estimate_changed in $level_dir/eco_setup.tcl"
}
if {!$parasitics_first} {
  eco_parasitics $estimate_changed
}
set block [ord::get_db_block]

# what the cells are before the repair; those that the shift-mode pass added or resized count as changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set shift_changed [split [string trim [exec cat $build/6_1_shift.changed]] "\n"]
# The second pass holds the shift pass's cells as the first did, but they are placed and routed by then, so they no
# longer count as changed; the first pass's repair may have removed some of them.
set shift_changed [lmap name $shift_changed { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
set shift_routed [expr {$eco_second ? {} : $shift_changed}]

# A level that keeps the old wiring (eco_keep_wiring) also notes every pin's net, so that a net which gains, loses
# or swaps a pin is routed again even where its cells stay as they were (a pin swap or a cloned driver).
set keep_wiring [expr {[info exists eco_keep_wiring] && $eco_keep_wiring}]
set pin_nets {}
if {$keep_wiring} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set pin_nets [$iterm getName] [$net getName] }
    }
  }
}

# repair on the extracted parasitics, the same margins as before routing
if {!$parasitics_first} {
  remove_fillers
}
# A level's eco_setup.tcl may give the incremental router its own flags (eco_route_args); the saved guides carry
# the first route's overflow, so a congested level lets that stand for detailed routing to meet.
if {![info exists eco_route_args]} { set eco_route_args {} }
# A level may route the repaired database again from the start (eco_full_route): a full global route with the
# first route's layer settings, then detailed routing on its guides, with no old wiring kept.
set full_route [expr {[info exists eco_full_route] && $eco_full_route}]
# With the estimate, the incremental route starts after the repair (below), since while it runs the resizer times
# changed nets on its routes, which stopped the repair (GRT-0703).
if {!$full_route && !$estimate_changed} {
  global_route -start_incremental {*}$eco_route_args
}

# The shift pass's nets were made in another session, so the incremental router would skip them: each pin of its
# cells is joined again here to mark the nets. The functional repair cannot see why those cells are there, so they
# are held.
# With the estimate they are marked after the repair instead, since joining pins again here leaves the estimator
# in a state that it refuses (EST-0104).
foreach name $shift_changed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $estimate_changed || $eco_second} continue
    $iterm disconnect
    $iterm connect $net
  }
  if {![info exists free_shift_cells_electrical] || !$free_shift_cells_electrical} { $inst setDoNotTouch 1 }
}
# A level may move single registers' clocks in one pass before its repair (eco_skew_pass, flow/scripts/eco_skew.tcl).
if {[info exists eco_skew_pass] && $eco_skew_pass == $eco_pass} {
  source flow/scripts/eco_skew.tcl
}
# extracted slews after the ECO's own routing came up to 2.8 ps over the limit at FF (run E3), hence the margin; a
# level may set its own (eco_slew_margin, in percent)
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 5}]
repair_electrical -slew_margin $slew_margin -cap_margin 5
# A level may leave the shift pass's cells free for the electrical repair (free_shift_cells_electrical): at the top,
# held, one of them as a load stopped it (RSZ-3006 on a net that it had to buffer). They are held from here on.
if {[info exists free_shift_cells_electrical] && $free_shift_cells_electrical} {
  foreach name $shift_changed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
  }
}
# A change to any cell of a net has the resizer time that net on its placement estimate from then on, which misses
# a route's detour. A level may name a ratio of extracted wire capacitance to the estimate over the pins' bounding
# box (eco_detour_ratio, with eco_wire_cap in fF/um) above which a net on a failing path counts as detoured. Such a
# net with at least eco_detour_split fF of wire gets a buffer (eco_detour_buffer) halfway between its driver and its
# loads, and the others are held from buffering and pin swaps through the setup repair. A net that an earlier pass's
# split made (one whose driver or a load is a detour buffer) is held, not split again: in run T48 the third pass split
# again two nets that the first two had split, and the worst path carried five detour buffers (118.7 ps).
set detour_held {}
if {[info exists eco_detour_ratio]} {
  set scene [sta::find_scene ss]
  if {$scene eq "NULL"} { error "eco: no scene ss for the detour check" }
  set checked {}
  set detours {}
  foreach end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 5000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver]} continue
      set net [$pin net]
      if {$net eq "NULL" || [dict exists $checked [get_full_name $net]]} continue
      dict set checked [get_full_name $net] 1
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
      set xs {}
      set ys {}
      set load_x 0.0
      set load_y 0.0
      set loads 0
      set driver {}
      set split_before 0
      foreach iterm [$db_net getITerms] {
        if {[string match detour* [[$iterm getInst] getName]]} { set split_before 1 }
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        set center [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {[$iterm isOutputSignal]} {
          set driver $center
        } else {
          set load_x [expr {$load_x + [lindex $center 0]}]
          set load_y [expr {$load_y + [lindex $center 1]}]
          incr loads
        }
      }
      if {$driver eq {} || $loads == 0} continue
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
      if {$span < 10.0 || $wire < $eco_detour_ratio * $eco_wire_cap * $span} continue
      set middle [list [ord::dbu_to_microns [expr {int(([lindex $driver 0] + $load_x / $loads) / 2.0)}]] \
        [ord::dbu_to_microns [expr {int(([lindex $driver 1] + $load_y / $loads) / 2.0)}]]]
      lappend detours [list $net $db_net $wire $span $middle $split_before]
    }
  }
  # the nets are changed only after the paths are read
  foreach detour $detours {
    lassign $detour net db_net wire span middle split_before
    if {$wire >= $eco_detour_split && !$split_before} {
      insert_buffer -net $net -buffer_cell $eco_detour_buffer -location $middle -buffer_name detour -net_name detour_net
      puts [format "eco: %s split at (%.1f, %.1f), %.1f fF of wire over %.1f um of pin span" [get_full_name $net] \
        {*}$middle $wire $span]
    } else {
      $db_net setDoNotTouch 1
      lappend detour_held $db_net
      puts [format "eco: %s held%s, %.1f fF of wire over %.1f um of pin span" [get_full_name $net] \
        [expr {$split_before ? " (split before)" : ""}] $wire $span]
    }
  }
  puts "eco: [llength $detours] nets with detours, [llength $detour_held] of them held"
}

# a level may repair setup with a margin (eco_setup_margin, in ps); a pin swap on a held net's load would have the
# net estimated again, so with nets held the repair swaps no pins
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
set setup_options [expr {[llength $detour_held] ? {-skip_pin_swap} : {}}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_options
foreach net $detour_held {
  $net setDoNotTouch 0
}
# Hold repair may buffer ahead of the shift pass's cells: at the top, held, they left the resizer a driver with no
# loads that it could move (RSZ-3009), so a level can free them for this step. It adds cells only.
if {[info exists free_shift_cells] && $free_shift_cells} {
  foreach name $shift_changed {
    [$block findInst $name] setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin 10

# A cell swapped for one of the same footprint (a VT swap, whose LEF differs only in its implant layers) keeps its
# place and its wiring where the level keeps the old wiring.
proc footprint {master_name} {
  global footprints
  if {[info exists footprints($master_name)]} { return $footprints($master_name) }
  set master [[ord::get_db] findMaster $master_name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes "[$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes "obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set footprints($master_name) [lsort $shapes]
  return $footprints($master_name)
}

# only new and resized cells move in legalization
set changed {}
set changed_names {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set resized [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne $master_name}]
  if {$resized && $keep_wiring && $name ni $shift_routed
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint $master_name]} {
    set resized 0
    incr swapped
  }
  if {![dict exists $before $name] || $resized || $name in $shift_routed} {
    lappend changed $inst
    dict set changed_names $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
# The level that keeps the old wiring unlocks only the cells locked here: the taps were LOCKED from the floorplan.
if {$keep_wiring} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
} else {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

# new wiring for every net on a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}

# and, where the old wiring stays, for every net whose pins changed or moved
set moved_cells 0
set pin_changed_nets 0
if {$keep_wiring} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {[dict exists $before $name]
                     && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]}]
    if {$moved && ![dict exists $changed_names $name]} { incr moved_cells }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [$iterm getName]
      set old [expr {[dict exists $pin_nets $pin] ? [dict get $pin_nets $pin] : ""}]
      set new [expr {$net ne "NULL" && ![$net isSpecial] ? [$net getName] : ""}]
      if {!$moved && $old eq $new} continue
      foreach net_name [list $old $new] {
        if {$net_name eq "" || [dict exists $nets $net_name]} continue
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          dict set nets $net_name $net
          incr pin_changed_nets
        }
      }
    }
  }
  # pins of removed cells
  dict for {pin net_name} $pin_nets {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$block findInst $inst_name] ne "NULL" || [dict exists $nets $net_name]} continue
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set nets $net_name $net
      incr pin_changed_nets
    }
  }
  set clock_nets [lmap name [dict keys $nets] {
    expr {[[dict get $nets $name] getSigType] eq "CLOCK" ? $name : [continue]}
  }]
  puts "eco cells: [llength $changed] new or resized, $swapped swapped in place, $moved_cells others moved"
  puts "eco nets: [dict size $nets] to route again, $pin_changed_nets of them for changed or moved pins on\
    unchanged cells, clock nets among them: $clock_nets"
}

# The incremental route that starts only now is given every net to route again by joining its pins anew, the held
# cells and nets freed for it.
if {!$full_route && $estimate_changed} {
  global_route -start_incremental {*}$eco_route_args
  dict for {name net} $nets {
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set held_inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held_inst
    }
    $net setDoNotTouch $held_net
  }
}

# A level that keeps the old wiring may route again, ahead of time, the nets whose old wiring would stop the
# detailed route on a pin of an untouched cell (DRT-1231, see eco_detailed_route below): flow/scripts/eco_edge_pins.py
# lists them from the first route. Each pin is joined again so that the incremental router gives its net guides.
set edge_nets {}
set edge_clock_pins {}
if {$keep_wiring && [info exists eco_edge_pins] && $eco_edge_pins} {
  exec env EDGE_DB=$build/$eco_parasitics.odb EDGE_OUT=$build/${eco_prefix}_edge_pins.txt openroad -python -exit \
    flow/scripts/eco_edge_pins.py >@ stdout 2>@ stderr
  foreach line [split [string trim [exec cat $build/${eco_prefix}_edge_pins.txt]] "\n"] {
    # split, not read as a list, so that the names keep the database's escapes
    lassign [split $line " "] pin_name net_name type x y
    if {$x eq "none"} continue
    set iterm [$block findITerm $pin_name]
    # a pin that the repair removed, or moved to another net, is routed again with its changed nets already
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
    set net [$iterm getNet]
    # a clock net keeps its wiring and its balance; the route's own retry covers its pin should it stop there
    if {[$net getSigType] eq "CLOCK"} {
      lappend edge_clock_pins $pin_name
      continue
    }
    if {![dict exists $nets [$net getName]]} { dict set edge_nets [$net getName] $net }
    $iterm disconnect
    $iterm connect $net
  }
  puts "eco edge nets: [dict size $edge_nets] routed again ahead of time; clock pins left to the retry: $edge_clock_pins"
  set nets [dict merge $nets $edge_nets]
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {$keep_wiring || $full_route} {
  write_db $build/${eco_prefix}_placed.odb
}
if {$full_route} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3-$top_layer 0.25
  if {[file exists $level_dir/route_setup.tcl]} {
    source $level_dir/route_setup.tcl
  }
  global_route -congestion_report_file $build/${eco_prefix}_congestion.rpt -verbose {*}$eco_full_route_args
} else {
  global_route -end_incremental -congestion_report_file $build/${eco_prefix}_congestion.rpt {*}$eco_route_args
}

# Detailed routing around the old wires can stop on a pin of a cell that the ECO did not touch (DRT-1231): a worker
# of a later pass takes in the pin where the old wiring ends on it, while the edge of its box leaves every access
# point of that pin outside. The wires of every net on that cell are then removed too, and the route starts again,
# up to eight times; any other error, or the same pin twice, stops the stage.
# A level may first route a few passes alone and keep them (eco_route_checkpoint): DRT-1231 came in the third pass
# on T28, and a stopped route keeps nothing, so each later round starts from the kept passes instead of the old
# wiring.
proc eco_detailed_route {} {
  global build eco_route_checkpoint eco_prefix
  set block [ord::get_db_block]
  set seen {}
  set stops 0
  set passes {}
  if {[info exists eco_route_checkpoint] && $eco_route_checkpoint > 0} {
    # the router's last pass is numbered from 0
    set passes [list -droute_end_iter [expr {$eco_route_checkpoint - 1}]]
  }
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/${eco_prefix}_drc.rpt -output_maze $build/${eco_prefix}_maze.log -verbose 1 \
                         {*}$passes} err]
    set text [utl::teeStringEnd]
    # The router keeps the last pass of its previous call, so the rounds after the kept passes name the flow's
    # usual last pass (64) again.
    if {!$failed && [llength $passes] && [lindex $passes 1] < 63} {
      puts "eco route round $round: $eco_route_checkpoint passes kept with [detailed_route_num_drvs] violations"
      set passes {-droute_end_iter 64}
      continue
    }
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$err ne "DRT-1231" || ![llength $pins] || [incr stops] > 8} {
      error "detailed route stopped in round $round: $err"
    }
    foreach {- pin} $pins {
      if {$pin in $seen} { error "detailed route: $pin still without access point after its nets were routed again" }
      lappend seen $pin
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
      if {$iterm eq "NULL"} { error "detailed route: pin $pin of DRT-1231 not found" }
      # Where the old wiring stays, only the named pin's net loses its wires, so that a clock net is routed again
      # only when the pin without access is its own.
      set nets {}
      set cell_pins [expr {$::keep_wiring ? [list $iterm] : [[$iterm getInst] getITerms]}]
      foreach it $cell_pins {
        set net [$it getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend nets [$net getName]
        }
      }
      puts "eco route round $round: $pin without access point; wires removed from [llength $nets] nets: $nets"
    }
  }
}

# Where the ECO moves many cells, detailed routing around the old wires stopped on a pin that they left without
# access (DRT-1231, on a net that was not touched), so a level can have every signal net routed again on its guides.
if {[info exists eco_route_all] && $eco_route_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
eco_detailed_route

# A net that the incremental router still left without wiring (one of the shift pass's) gets guides from a full
# global route; detailed routing then keeps the wired nets and routes it.
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unwired [$net getName] }
}
puts "unwired nets: $unwired"
if {[llength $unwired]} {
  global_route -congestion_report_file $build/${eco_prefix}_congestion.rpt {*}$eco_route_args
  eco_detailed_route
}

# fill again
set fillers {}
foreach flavor $::env(VT_LIST) {
  lappend fillers FILLER_ASAP7_75t_[flavor_tag $flavor] FILLERxp5_ASAP7_75t_[flavor_tag $flavor]
}
filler_placement $fillers
check_placement -verbose

# global_connect leaves the supply pins of dont_touch cells open, so they are freed for it
set held [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $held { $inst setDoNotTouch 0 }
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

set summary [open $build/${eco_prefix}.txt w]
puts $summary "changed_cells [llength $changed]"
puts $summary "rerouted_nets [dict size $nets]"
if {$keep_wiring} {
  puts $summary "edge_nets_rerouted [dict size $edge_nets]"
  puts $summary "swapped_in_place $swapped"
  puts $summary "nets_of_changed_pins $pin_changed_nets"
  puts $summary "unchanged_cells_moved $moved_cells"
  puts $summary "rerouted_clock_nets [llength $clock_nets]"
}
puts $summary "unwired_nets_routed [llength $unwired]"
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "antenna_violations [check_antennas]"
close $summary
puts [exec cat $build/${eco_prefix}.txt]

write_db $build/$eco_output.odb
# the first of two passes writes its database alone, for its extraction and the second pass
if {$eco_output eq "6_final"} {
  write_def $build/6_final.def
  write_verilog $build/6_final.v
}
puts "eco: $eco_output written"
