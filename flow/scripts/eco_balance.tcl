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
  }
}
if {[dict size $leaves] < 100} { error "clock balance: only [dict size $leaves] register leaves found" }
set means [dict map {name arrivals} $leaves { expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]} }]
set sorted [lsort -real [dict values $means]]
set count [llength $sorted]
set target [lindex $sorted [expr {min($count - 1, int($balance_percentile / 100.0 * $count))}]]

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
dict for {name mean} $means {
  set leaf [$block findInst $name]
  set offset [expr {$mean - $target}]
  if {abs($offset) <= $balance_tolerance} continue
  set steps [expr {max(1, int(round(abs($offset) / $balance_step)))}]
  set chain [leaf_padding $leaf]
  if {$offset < 0} {
    # early: buffers between the leaf's input and its net, beside the leaf
    set sink [$leaf findITerm A]
    set box [$leaf getBBox]
    for {set index 0} {$index < $steps} {incr index} {
      set label [string map {\\ "" [ "" ] "" . _} $name]
      set pad [odb::dbInst_create $block $pad_master ${label}_balance_eco_$index]
      set net [$sink getNet]
      set out [odb::dbNet_create $block ${label}_balance_eco_${index}_net]
      $out setSigType CLOCK
      $sink disconnect
      $sink connect $out
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $out
      $pad setLocation [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu 1.08]}]
      $pad setPlacementStatus PLACED
      lappend changed [$pad getName]
      set sink [$pad findITerm A]
      incr added
    }
    incr padded
    puts $summary [format "%s %.1f ps: %d added" $name $mean $steps]
  } else {
    # late: its own padding taken out, nearest the leaf first; a late leaf with none stays
    set take [expr {min($steps, [llength $chain])}]
    if {$take == 0} {
      incr late_unpadded
      puts $summary [format "%s %.1f ps: late, no padding to take out" $name $mean]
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
    puts $summary [format "%s %.1f ps: %d of %d padding buffers taken out" $name $mean $take [llength $chain]]
  }
}
# a held cell stays held; the new ones are held by the ECO from its list
puts $summary "leaves_padded $padded"
puts $summary "buffers_added $added"
puts $summary "leaves_unpadded $unpadded"
puts $summary "buffers_removed $removed"
puts $summary "late_leaves_without_padding $late_unpadded"
close $summary
puts [exec cat $build/6_0_balance.txt]

set list [open $build/6_0_balance.changed w]
foreach name [lsort -unique $changed] { puts $list $name }
close $list
write_db $build/6_0_balance.odb
