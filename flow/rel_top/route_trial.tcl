source flow/scripts/load.tcl
read_db $build/3_place.odb
set block [ord::get_db_block]

# layers and the platform's capacity margin
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
source $level_dir/route_setup.tcl

# Clock nets have no tree before clock tree synthesis, and one of thousands of sinks stops or swamps the router
# (GRT-0229), so this session leaves them out by disconnecting their sinks. Nothing of it is written back.
set skipped {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] ne "CLOCK" && [llength [$net getITerms]] < 1000} continue
  lappend skipped "[$net getName] ([llength [$net getITerms]] pins)"
  foreach iterm [$net getITerms] { $iterm disconnect }
}
puts "route trial: left out [join $skipped {, }]"

global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build/3_place.congestion.rpt
