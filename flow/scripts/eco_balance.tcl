# Register leaves of a clock balanced on the route's extraction, with the slow corner loaded alone, before the ECO's
# shift pass, so that the hold repairs that follow time the balanced tree. The route stage padded the leaves on
# global-route estimates of the trunk and the leaf nets; each leaf whose registers' mean arrival on the extraction
# lies more than the level's tolerance from the target gets buffers added ahead of its input or, where it is late and
# has padding of its own, some of that padding taken out. The level names the clocks, the target's percentile, the
# tolerance and the step of one buffer (flow/<level>/eco_balance_setup.tcl). The cells whose nets changed are
# listed in 6_0_balance.changed, which the shift pass adds to its own list, so that the functional ECO holds them,
# legalizes them and routes their nets again.
set ::env(CORNERS) ss
source flow/scripts/load.tcl

read_db $build/5_3_fill.odb
set ::clock_tree_built 1
read_spef $build/5_3_fill_ss.spef
read_constraints $::env(SDC_FUNC)
source $level_dir/eco_balance_setup.tcl
foreach name {balance_clocks balance_percentile balance_tolerance balance_step balance_pad_cell} {
  if {![info exists $name]} { error "$level_dir/eco_balance_setup.tcl sets no $name" }
}
set block [ord::get_db_block]
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

proc net_driver {net} {
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "clock balance: no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

# The padding ahead of a leaf: the chain of single-load buffers that the route stage (or this step) put between
# the leaf's parent net and its input, nearest the leaf first.
proc leaf_padding {leaf} {
  set chain {}
  set inst $leaf
  while 1 {
    set upstream [net_driver [[$inst findITerm A] getNet]]
    if {$upstream eq "NULL" || ![string match *_balance* [$upstream getName]]} break
    if {[llength [[[$upstream findITerm Y] getNet] getITerms]] != 2} break
    lappend chain $upstream
    set inst $upstream
  }
  return $chain
}

# leaves: the buffers that drive register clock pins of the named clocks, and nothing else but registers
set leaves [dict create]
foreach clock $balance_clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set names [lmap c [get_property $pin clocks] { get_name $c }]
    if {$names ne $clock} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![string match *ASAP7* [[[$iterm getInst] getMaster] getName]]} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend leaves [$driver getName] [rise_arrival $pin]
    dict lappend leaf_registers [$driver getName] [$pin instance]
  }
}
if {[dict size $leaves] < 100} { error "clock balance: only [dict size $leaves] register leaves found" }
set means [dict map {name arrivals} $leaves { expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]} }]
set sorted [lsort -real [dict values $means]]
set count [llength $sorted]
set target [lindex $sorted [expr {min($count - 1, int($balance_percentile / 100.0 * $count))}]]
set targets [dict map {name mean} $means { set target }]

# SRAMs by their own clock buffer, which a level with balance_sram_lead keeps that far ahead of the target
if {[info exists balance_sram_lead]} {
  set sram_count 0
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm wclk] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock balance: no clock on [$inst getName]" }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} { error "clock balance: no driver on [$iterm getName]" }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict set means [$driver getName] [rise_arrival $pin]
    dict set targets [$driver getName] [expr {$target - $balance_sram_lead}]
    dict lappend leaf_registers [$driver getName] [$pin instance]
    incr sram_count
  }
  if {$sram_count == 0} { error "clock balance: balance_sram_lead is set and no SRAM was found" }
}

# Setup slack of a leaf's registers on this extraction, as the start and as the end of paths. A buffer ahead of a
# leaf takes balance_step from every path that starts there and gives it to every path that ends there, so with
# balance_slack set a leaf is padded only as far as its starting paths keep their slack, loses padding only as far as
# its ending paths keep theirs, and a leaf whose ending paths miss gets up to balance_useful_steps more buffers that
# its starting paths can spare.
proc worst_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc register_slacks {insts} {
  set starts {}
  set ends {}
  foreach inst $insts {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[get_name [$pin port]] in {CLK SE SI clk wclk rclk}} continue
      set direction [get_property $pin direction]
      if {$direction eq "output"} { lappend starts $pin } elseif {$direction eq "input"} { lappend ends $pin }
    }
    $pins finish
  }
  return [list [worst_slack $starts] [worst_slack $ends]]
}

if {![info exists balance_slack]} { set balance_slack 0 }
if {![info exists balance_useful_steps]} { set balance_useful_steps 0 }

set summary [open $build/6_0_balance.txt w]
puts $summary [format "leaves %d from %.1f to %.1f ps, target %.1f ps (percentile %s), tolerance %.1f ps" $count \
  [lindex $sorted 0] [lindex $sorted end] $target $balance_percentile $balance_tolerance]
