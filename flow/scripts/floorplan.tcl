source flow/scripts/load.tcl

read_verilog $build/1_synth.v
link_design $design
read_constraints $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set primary [flavor_tag [lindex $::env(VT_LIST) 0]]

# synchronizer and scan pipeline flops as the database names them, with escaped brackets
proc flop_list {path} {
  set channel [open $path]
  set names {}
  foreach name [split [string trim [read $channel]] "\n"] {
    lappend names [string map {\[ \\\[ \] \\\]} $name]
  }
  close $channel
  return $names
}
set synchronizers [flop_list $build/1_synth.sync]
set pipeline [flop_list $build/1_synth.pipeline]

# core size from the cells with their scan twins, and the taps
if {[llength [env_list DIE_AREA]]} {
  initialize_floorplan -site $site -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
} else {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[regsub {^DFFHQN(x[123]_ASAP7_75t_.*)$} [$master getName] {SDFH\1} twin]
        && [$inst getName] ni $synchronizers && [$inst getName] ni $pipeline} {
      set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set aspect $::env(CORE_ASPECT)
  set margin $::env(CORE_MARGIN)
  set core_area [expr {$cell_area / $utilization}]
  # taps: two end caps a row and one tap every 50 um of it, in the checkerboard of the platform's 25 um
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [expr {sqrt($core_area / $aspect)}]
    set rows [expr {int(ceil($core_width * $aspect / $row_height))}]
    set taps [expr {$rows * (2 + $core_width / 50.0)}]
    set core_area [expr {($cell_area + $taps * 0.108 * $row_height) / $utilization}]
  }
  # widths on the 0.432 um grid that rows and M5 tracks share, and an even number of rows
  set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.432) * 0.432}]
  set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
  set core_width [format %.3f $core_width]
  set core_height [format %.3f $core_height]
  set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
  set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
  puts [format "cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
source $platform/openRoad/make_tracks.tcl

# scan flops
source flow/scripts/scan_swap.tcl

# pins, macros and fixed cells of the level
source $level_dir/floorplan.tcl

# taps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_$primary
# a level with macros may set its own row halo in its floorplan
if {![info exists macro_rows_halo]} { set macro_rows_halo {2 2} }
set ::env(MACRO_ROWS_HALO_X) [lindex $macro_rows_halo 0]
set ::env(MACRO_ROWS_HALO_Y) [lindex $macro_rows_halo 1]
source $platform/openRoad/tapcell.tcl

# power grid
source $level_dir/pdn.tcl
pdngen

# utilization: standard cells and taps over the core, macros left out
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open $build/2_floorplan.util.txt w]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $report
puts [exec cat $build/2_floorplan.util.txt]

write_db $build/2_floorplan.odb
