# The taps are balanced at the tree stage on placement estimates, which misjudged them by up to 30 ps against the
# first global route, and the tree builder's leaves under one tap spread by up to 80 ps (run T31). After the first
# route, every early sink of core_clk is padded at the input of its leaf buffer until its mean arrival on the
# route's parasitics is within a few picoseconds of a common target: the register leaves of both clocks, the
# SRAMs' own buffers a fixed lead ahead, and the partitions' pins by their internal latency.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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
    if {![regexp -start $start $pattern $text -> value]} { error "no $kind on core_clk in $liberty" }
    lappend bounds $value
  }
  return [mean $bounds]
}

# a chain of padding buffers ahead of a sink pin, beside it; a held cell (the trunk's and the SRAMs' buffers) is
# freed while its pin moves to the chain
proc pad {sink count name} {
  global balance_cells balance_round
  set block [ord::get_db_block]
  set held [[$sink getInst] isDoNotTouch]
  [$sink getInst] setDoNotTouch 0
  lassign [center [$sink getBBox]] x y
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_balance${balance_round}_$index]
    set net [$sink getNet]
    set out [odb::dbNet_create $block ${name}_balance${balance_round}_${index}_net]
    $out setSigType CLOCK
    $sink disconnect
    $sink connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 1.08]}]
    $inst setPlacementStatus PLACED
    lappend balance_cells $inst
    set sink [$inst findITerm A]
  }
  return $held
}

# padding between a buffer and its register loads alone, where the same buffer drives other buffers
proc pad_loads {driver loads count name} {
  global balance_cells balance_round
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  lassign [center [$driver getBBox]] x y
  set out [odb::dbNet_create $block ${name}_loads${balance_round}_net]
  $out setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] ${name}_balance${balance_round}_loads]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation $x [expr {$y + [ord::microns_to_dbu 1.08]}]
  $inst setPlacementStatus PLACED
  lappend balance_cells $inst
  if {$count > 1} { pad [$inst findITerm A] [expr {$count - 1}] ${name}_loads }
}

# one pass: the arrivals are read first, then the early leaves, SRAMs and partitions get their padding; the first
# pass sets the target
proc balance_pass {} {
  global balance_cells balance_target
  set block [ord::get_db_block]
  estimate_parasitics -global_routing
  set_propagated_clock [get_clocks {core_clk axi_clk}]
  report_checks -path_delay max -group_path_count 1 -format end > /dev/null

  # register leaves: the buffer that drives each register clock net, with its registers' mean arrival
  set leaves [dict create]
  set leaf_pins [dict create]
  foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![string match *ASAP7* [[[$iterm getInst] getMaster] getName]]} continue
      set driver {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
      }
      if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
      dict lappend leaves [$driver getName] [rise_arrival $pin]
      dict lappend leaf_pins [$driver getName] $iterm
    }
  }
  if {[dict size $leaves] < 100} { error "clock balance: only [dict size $leaves] register leaves found" }
  set leaf_means [dict map {name arrivals} $leaves { mean $arrivals }]
  set sorted [lsort -real [dict values $leaf_means]]

  # SRAMs by their own clock buffer, partitions by their pin
  set srams {}
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm wclk] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock balance: no clock on [$inst getName]" }
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
    }
    if {$driver eq {}} { error "clock balance: no driver on [$iterm getName]" }
    lappend srams [list $driver [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]]
  }
  if {[llength $srams] != 16} { error "clock balance: [llength $srams] SRAM clock pins found, not 16" }
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rel_port"} continue
    lappend partitions [list $inst [rise_arrival [get_pins [$inst getName]/core_clk]]]
  }
  if {[llength $partitions] != 4} { error "clock balance: [llength $partitions] partitions found, not 4" }

  # The target stands 12 ps below the 97th percentile of the leaves, so that a few late leaves do not delay the
  # whole tree; each BUFx2 beside a leaf's input adds about 18 ps on the route's parasitics at SS.
  if {![info exists balance_target]} {
    set balance_target [expr {[lindex $sorted [expr {int(0.97 * [llength $sorted])}]] - 12.0}]
  }
  set target $balance_target
  set step 18.0
  set tolerance 8.0
  puts [format "clock balance: %d leaves from %.1f to %.1f ps, target %.1f ps" [llength $sorted] [lindex $sorted 0] \
    [lindex $sorted end] $target]

  global_route -start_incremental
  set first [llength $balance_cells]
  set padded 0
  set split 0
  dict for {name arrival} $leaf_means {
    set deficit [expr {$target - $arrival}]
    if {$deficit <= $tolerance} continue
    set count [expr {max(1, int(round($deficit / $step)))}]
    set label [string map {\\ "" [ "" ] "" . _} $name]
    set driver [$block findInst $name]
    # a buffer that also drives buffers below it gets its padding between it and its registers, so that its
    # subtree keeps its time; the tree builder's dummy loads drive nothing
    set registers [dict get $leaf_pins $name]
    set inner 0
    foreach load [[[$driver findITerm Y] getNet] getITerms] {
      if {[$load getIoType] ne "INPUT" || [lsearch -exact $registers $load] >= 0} continue
      set out [[$load getInst] findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} { set inner 1 }
    }
    if {$inner} {
      pad_loads $driver $registers $count $label
      incr split
    } else {
      $driver setDoNotTouch [pad [$driver findITerm A] $count $label]
    }
    incr padded
  }
  puts "clock balance: $padded leaves padded, $split of them between the buffer and its registers alone"

  # SRAMs keep their lead of one buffer on the registers (their inputs' hold)
  set sram_lead 35.0
  foreach sram $srams {
    lassign $sram driver arrival
    set deficit [expr {$target - $sram_lead - $arrival}]
    if {$deficit <= $tolerance} continue
    set label [string map {\\ "" [ "" ] "" . _} [$driver getName]]
    $driver setDoNotTouch [pad [$driver findITerm A] [expr {max(1, int(round($deficit / $step)))}] $label]
  }

  # partitions, by the midpoint of their own tree in the slow view; the last buffer ahead of a partition's clock
  # pin drives its tree's input, so each buffer there adds about 22 ps (20 to 25 on run T31)
  set internal_latency [clock_tree_midpoint [lindex $::env(BLOCK_LIBS_SS) 0]]
  foreach partition $partitions {
    lassign $partition inst arrival
    set deficit [expr {$target - $internal_latency - $arrival}]
    puts [format "clock balance: %s at %.1f ps against %.1f" [$inst getName] $arrival [expr {$target - $internal_latency}]]
    if {$deficit <= $tolerance} continue
    set label [string map {\\ "" [ "" ] "" . _} [$inst getName]]
    $inst setDoNotTouch [pad [$inst findITerm core_clk] [expr {max(1, int(round($deficit / 22.0)))}] $label]
  }

  foreach inst [lrange $balance_cells $first end] {
    $inst setDoNotTouch 1
  }
  global_connect
  puts "clock balance: [expr {[llength $balance_cells] - $first}] buffers in this pass, [llength $balance_cells] in all"
}

# The new buffers change the routes of their parents' nets, which moved whole subtrees by up to 50 ps on run T31's
# route, so a second pass pads what the first left early. On T31's first route the two passes took the registers
# from 470.9 to 561.1 ps to 521.7 to 556.0 ps at SS, with 880 buffers.
set balance_cells {}
foreach balance_round {1 2} {
  balance_pass
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_balance.rpt {*}$congestion_args
}
