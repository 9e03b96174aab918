set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set port_row_y [expr {$core_bottom + 2 * 0.27}]

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

# Synthesis gives one tie cell of each kind, whose nets spanned the strip (the reset synchronizers' SETN at 1.2 ns of
# slew), so each load gets a tie cell of its own beside it
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/$cell/$port
}

# The tree builder would put the SRAMs on the partitions' macro tree and clock them well before the top's
# registers, so their clock pins leave the net here and join the register tree afterwards.
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] != 24} { error "[llength $sram_clock_pins] SRAM clock pins, not 24" }

# The tree builder balances the partitions against the top's registers without their internal latency and
# delayed them by 17 buffers, so their clock pins get a trunk of their own after the tree. The divider's scan
# input also leaves, because alone on the macro tree it would get the same delay chain.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rel_port"} continue
  set iterm [$inst findITerm core_clk]
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

# The divider's register and the mux's scan input leave too: behind the register, its inverter, the mux and
# the axi_clk tree, the register file would be clocked 350 ps after the core registers that it exchanges data
# with, so the divider gets the earliest clock that a trunk of its own can give.
set divider_mux [$block findInst u_clock_div.u_mux.u_mux]
set divider_register [net_driver [[[net_driver [[$divider_mux findITerm A1] getNet]] findITerm A] getNet]]
if {$divider_register eq "NULL" || ![[$divider_register getMaster] isSequential]} { error "no divider register behind the mux" }
set divider_clock_pin [$divider_register findITerm CLK]
[net_driver [[$divider_mux findITerm A1] getNet]] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
set divider_scan_pin [$divider_mux findITerm B1]
$divider_clock_pin disconnect
$divider_scan_pin disconnect

# MAC port buffers: one cell of a kind on every data bit and on tx_fclk, in the port band below the partition
# pins, so that records and their clock keep the partition's window at the top's pins
set mac_buffer BUFx4f_ASAP7_75t_L
set mac_cells {}
for {set port 0} {$port < 4} {incr port} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^(rx_event|tx_record)${port}\\\[|^tx_fclk${port}\$" $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set tag [string map {\[ _ \] ""} $name]
    insert_buffer -net [$net getName] -buffer_cell $mac_buffer -location [list [pin_x $bterm] $port_row_y] \
      -buffer_name mac_buffer_$tag -net_name mac_net_$tag
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend mac_cells [net_driver $net]
    } else {
      lappend mac_cells [[lindex [$net getITerms] 0] getInst]
    }
  }
}
if {[llength $mac_cells] != 4 * (72 + 40 + 1)} { error "[llength $mac_cells] MAC port buffers" }
foreach inst $mac_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# rx_fclk runs straight to the partition's own input buffer 4 um away: a top buffer would take the capture
# flops past their 150 ps insertion budget
set clock_nets [lsearch -all -inline -not -glob $clock_nets rx_fclk*]
foreach port {0 1 2 3} {
  [[$block findBTerm rx_fclk$port] getNet] setDoNotTouch 1
}

# other ports; scan_en and scan_mode are held by case analysis, so buffer_ports skips them
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input -net_name ${port}_input_net
}

# the divided register clock gets its own tree behind the divider's mux
lappend clock_nets axi_clk
