source flow/scripts/load.tcl

# The estimator does not follow a level's clock balance, which edits the netlist after the first route
# (EST-0104), so the repair then runs in a session of its own, from the balanced database (GRT_REPAIR_FROM).
set repair_from [expr {[info exists ::env(GRT_REPAIR_FROM)] ? $::env(GRT_REPAIR_FROM) : ""}]
read_db $build/[expr {$repair_from eq "" ? "4_2_shift" : $repair_from}].odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
if {[file exists $level_dir/repair_setup.tcl]} {
  source $level_dir/repair_setup.tcl
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# routing resources: M2 carries the pin escapes and the rails' vias, so it keeps more in reserve
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_layer 0.25
if {[file exists $level_dir/route_setup.tcl]} {
  source $level_dir/route_setup.tcl
}

# first route, with its congestion report; a level's route setup may let it finish with overflow
set congestion_args {}
if {[info exists allow_congestion] && $allow_congestion} {
  lappend congestion_args -allow_congestion
}
if {[info exists congestion_iterations]} {
  lappend congestion_args -congestion_iterations $congestion_iterations
}
if {$repair_from eq ""} {
  global_route -congestion_report_file $build/5_1_congestion.rpt -verbose {*}$congestion_args
  write_db $build/5_1_first.odb

  # a level may balance its clock on the route's parasitics (route_balance.tcl), routing its new buffers itself
  if {[file exists $level_dir/route_balance.tcl]} {
    source $level_dir/route_balance.tcl
    write_db $build/5_1_balanced.odb
    set ::env(GRT_REPAIR_FROM) 5_1_balanced
    exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
    exit
  }
}

# repair on the routed parasitics; each round routes the changed nets again. A level may leave repair to the
# ECO on the routed database.
if {[info exists repair_after_route] && !$repair_after_route} {
  estimate_parasitics -global_routing
  source flow/scripts/report.tcl
  report_stage 5_1_grt
  write_db $build/5_1_grt.odb
  exit
}
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_design.rpt {*}$congestion_args

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# A level may ask for further rounds of setup repair (setup_repair_rounds in its route setup): the repair stops
# once its moves no longer gain on the parasitics that it started from, and a round on the changed nets routed
# again finds more.
set repair_rounds [expr {[info exists setup_repair_rounds] ? $setup_repair_rounds : 1}]
for {set round 2} {$round <= $repair_rounds} {incr round} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_round$round.rpt {*}$congestion_args
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100
}
# the same 10 ps of hold margin as after the tree
# a level may leave some paths to the ECO's hold repair (hold_setup.tcl)
if {[file exists $level_dir/hold_setup.tcl]} {
  source $level_dir/hold_setup.tcl
}
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt {*}$congestion_args
check_placement -verbose

# reports on the routed parasitics
estimate_parasitics -global_routing
source flow/scripts/report.tcl
report_stage 5_1_grt

write_db $build/5_1_grt.odb
