# usage: openroad -exit -no_init scripts/check_floorplan.tcl  (LEVEL, DATABASE, TOP_LAYER in the environment)
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc verdict {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# pin sides and layers
proc pin_edge {bterm} {
  global die_left die_right die_bottom die_top
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list [expr {$y - $die_bottom}] south [expr {$die_top - $y}] north [expr {$x - $die_left}] west [expr {$die_right - $x}] east]
  set best ""
  set nearest 1e9
  foreach {distance side} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return [list $best $x]
}

proc expected_side {level name} {
  if {$level eq "rel_port"} {
    if {[regexp {^(rx_|tx_)} $name]} { return south }
    return north
  }
  if {[regexp {^(rx_|tx_)} $name]} { return south }
  if {[regexp {^(axi_|scan_)} $name]} { return west }
  return north
}

set misplaced {}
set high_pins {}
set top_level [layer_number $top_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_edge $bterm] side x
  if {$side ne [expected_side $level $name]} {
    lappend misplaced "$name on $side"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins $name
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every signal pin on its planned edge"}]
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? "above $top_layer: [join [lrange $high_pins 0 9] {, }]" : "no pin above $top_layer"}]

# supply wires within the level's layers
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_wires [$net getName] }
    }
  }
}
set high_wires [lsort -unique $high_wires]
verdict wire_layers [expr {[llength $high_wires] == 0}] \
  [expr {[llength $high_wires] ? "supply wires above $top_layer: [join $high_wires {, }]" : "no supply wire above $top_layer"}]

# macros: orientation and keep-outs
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rel_port"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "rel_top"} {
  # a compiled memory keeps the process's gate direction: R0, R180, MX or MY only
  set wrong {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
  }
  verdict sram_orientation [expr {[llength $macros] == 16 && [llength $wrong] == 0}] \
    "[llength $macros] SRAMs, [llength $wrong] not at R0, R180, MX or MY [join [lrange $wrong 0 3] {, }]"

  # keep-outs: no row within the halo of an SRAM
  set halo_x [expr {round(1.0 * $dbu)}]
  set halo_y [expr {round(0.5 * $dbu)}]
  set overlaps {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$box xMax] + $halo_x && [$rbox xMax] > [$box xMin] - $halo_x
          && [$rbox yMin] < [$box yMax] + $halo_y && [$rbox yMax] > [$box yMin] - $halo_y} {
        lappend overlaps [$inst getName]
      }
    }
  }
  verdict sram_keepout [expr {[llength $overlaps] == 0}] \
    "[llength $overlaps] rows within 1.0 um (x) or 0.5 um (y) of an SRAM [join [lrange [lsort -unique $overlaps] 0 3] {, }]"

  # every SRAM's pin edge faces at least 4 um of open core, for its hold buffers and routes
  set blocked {}
  set core_box [$block getCoreArea]
  foreach inst $macros {
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] in {R0 MX}}]
    if {$pins_west} {
      set face_lo [expr {[$box xMin] - round(4.0 * $dbu)}]
      set face_hi [$box xMin]
    } else {
      set face_lo [$box xMax]
      set face_hi [expr {[$box xMax] + round(4.0 * $dbu)}]
    }
    set clear [expr {$face_lo >= [$core_box xMin] && $face_hi <= [$core_box xMax]}]
    foreach other [concat $macros $partitions] {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox xMin] < $face_hi && [$obox xMax] > $face_lo && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
        set clear 0
      }
    }
    if {!$clear} { lappend blocked "[$inst getName] ([expr {$pins_west ? "west" : "east"}])" }
  }
  verdict sram_pin_side [expr {[llength $blocked] == 0}] \
    [expr {[llength $blocked] ? "pin edge blocked: [join [lrange $blocked 0 3] {, }]" : "every SRAM pin edge faces open core"}]

  # partitions in port order at R0
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set names {}
  foreach inst $sorted { lappend names [$inst getName] }
  set ports {}
  foreach name $names { regexp {(\d+)} $name -> port; lappend ports $port }
  verdict partition_order [expr {$ports eq {0 1 2 3}}] "west to east: $names"
  set bad_orient {}
  foreach inst $sorted { if {[$inst getOrient] ne "R0"} { lappend bad_orient [$inst getName] } }
  verdict partition_orientation [expr {[llength $bad_orient] == 0}] "not at R0: [join $bad_orient {, }]"

  # Gaps between partitions: the SRAMs that stand in a gap split it, and what is left beside them are channels.
  # A gap without an SRAM is a plain channel, which holds no cells and leaves the utilization's area.
  set plain_widths {}
  set column_channels {}
  set plain_area 0.0
  set occupied 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set west [[[lindex $sorted [expr {$index - 1}]] getBBox] xMax]
    set east [[[lindex $sorted $index] getBBox] xMin]
    set ylo [[[lindex $sorted $index] getBBox] yMin]
    set yhi [[[lindex $sorted $index] getBBox] yMax]
    set edges [list $west]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] < $east && [$box xMax] > $west && [$box yMin] < $yhi && [$box yMax] > $ylo} {
        lappend edges [$box xMin] [$box xMax]
      }
    }
    lappend edges $east
    if {[llength $edges] == 2} {
      lappend plain_widths [format %.2f [um [expr {$east - $west}]]]
      set plain_area [expr {$plain_area + [um [expr {$east - $west}]] * [um [expr {$yhi - $ylo}]]}]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[$box xMin] < $east && [$box xMax] > $west && [$box yMin] < $yhi && [$box yMax] > $ylo} { incr occupied }
      }
    } else {
      # SRAMs may stand above one another in a column, so their spans are merged before the channels are measured
      set spans {}
      foreach {lo hi} [lrange $edges 1 end-1] { lappend spans [list $lo $hi] }
      set spans [lsort -integer -index 0 $spans]
      set reach $west
      foreach span $spans {
        lassign $span lo hi
        if {$lo > $reach} { lappend column_channels [format %.2f [um [expr {$lo - $reach}]]] }
        set reach [expr {max($reach, $hi)}]
      }
      if {$east > $reach} { lappend column_channels [format %.2f [um [expr {$east - $reach}]]] }
    }
  }
  set widths [concat $plain_widths $column_channels]
  set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
  verdict channel_width [expr {$widest <= 12.0 + 1e-6}] \
    "plain channels [expr {[llength $plain_widths] ? $plain_widths : {none}}], beside SRAM columns $column_channels um (at most 12)"
  verdict channel_empty [expr {$occupied == 0}] "$occupied cells in the plain channels"

  # each MAC pin within its partition's span
  set outside {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(?:rx_event|rx_fclk|rx_rst_n|tx_record|tx_fclk)(\d)} [$bterm getName] -> port]} continue
    lassign [pin_edge $bterm] side x
    set box [[lindex $sorted $port] getBBox]
    if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} { lappend outside [$bterm getName] }
  }
  verdict mac_pin_span [expr {[llength $outside] == 0}] "[llength $outside] MAC pins outside their partition's span"
}

