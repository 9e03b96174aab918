# Writes the placement estimate of every net of a routed database as SPEF (both corners), for comparison with its
# extraction by scripts/estimate_fit.py. The estimate takes the platform's wire values, as the ECO's repair starts
# from them before its level's eco_setup.tcl.
# env: ESTIMATE_INPUT (a database in the build folder), ESTIMATE_OUT (the SPEF path; _ss and _ff are added to it)
source flow/scripts/load.tcl
foreach name {ESTIMATE_INPUT ESTIMATE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "estimate_spef: $name is not set" }
}
read_db $build/$::env(ESTIMATE_INPUT).odb
set ::clock_tree_built 1
remove_fillers
read_constraints $::env(SDC_FUNC)
source $::platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
foreach corner {ss ff} {
  if {![file exists $::env(ESTIMATE_OUT)_$corner.spef]} {
    error "estimate_spef: $::env(ESTIMATE_OUT)_$corner.spef not written"
  }
}
puts "estimate_spef: $::env(ESTIMATE_OUT)_ss.spef and _ff.spef written"
