# Slack by clock group with one corner loaded, as sign-off times it. With both corners in one session (the final
# report), OpenSTA gives a divided clock's latency up to its divider from the other corner, so that report misreads
# the top's axi_clk and axi_aclk paths; this one does not.
set ::env(CORNERS) $::env(REPORT_CORNER)
source flow/scripts/load.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
# a level may read its constraints after the parasitics, as sign-off does (CONSTRAINTS_ON_PARASITICS, see eco.tcl)
set parasitics_first [expr {[info exists ::env(CONSTRAINTS_ON_PARASITICS)] && $::env(CONSTRAINTS_ON_PARASITICS) == 1}]
if {$parasitics_first} {
  read_spef $build/6_final_$::env(REPORT_CORNER).spef
}
read_constraints $::env(SDC_FUNC)
if {[file exists $level_dir/repair_setup.tcl]} {
  source $level_dir/repair_setup.tcl
}
if {!$parasitics_first} {
  read_spef $build/6_final_$::env(REPORT_CORNER).spef
}
source flow/scripts/report.tcl

set out [open $build/6_final.corner_$::env(REPORT_CORNER).txt w]
puts $out "# corner $::env(REPORT_CORNER) alone, func, extracted parasitics"
puts $out [format "%-12s %-6s %10s %12s %10s" group check wns_ps tns_ps endpoints]
foreach clock [all_clocks] {
  set group [get_name $clock]
  foreach side {max min} {
    lassign [group_slack $group $side] worst total count
    if {$count == 0} continue
    puts $out [format "%-12s %-6s %10s %12s %10s" $group [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $count]
  }
}
close $out
puts [exec cat $build/6_final.corner_$::env(REPORT_CORNER).txt]
report_checks -path_delay max -group_path_count 3 -digits 1 > $build/6_final.corner_$::env(REPORT_CORNER).paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/6_final.corner_$::env(REPORT_CORNER).paths.txt
