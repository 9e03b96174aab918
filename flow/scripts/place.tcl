source flow/scripts/load.tcl

read_db $build/2_floorplan.odb
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# level's own regions and blockages
if {[file exists $level_dir/place_setup.tcl]} {
  source $level_dir/place_setup.tcl
}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# level's own moves on the global placement, which detailed placement legalizes
if {[file exists $level_dir/place_post.tcl]} {
  source $level_dir/place_post.tcl
}

# scan chains by location
source flow/scripts/scan_stitch.tcl

# electrical and setup repair, then legalization
estimate_parasitics -placement
repair_electrical
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at ss, clocks still ideal
estimate_parasitics -placement
source flow/scripts/report.tcl
report_stage 3_place

write_db $build/3_place.odb
