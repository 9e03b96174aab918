set db [ord::get_db]
set block [ord::get_db_block]
set primary [flavor_tag [lindex $::env(VT_LIST) 0]]

# all_registers -clock ignores case analysis on the clock mux, so ask the clock pins' arrivals instead
proc scan_flops_by_clock {} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [[$paths next] tag] -> clock] && $clock ni $clocks} {
        lappend clocks $clock
      }
    }
    $paths finish
    if {[llength $clocks] != 1} { error "[$inst getName] is clocked by [llength $clocks] clocks: $clocks" }
    dict lappend found $clocks $inst
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# bands of ten rows, west to east and back in turn; from the top band down when going south
proc serpentine {flops south} {
  set band [ord::microns_to_dbu 2.7]
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    if {$south} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# down the west half and back up the east half, so that both ends of a chain lie near the north pins
proc chain_order {flops} {
  set by_x {}
  foreach inst $flops { lappend by_x [list [lindex [center $inst] 0] $inst] }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] { lappend west [lindex $item 1] }
  foreach item [lrange $by_x $half end] { lappend east [lindex $item 1] }
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

# columns two rows' width apart, north and south in turn, stepping east or west
proc serpentine_columns {flops west} {
  set band [ord::microns_to_dbu 2.7]
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set column [expr {$x / $band}]
    if {$west} { set column [expr {-$column}] }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# east along the north half and back west along the south half, so that both ends lie at the west pins
proc chain_order_rows {flops} {
  set by_y {}
  foreach inst $flops { lappend by_y [list [lindex [center $inst] 1] $inst] }
  set by_y [lsort -integer -index 0 -decreasing $by_y]
  set half [expr {[llength $by_y] / 2}]
  set north {}
  set south {}
  foreach item [lrange $by_y 0 [expr {$half - 1}]] { lappend north [lindex $item 1] }
  foreach item [lrange $by_y $half end] { lappend south [lindex $item 1] }
  return [concat [serpentine_columns $north 0] [serpentine_columns $south 1]]
}

# split by location, across the wider spread each time, into groups of at most limit
proc bisect {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs {}
  set ys {}
  foreach item $items { lappend xs [lindex $item 0]; lappend ys [lindex $item 1] }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# the resizer would chain thousands of scan enables through weak buffers, so build the tree here:
# 24 loads a leaf buffer, 12 a buffer above, at the loads' centroid
proc fanout_tree {root pins prefix} {
  set loads {}
  foreach iterm $pins {
    lassign [center [$iterm getInst]] x y
    lappend loads [list $x $y $iterm]
  }
  set level 0
  while {[llength $loads] > 12} {
    set cell [lindex {BUFx4f BUFx8 BUFx12f BUFx12f BUFx12f} $level]
    set master [$::db findMaster ${cell}_ASAP7_75t_$::primary]
    set next {}
    set index 0
    foreach group [bisect $loads [expr {$level == 0 ? 24 : 12}]] {
      set net [odb::dbNet_create $::block "${prefix}_${level}_$index"]
      set x 0
      set y 0
      foreach load $group {
        [lindex $load 2] connect $net
        incr x [lindex $load 0]
        incr y [lindex $load 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [odb::dbInst_create $::block $master "${prefix}_buffer_${level}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    set loads $next
    incr level
  }
  foreach load $loads { [lindex $load 2] connect $root }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# one clock domain a chain, as SCAN_CHAINS lists them (clock:chain:chain). Each clock's registers go in
# stripes from west to east, or with SCAN_LAYOUT=rows in bands from north to south that run the strip's length.
set rows [expr {[env_list SCAN_LAYOUT] eq "rows"}]
set by_clock [scan_flops_by_clock]
set chains {}
set scan_flops {}
foreach group $::env(SCAN_CHAINS) {
  set numbers [lassign [split $group :] clock]
  if {![dict exists $by_clock $clock]} { error "no scan flops on $clock" }
  set flops [dict get $by_clock $clock]
  dict unset by_clock $clock
  lappend scan_flops {*}$flops
  set keyed {}
  foreach inst $flops { lappend keyed [list [lindex [center $inst] [expr {$rows ? 1 : 0}]] $inst] }
  set keyed [lsort -integer -index 0 $keyed]
  set share [expr {int(ceil([llength $keyed] / double([llength $numbers])))}]
  set stripe 0
  foreach number $numbers {
    set members {}
    foreach item [lrange $keyed [expr {$stripe * $share}] [expr {($stripe + 1) * $share - 1}]] { lappend members [lindex $item 1] }
    dict set chains $number [expr {$rows ? [chain_order_rows $members] : [chain_order $members]}]
    incr stripe
  }
}
if {[dict size $by_clock]} {
  error "scan flops on clocks without a chain: [dict keys $by_clock]"
}

# registers that the floorplan fixed are dont_touch, which also bars new connections
set untouchable {}
foreach inst $scan_flops {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}

# stitch QN to SI; SDFH has no Q, so every link inverts
set record [open $build/3_place.chains w]
set enables {}
dict for {chain members} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    lappend enables [$inst findITerm SE]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $record "$chain [$inst getName]"
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} { error "scan_out\[$chain\] is still driven; the floorplan frees it" }
  $port connect $previous
  puts "scan chain $chain: [llength $members] flops"
}
close $record

# scan enable tree
fanout_tree [[$block findBTerm scan_en] getNet] $enables scan_en

foreach inst $untouchable {
  $inst setDoNotTouch 1
}
