source flow/scripts/load.tcl

read_db $build/$::env(SHIFT_INPUT).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

# In shift, both sides of each FIFO and the reset synchronizers run on the one test clock, so their crossings and
# resets get hold checks that the functional constraints leave out. The margin stays below the functional repair's,
# because the chains' own paths already have that one and 15 ps here took 1,611 buffers.
estimate_parasitics -placement
# A level's shift_setup.tcl may correct this session's reading of its test clocks, on the estimates just made; both
# corners are loaded here.
set shift_parasitics_ready 1
set shift_corners 2
if {[file exists $level_dir/shift_setup.tcl]} {
  source $level_dir/shift_setup.tcl
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min > $build/$::env(SHIFT_OUTPUT).shift.txt
report_worst_slack -max >> $build/$::env(SHIFT_OUTPUT).shift.txt
report_tns -min >> $build/$::env(SHIFT_OUTPUT).shift.txt
puts [exec cat $build/$::env(SHIFT_OUTPUT).shift.txt]

write_db $build/$::env(SHIFT_OUTPUT).odb