# utilization
set cell_area 0.0
set macro_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "rel_port"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Every instance in the core counts, partitions and SRAMs included, over the whole core, as report_design_area
# gives it. The window applies at the floorplan and at placement; later stages report the figure.
set target [expr {$level eq "rel_port" ? 58.0 : 52.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_area}]
if {[info exists ::env(UTIL_WINDOW)]} {
  set low [expr {$target - $::env(UTIL_WINDOW)}]
  set high [expr {$target + $::env(UTIL_WINDOW)}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% against %.0f%% (accepted %.0f to %.0f at this stage)" $utilization $target $low $high]
} else {
  puts [format "utilization: %.1f%% against %.0f%% at the floorplan and placement (reported only at this stage)" \
    $utilization $target]
}

# scan chains: one clock net per chain, no synchronizer at a chain's end
# the net at the root of a clock net's tree, through the buffers and inverters that the tree stage inserted
proc clock_root {net} {
  for {set guard 0} {$guard < 64} {incr guard} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return [$net getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
  error "clock net [$net getName]: no root within 64 stages"
}

if {[info exists ::env(CHAINS)]} {
  set chains 0
  set mixed {}
  set bad_end {}
  set on_chain 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set clocks {}
    set last ""
    set guard 0
    while {$net ne "NULL" && $guard < 100000} {
      incr guard
      set next "NULL"
      set hops [list $net]
      # follow repair buffers on a link to the next scan input
      set pending [list $net]
      while {[llength $pending]} {
        set pending [lassign $pending hop]
        foreach iterm [$hop getITerms] {
          set cell [[[$iterm getInst] getMaster] getName]
          if {[$iterm isInputSignal] && [string match BUF* $cell]} {
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out ne "NULL"} {
              lappend pending $out
              lappend hops $out
            }
          }
        }
      }
      foreach iterm [concat {*}[lmap hop $hops {$hop getITerms}]] {
        if {[[$iterm getMTerm] getName] ne "SI"} continue
        set flop [$iterm getInst]
        incr on_chain
        set clock_net [[$flop findITerm CLK] getNet]
        if {$clock_net ne "NULL"} { lappend clocks [clock_root $clock_net] }
        set last [$flop getName]
        set next [[$flop findITerm QN] getNet]
      }
      set net $next
    }
    if {$last eq ""} continue
    incr chains
    if {[llength [lsort -unique $clocks]] > 1} { lappend mixed "scan_in\[$index\]: [lsort -unique $clocks]" }
    if {[string match *stage1* $last]} { lappend bad_end $last }
  }
  verdict scan_chains [expr {$chains == $::env(CHAINS)}] "$chains chains stitched, $on_chain flops on them (planned $::env(CHAINS))"
  verdict scan_domains [expr {[llength $mixed] == 0}] \
    [expr {[llength $mixed] ? [join [lrange $mixed 0 3] {; }] : "one clock root per chain"}]
  verdict scan_ends [expr {[llength $bad_end] == 0}] "chains ending on a synchronizer's first stage: [llength $bad_end]"
}

puts "floorplan check: $checks checks, $failures failed"
if {$failures > 0} { exit 1 }
