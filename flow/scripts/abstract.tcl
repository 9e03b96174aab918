set view $::env(ABSTRACT_VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
}
source flow/scripts/load.tcl
read_db $build/3_place.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  exit
}

# one corner in this session, and no driver on the clock ports, which would count into every arc
set ::timing_model_view 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
