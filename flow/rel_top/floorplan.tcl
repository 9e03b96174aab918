# strip outline
# This replaces the outline that the stage made from a utilization, and so makes the tracks again.
set die_width 638.28
set die_height 106.38
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 0.27

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

proc snap {value grid {offset 0}} {
  return [expr {round(($value - $offset) / $grid) * $grid + $offset}]
}

# instances
set partitions [instances_of rel_port]
set bitmaps [instances_of fakeram_256x128]
set contexts [instances_of fakeram_256x64]
set wheels [instances_of fakeregfile_128x64]
foreach {kind list count} [list partitions $partitions 4 bitmap $bitmaps 4 context $contexts 4 wheel $wheels 8] {
  if {[llength $list] != $count} {
    error "floorplan: expected $count $kind instances, found [llength $list]"
  }
}

lassign [master_size rel_port] partition_width partition_height
lassign [master_size fakeram_256x128] bitmap_width bitmap_height
lassign [master_size fakeram_256x64] context_width context_height
lassign [master_size fakeregfile_128x64] wheel_width wheel_height

# bands, south to north
set io_band 3.24
set channel 12.0
set macro_halo 1.0
set pin_halo 0.54
set hold_band 3.24
set wheel_gap 4.32

set partition_bottom [expr {$core_bottom + $io_band}]
set partition_top [expr {$partition_bottom + $partition_height}]
set wheel_bottom [expr {$partition_top + $wheel_gap}]
set sram_bottom [expr {$core_bottom + floor(($core_top - $bitmap_width - $core_bottom) / $row_height) * $row_height}]
if {$sram_bottom - $pin_halo - $hold_band < $wheel_bottom + $wheel_width} {
  error "floorplan: the bank band between [format %.2f $partition_top] and [format %.2f $sram_bottom] um is too low"
}

# partitions in port order, west to east, at R0
set pitch [expr {$partition_width + $channel}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set partition_left [snap [expr {($core_left + $core_right - $row_width) / 2}] 0.048]
if {$partition_left < $core_left} {
  error "floorplan: four partitions and their channels need [format %.2f $row_width] um, the core has [format %.2f [expr {$core_right - $core_left}]]"
}
set port 0
foreach name $partitions {
  set x [expr {$partition_left + $port * $pitch}]
  place_inst -name $name -location [list $x $partition_bottom] -orientation R0 -status FIRM
  lappend partition_spans [list $x [expr {$x + $partition_width}]]
  incr port
}

# channels hold no cells
for {set port 1} {$port < 4} {incr port} {
  set west [lindex $partition_spans [expr {$port - 1}] 1]
  set east [lindex $partition_spans $port 0]
  create_blockage -region [list $west $partition_bottom $east $partition_top]
  lappend channels [list $west $east]
}

# SRAM band: bitmap and context of bank N above partition N, pins south.
# The west and east pairs of banks move apart to open a gap for the transport pins.
set group_width [expr {$bitmap_height + 2 * $macro_halo + $context_height}]
set spread 7.0
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [lindex $partition_spans $bank] west east
  set shift [expr {$bank < 2 ? -$spread : $spread}]
  set x [snap [expr {($west + $east - $group_width) / 2 + $shift}] 0.048 0.024]
  place_inst -name [lindex $bitmaps $bank] -location [list $x $sram_bottom] -orientation R90 -status FIRM
  set x [snap [expr {$x + $bitmap_height + 2 * $macro_halo}] 0.048 0.024]
  place_inst -name [lindex $contexts $bank] -location [list $x $sram_bottom] -orientation R90 -status FIRM
  lappend sram_spans [list [expr {$x - $bitmap_height - 2 * $macro_halo}] [expr {$x + $context_height}]]
}

# wheel RAMs side by side at the west of each bank column, pins south, the wheel engine to their east
for {set bank 0} {$bank < 4} {incr bank} {
  set x [snap [expr {[lindex $partition_spans $bank 0] + $macro_halo}] 0.048 0.024]
  foreach name [lrange $wheels [expr {2 * $bank}] [expr {2 * $bank + 1}]] {
    place_inst -name $name -location [list $x $wheel_bottom] -orientation R90 -status FIRM
    set x [snap [expr {$x + $wheel_height + 2 * $macro_halo}] 0.048 0.024]
  }
}

# rows stop at the halos, and the channels keep none
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel west east
    if {[$box xMin] >= $west * $dbu && [$box xMax] <= $east * $dbu
        && [$box yMin] >= $partition_bottom * $dbu && [$box yMax] <= $partition_top * $dbu} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# keep-outs: a light band below every pin edge leaves room for hold buffers
foreach name [concat $bitmaps $contexts $wheels] {
  set box [[$block findInst $name] getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set edge [expr {[$box yMin] / double($dbu) - $pin_halo}]
  create_blockage -region [list $west [expr {$edge - $hold_band}] $east $edge] -max_density 50
}

# pins: transport on the north edge between the two middle banks
set gap_west [expr {[lindex $sram_spans 1 1] + $macro_halo}]
set gap_east [expr {[lindex $sram_spans 2 0] - $macro_halo}]
set_io_pin_constraint -region top:[format %.3f $gap_west]-[format %.3f $gap_east] \
  -pin_names [get_ports {core_clk core_rst_n te_*}]

# register port and test on the west end
set_io_pin_constraint -region left:* -pin_names [get_ports {axi_* scan_*}]

# each MAC port below its partition
for {set port 0} {$port < 4} {incr port} {
  lassign [lindex $partition_spans $port] west east
  set_io_pin_constraint -region bottom:[format %.3f $west]-[format %.3f $east] \
    -pin_names [get_ports [list rx_event${port}* rx_fclk$port rx_rst_n$port tx_record${port}* tx_fclk$port]]
}
place_pins -hor_layers M4 -ver_layers M5

# utilization: the top's cells and SRAMs over the top's core less partitions and channels
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "rel_port"} continue
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set partition_area [expr {$row_width * $partition_height}]
set top_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $partition_area}]
puts [format "floorplan: die %.2f x %.2f um, partitions at %.2f to %.2f um, bank band %.2f um, SRAM band %.2f um" \
  $die_width $die_height $partition_bottom $partition_top [expr {$sram_bottom - $partition_top}] [expr {$core_top - $sram_bottom}]]
puts [format "floorplan: top cells %.0f um2, SRAMs %.0f um2, top area %.0f um2, utilization %.1f%%" \
  $cell_area $sram_area $top_area [expr {100 * ($cell_area + $sram_area) / $top_area}]]
