set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc place_macro_at {inst x y orientation} {
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
}

# instances by kind, keyed by bank or port number
foreach {kind master count} {partition rel_port 4 bitmap fakeram_256x128 4 context fakeram_256x64 4
                             wheel fakeregfile_128x64 8} {
  set found [instances_of $master]
  if {[llength $found] != $count} {
    error "floorplan: expected $count $kind instances ($master), found [llength $found]"
  }
  foreach inst $found {
    if {![regexp {g_(?:port|bank)\\?\[(\d)\\?\]} [$inst getName] -> number]} {
      error "floorplan: no port or bank number in [$inst getName]"
    }
    if {$kind eq "wheel"} {
      set kind_key [expr {[string match *wheel_odd* [$inst getName]] ? "wheel_odd" : "wheel_even"}]
    } else {
      set kind_key $kind
    }
    dict set macros $kind_key $number $inst
  }
}

lassign [master_size rel_port] partition_width partition_height
lassign [master_size fakeram_256x128] bitmap_width bitmap_height
lassign [master_size fakeram_256x64] context_width context_height
lassign [master_size fakeregfile_128x64] wheel_width wheel_height

# Macro origins sit on a 2.16 um grid in y, common to the rows (0.27) and the M4 tracks (0.048) that the SRAM pins
# use, and partitions on a 0.432 um grid in x, common to the sites (0.054) and their M5 pins (0.048).
set y_grid 2.16
set x_grid 0.432

# bands, south to north
set port_band 3.24
set partition_bottom [expr {$core_bottom + $port_band}]
set partition_top [expr {$partition_bottom + $partition_height}]
set bitmap_bottom [snap [expr {$core_bottom + 1.0}] $y_grid]
set context_bottom [expr {floor(($core_top - $context_height) / $y_grid) * $y_grid}]
set wheel_bottom [expr {floor(($core_top - $wheel_height) / $y_grid) * $y_grid}]
if {$context_bottom - $partition_top < 2.0} {
  error "floorplan: [format %.2f [expr {$context_bottom - $partition_top}]] um between the partitions and the context RAMs"
}

# Columns, west to east: the register column, then ports 0 and 1 with their bitmap RAMs back to back between them,
# and ports 2 and 3 as their mirror image, partitions 1 and 2 abutting. The crossbars put about 1,400 nets across the
# middle of the strip, so no SRAM stands there and the bank band keeps M2 and M4 as well as M6 for them. The
# register column takes the rest of the length.
set pin_channel 6.816
set back_gap 1.088
set jog_gap 10.8

# the pin channels take what it costs to keep the partitions' origins on the grid
set pair [expr {$partition_width + 2 * $pin_channel + 2 * $bitmap_width + $back_gap}]
set pin_channel [expr {$pin_channel + ([snap_up $pair $x_grid] - $pair) / 2}]
set pair [snap_up $pair $x_grid]
set first_partition [expr {floor(($core_right - 2 * $pair - 2 * $partition_width) / $x_grid + 1e-9) * $x_grid}]
set register_column [expr {$first_partition - $core_left}]
if {$register_column < 20.0} {
  error "floorplan: a register column of [format %.3f $register_column] um"
}
set partition_x [list $first_partition [expr {$first_partition + $pair}] \
  [expr {$first_partition + $pair + $partition_width}] [expr {$first_partition + 2 * $pair + $partition_width}]]

# partitions in port order at R0, MAC pins south
for {set port 0} {$port < 4} {incr port} {
  set x [lindex $partition_x $port]
  place_macro_at [dict get $macros partition $port] $x $partition_bottom R0
  dict set spans $port [list $x [expr {$x + $partition_width}]]
}

# bitmap RAMs beside their partition across the pin channel, pins facing it: east of ports 0 and 2, west of 1 and 3
foreach {bank side} {0 east 1 west 2 east 3 west} {
  lassign [dict get $spans $bank] west east
  if {$side eq "east"} {
    place_macro_at [dict get $macros bitmap $bank] [expr {$east + $pin_channel}] $bitmap_bottom R0
  } else {
    place_macro_at [dict get $macros bitmap $bank] [expr {$west - $pin_channel - $bitmap_width}] $bitmap_bottom MY
  }
}