set changed {}
set added 0
set removed 0
set padded 0
set unpadded 0
set late_unpadded 0
set pad_master [[ord::get_db] findMaster $balance_pad_cell]
if {$pad_master eq "NULL"} { error "clock balance: no cell $balance_pad_cell" }
set held_back 0
set useful 0
dict for {name mean} $means {
  set leaf [$block findInst $name]
  set offset [expr {$mean - [dict get $targets $name]}]
  set late [expr {$offset > $balance_tolerance}]
  set early [expr {$offset < -$balance_tolerance}]
  set steps [expr {($late || $early) ? max(1, int(round(abs($offset) / $balance_step))) : 0}]
  set chain [leaf_padding $leaf]
  set note ""
  if {$balance_slack} {
    lassign [register_slacks [dict get $leaf_registers $name]] start_slack end_slack
    set note [format " (setup slack %.1f ps starting, %.1f ps ending)" $start_slack $end_slack]
    # buffers that the starting paths can give, and that the ending paths can lose
    set spare_start [expr {$start_slack >= 1e8 ? 99 : max(0, int(floor($start_slack / $balance_step)))}]
    set spare_end [expr {$end_slack >= 1e8 ? 99 : max(0, int(floor($end_slack / $balance_step)))}]
    if {$late} {
      set wanted $steps
      set steps [expr {min($steps, $spare_end)}]
    } else {
      set wanted $steps
      if {$end_slack < 0} {
        incr wanted [expr {min($balance_useful_steps, int(ceil(-$end_slack / $balance_step)))}]
      }
      set steps [expr {min($wanted, $spare_start)}]
      if {$steps > 0} { set early 1 }
      if {$steps > ($offset < -$balance_tolerance ? max(1, int(round(abs($offset) / $balance_step))) : 0)} {
        incr useful
      }
    }
    if {$steps < $wanted} {
      incr held_back
      if {$steps == 0} { puts $summary [format "%s %.1f ps: held, none of %d%s" $name $mean $wanted $note] }
    }
  }
  if {$steps == 0} {
    if {$late && ![llength $chain]} {
      incr late_unpadded
      puts $summary [format "%s %.1f ps: late, no padding to take out%s" $name $mean $note]
    }
    continue
  }
  if {$early} {
    # early: buffers between the leaf's input and its net, beside the leaf
    set sink [$leaf findITerm A]
    set box [$leaf getBBox]
    for {set index 0} {$index < $steps} {incr index} {
      set label [string map {\\ "" [ "" ] "" . _} $name]
      set pad [odb::dbInst_create $block $pad_master ${label}_balance_eco_$index]
      set net [$sink getNet]
      set out [odb::dbNet_create $block ${label}_balance_eco_${index}_net]
      $out setSigType CLOCK
      set held [[$sink getInst] isDoNotTouch]
      [$sink getInst] setDoNotTouch 0
      $sink disconnect
      $sink connect $out
      [$sink getInst] setDoNotTouch $held
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $out
      $pad setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 1.08]}]
      $pad setPlacementStatus PLACED
      lappend changed [$pad getName]
      set sink [$pad findITerm A]
      incr added
    }
    incr padded
    puts $summary [format "%s %.1f ps: %d added%s" $name $mean $steps $note]
  } else {
    # late: its own padding taken out, nearest the leaf first; a late leaf with none stays
    set take [expr {min($steps, [llength $chain])}]
    if {$take == 0} {
      incr late_unpadded
      puts $summary [format "%s %.1f ps: late, no padding to take out%s" $name $mean $note]
      continue
    }
    for {set index 0} {$index < $take} {incr index} {
      set pad [lindex $chain $index]
      set in [[$pad findITerm A] getNet]
      set out [[$pad findITerm Y] getNet]
      foreach load [$out getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $in
        [$load getInst] setDoNotTouch $held
      }
      $pad setDoNotTouch 0
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $out
      incr removed
    }
    # the cell that now drives the leaf's input has its nets routed again
    set driver [net_driver [[$leaf findITerm A] getNet]]
    if {$driver eq "NULL"} { error "clock balance: $name has no driver after its padding was taken out" }
    lappend changed [$driver getName]
    incr unpadded
    puts $summary [format "%s %.1f ps: %d of %d padding buffers taken out%s" $name $mean $take [llength $chain] $note]
  }
}
# a held cell stays held; the new ones are held by the ECO from its list
puts $summary "leaves_padded $padded"
puts $summary "buffers_added $added"
puts $summary "leaves_unpadded $unpadded"
puts $summary "buffers_removed $removed"
puts $summary "late_leaves_without_padding $late_unpadded"
puts $summary "leaves_held_back_by_slack $held_back"
puts $summary "leaves_padded_for_slack $useful"
close $summary
puts [exec cat $build/6_0_balance.txt]

set list [open $build/6_0_balance.changed w]
foreach name [lsort -unique $changed] { puts $list $name }
close $list
write_db $build/6_0_balance.odb
