source flow/scripts/load.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
# a level may read its constraints after the parasitics, as sign-off does (CONSTRAINTS_ON_PARASITICS, see eco.tcl)
set parasitics_first [expr {[info exists ::env(CONSTRAINTS_ON_PARASITICS)] && $::env(CONSTRAINTS_ON_PARASITICS) == 1}]
if {$parasitics_first} {
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
}
read_constraints $::env(SDC_FUNC)
if {[file exists $level_dir/repair_setup.tcl]} {
  source $level_dir/repair_setup.tcl
}
if {!$parasitics_first} {
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
}

# cells and utilization without the fillers, which this session does not write back
remove_fillers
source flow/scripts/report.tcl
report_stage 6_final
report_clock_latency -digits 1 > $build/6_final.latency.txt
report_clock_skew -digits 1 >> $build/6_final.latency.txt
