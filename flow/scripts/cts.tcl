source flow/scripts/load.tcl

read_db $build/3_place.odb
read_constraints $::env(SDC_FUNC)
if {[file exists $level_dir/repair_setup.tcl]} {
  source $level_dir/repair_setup.tcl
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# the platform's clock wire is an average of all layers; trees run on M5
set_wire_rc -clock -layer M5

# the tree builder takes the nets of the clock ports, and the level's setup may add its own
set clock_nets {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    lappend clock_nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  }
}
set clock_nets [lsort -unique [lmap net $clock_nets { $net getName }]]
if {[file exists $level_dir/cts_setup.tcl]} {
  source $level_dir/cts_setup.tcl
}

# clock trees; a second call in the same session stops in the tool's characterization (CTS-0065), so all nets go in one
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -apply_ndr none
if {[file exists $level_dir/cts_post.tcl]} {
  source $level_dir/cts_post.tcl
}
detailed_placement
write_db $build/4_1_tree.odb

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
if {[file exists $level_dir/repair_setup.tcl]} {
  source $level_dir/repair_setup.tcl
}
set_wire_rc -clock -layer M5

# electrical, setup and hold repair; hold binds at ff
estimate_parasitics -placement
repair_electrical
repair_timing -setup -repair_tns 100
# 10 ps of hold margin, because the top's flat timing reads hold inside a block a few ps worse
# a level may leave some paths to the ECO's hold repair (hold_setup.tcl)
if {[file exists $level_dir/hold_setup.tcl]} {
  source $level_dir/hold_setup.tcl
}
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# reports, clocks propagated
estimate_parasitics -placement
source flow/scripts/report.tcl
report_stage 4_cts
report_clock_latency -digits 1 > $build/4_cts.latency.txt
report_clock_skew -digits 1 >> $build/4_cts.latency.txt

write_db $build/4_cts.odb
