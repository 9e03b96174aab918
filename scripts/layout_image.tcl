# usage: DATABASE=... BOXES=... [CONGESTION=...] openroad -no_init -exit scripts/layout_image.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc cone_end {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^(DFF|SDF|ICG|TAPCELL)} [$master getName]]
}

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}]
}

# registers of bank N by name, with its return bus and its port's return registers, which flat synthesis
# names by bus bit at the top
set owner [dict create]
foreach {bus width} {bank_ret_window 128 bank_ret_psn 24 bank_ret_expected 24 bank_ret_conn 10 bank_ret_status 2
                     bank_ret_port 2 bank_port_grant 4 bank_lateness 8 bank_stat 5
                     ret_window 128 ret_psn 24 ret_expected 24 ret_conn 10 ret_status 2 ret_valid 1
                     ret_advanced 1 ret_ack_request 1} {
  dict set bus_widths $bus $width
}
foreach inst [$block getInsts] {
  if {![cone_end $inst]} continue
  if {[regexp {^g_bank\\\[(\d)\\\]\.} [$inst getName] -> bank]} {
    dict set owner $inst $bank
  } elseif {[regexp {^([a-z_]+)\\\[(\d+)\\\]} [$inst getName] -> bus bit] && [dict exists $bus_widths $bus]} {
    dict set owner $inst [expr {$bit / [dict get $bus_widths $bus]}]
  }
}

# logic whose every path ends at one bank's registers belongs to that bank
set reach [dict create]
dict for {inst unit} $owner {
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
  }
  for {set next 0} {$next < [llength $pending]} {incr next} {
    foreach driver [[lindex $pending $next] getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[cone_end $cell]} continue
      if {[dict exists $reach $cell]} {
        if {[dict get $reach $cell] in [list $unit shared]} continue
        dict set reach $cell shared
      } else {
        dict set reach $cell $unit
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
      }
    }
  }
}
set bank_of [dict merge $reach $owner]

# span of each bank: its partition and the pin channel to its bitmap RAM, on whichever side the RAM stands
for {set bank 0} {$bank < 4} {incr bank} {
  set partition [[$block findInst "g_port\\\[$bank\\\].u_port"] getBBox]
  set bitmap [[$block findInst "g_bank\\\[$bank\\\].u_bank.u_bitmap.u_ram"] getBBox]
  set west [expr {min([$partition xMin], [$bitmap xMax])}]
  set east [expr {max([$partition xMax], [$bitmap xMin])}]
  dict set spans $bank [list $west $east]
}

set channel [open $::env(BOXES) w]
puts $channel "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst getPlacementStatus] eq "NONE" || [string match TAPCELL* $name]} continue
  if {$name eq "rel_port"} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[dict exists $bank_of $inst] && [dict get $bank_of $inst] ne "shared"} {
    set bank [dict get $bank_of $inst]
    set kind bank$bank
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [dict get $spans $bank] west east
    dict incr counted $bank
    if {$x >= $west && $x <= $east} { dict incr inside $bank }
  } else {
    set kind cell
  }
  puts $channel "$kind [microns [$inst getBBox]]"
}

# overflowing gcells from the global-route trial's report
if {[info exists ::env(CONGESTION)] && [file exists $::env(CONGESTION)]} {
  set report [open $::env(CONGESTION)]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      puts $channel "overflow $x0 $y0 $x1 $y1"
    }
  }
  close $report
}
close $channel

for {set bank 0} {$bank < 4} {incr bank} {
  if {![dict exists $counted $bank]} continue
  set share [expr {[dict exists $inside $bank] ? [dict get $inside $bank] : 0}]
  puts [format "bank %d: %d of %d cells within its partition's span and pin channel (%.1f%%)" \
    $bank $share [dict get $counted $bank] [expr {100.0 * $share / [dict get $counted $bank]}]]
}
