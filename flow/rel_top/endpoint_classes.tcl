# usage: CLASS_STAGE=5_1_grt openroad -no_init -exit flow/rel_top/endpoint_classes.tcl (with the flow's environment)
# Setup misses at SS on a globally routed database, by where their worst path starts and ends, so that the classes
# of paths can be read from one table.
set ::env(CORNERS) ss
source flow/scripts/load.tcl
set stage $::env(CLASS_STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -global_routing

proc place_of {name} {
  foreach {pattern class} {
    {^scan_pipe_} scan_pipeline {^scan_} scan_port {^te_} transport_port {^axi_} axi_port {^g_port\[(\d)\]\.u_port} partition
    {^g_bank\[(\d)\]} bank {^u_regfile} regfile {^u_send} send_path {^u_retx} retx_arbiter {^u_counters} counters
    {^(bank_ret|ret_)} return_bus {^u_frame} frame
  } {
    if {[regexp $pattern $name]} { return $class }
  }
  return other
}

set classes [dict create]
set examples [dict create]
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
  -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[place_of $start] -> [place_of $end]"
  set slack [get_property $path slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 0.0 0.0]
    dict set examples $key [list $start $end]
  }
  lassign [dict get $classes $key] count worst total
  dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set rows {}
dict for {key value} $classes { lappend rows [list $key {*}$value] }
puts [format "%-34s %9s %10s %12s" class endpoints worst_ps tns_ps]
foreach row [lsort -real -index 3 $rows] {
  lassign $row key count worst total
  puts [format "%-34s %9d %10.1f %12.1f" $key $count $worst $total]
}
puts "setup misses at SS on $stage: [llength $paths] endpoints"

# the worst path of the three classes with the most slack lost
foreach row [lrange [lsort -real -index 3 $rows] 0 2] {
  lassign [dict get $examples [lindex $row 0]] start end
  puts "worst of [lindex $row 0]:"
  report_checks -path_delay max -to [get_pins -quiet $end] -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1
}