# Bank band: the context RAM at the band's outer end, clear of the bitmap column by the jog gap, pins facing the
# bank logic, and the wheel RAMs back to back over the partition's middle. The routing channel runs below the
# context and wheel RAMs, and wires that pass a bitmap column and then a context RAM change height in the gap.
set wheel_gap 1.08
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [dict get $spans $bank] west east
  if {$bank < 2} {
    place_macro_at [dict get $macros context $bank] [snap [expr {$west + $jog_gap}] $x_grid] $context_bottom MY
  } else {
    set x [snap [expr {$east - $jog_gap - $context_width}] $x_grid]
    place_macro_at [dict get $macros context $bank] $x $context_bottom R0
  }
  set middle [expr {($west + $east) / 2}]
  set x [snap [expr {$middle - $wheel_gap / 2 - $wheel_width}] 0.048]
  place_macro_at [dict get $macros wheel_even $bank] $x $wheel_bottom R0
  place_macro_at [dict get $macros wheel_odd $bank] [expr {$x + $wheel_width + $wheel_gap}] $wheel_bottom MY
}

# keep-outs: tap insertion cuts the rows this far from every macro
set macro_rows_halo {1.08 0.54}

# A band along each SRAM's pin edge is kept for its hold buffers. The blockage is soft: global placement keeps
# logic out of it and legalization may still use it, where a partial-density blockage is a hard one in the
# legalizer and failed every tap in it.
set hold_band 3.24
foreach inst [concat [dict values [dict get $macros bitmap]] [dict values [dict get $macros context]] \
    [dict values [dict get $macros wheel_even]] [dict values [dict get $macros wheel_odd]]] {
  set box [$inst getBBox]
  set south [ord::dbu_to_microns [$box yMin]]
  set north [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[ord::dbu_to_microns [$box xMax]] + [lindex $macro_rows_halo 0]}]
    create_blockage -region [list $edge $south [expr {$edge + $hold_band}] $north] -soft
  } else {
    set edge [expr {[ord::dbu_to_microns [$box xMin]] - [lindex $macro_rows_halo 0]}]
    create_blockage -region [list [expr {$edge - $hold_band}] $south $edge $north] -soft
  }
}

# pins: MAC ports below their partition
for {set port 0} {$port < 4} {incr port} {
  lassign [dict get $spans $port] west east
  set_io_pin_constraint -region bottom:[format %.3f $west]-[format %.3f $east] \
    -pin_names [get_ports [list rx_event${port}* rx_fclk$port rx_rst_n$port tx_record${port}* tx_fclk$port]]
}

# transport and core clock on the north edge, over banks 1 and 2
set transport_west [expr {([lindex [dict get $spans 1] 0] + [lindex [dict get $spans 1] 1]) / 2}]
set transport_east [expr {([lindex [dict get $spans 2] 0] + [lindex [dict get $spans 2] 1]) / 2}]
set_io_pin_constraint -region top:[format %.3f $transport_west]-[format %.3f $transport_east] \
  -pin_names [get_ports {core_clk core_rst_n te_*}]

# register port and test on the west end
set_io_pin_constraint -region left:* -pin_names [get_ports {axi_* scan_*}]
place_pins -hor_layers M4 -ver_layers M5

# The top's own scan outputs have no net until the chains are stitched, so the pin placer leaves them out.
# They take the free M4 tracks nearest the top of the west edge.
set used {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [[$block getDieArea] xMin]} { lappend used [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
  }
}
set track [ord::microns_to_dbu 0.048]
set slot [expr {[ord::microns_to_dbu 0.012] + int(([ord::microns_to_dbu $core_top] - [ord::microns_to_dbu 0.012]) / $track) * $track}]
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} continue
  if {![string match scan_out* [$bterm getName]]} { error "floorplan: pin [$bterm getName] was not placed" }
  while {$slot in $used || [expr {$slot + $track}] in $used || [expr {$slot - $track}] in $used} {
    set slot [expr {$slot - $track}]
  }
  place_pin -pin_name [$bterm getName] -layer M4 -location [list 0.042 [ord::dbu_to_microns $slot]] -pin_size {0.084 0.024}
  lappend used $slot
  set slot [expr {$slot - 2 * $track}]
}

# utilization: the top's cells and SRAMs over the top's core less the partitions
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "rel_port"} continue
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set top_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - 4 * $partition_width * $partition_height}]
puts [format "floorplan: partitions %.2f to %.2f um, bank band %.2f um, pin channel %.3f um, register column %.3f um" \
  $partition_bottom $partition_top [expr {$core_top - $partition_top}] $pin_channel $register_column]
puts [format "floorplan: top cells %.0f um2, SRAMs %.0f um2, top area %.0f um2, utilization %.1f%%" \
  $cell_area $sram_area $top_area [expr {100 * ($cell_area + $sram_area) / $top_area}]]
