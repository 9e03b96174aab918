proc group_slack {group side} {
  set ends [find_timing_paths -path_group $group -path_delay $side -sort_by_slack -group_path_count 100000]
  set worst 1e30
  set total 0.0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {![llength $ends]} { return {- - 0} }
  return [list [format %.1f $worst] [format %.1f $total] [llength $ends]]
}

proc report_stage {stage} {
  set prefix $::build/$stage

  # slack by clock at each corner
  set summary [open $prefix.slack.txt w]
  puts $summary [format "%-12s %-6s %10s %12s %10s" group check wns_ps tns_ps endpoints]
  set groups {}
  foreach clock [all_clocks] { lappend groups [get_name $clock] }
  foreach group $groups {
    foreach side {max min} {
      lassign [group_slack $group $side] worst total count
      if {$count == 0} continue
      puts $summary [format "%-12s %-6s %10s %12s %10s" $group [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
    }
  }
  close $summary
  puts [exec cat $prefix.slack.txt]

  # worst paths of each clock, with their depth
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew input_pin} -digits 1 > $prefix.paths.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $prefix.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

  # cells by kind and flavor
  set counts [dict create cells 0 flops 0 taps 0 buffers 0 LVT 0 SLVT 0 RVT 0]
  set area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      continue
    }
    set name [$master getName]
    dict incr counts cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match TAPCELL* $name]} { dict incr counts taps }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> tag]} { dict incr counts [dict get {L LVT SL SLVT R RVT} $tag] }
  }
  set core [$::block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells [open $prefix.cells.txt w]
  dict for {key value} $counts { puts $cells "$key $value" }
  puts $cells [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
  puts $cells [format "cell_area_um2 %.1f" $area]
  puts $cells [format "utilization_pct %.1f" [expr {100.0 * $area / ($core_area - $macro_area)}]]
  close $cells
  puts [exec cat $prefix.cells.txt]
  if {[dict get $counts SLVT] > 0.35 * [dict get $counts cells]} { error "SLVT on more than 35% of cells" }
}
