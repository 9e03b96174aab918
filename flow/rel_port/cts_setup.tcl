set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set row_y2 [expr {$core_bottom + 2 * 0.27}]
set row_y4 [expr {$core_bottom + 4 * 0.27}]

proc bterm_bits {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}

proc clock_pin {inst} {
  return [get_pins [$inst getName]/CLK]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

# a net and the buffers and nets that drive it, back to a port or another cell
proc chain_to {net} {
  set found {}
  while 1 {
    lappend found $net
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $found }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc hold_chain {items} {
  foreach item $items { $item setDoNotTouch 1 }
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# capture flops, one behind each rx_event pin
set capture {}
foreach bterm [bterm_bits rx_event*] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} { lappend capture [$iterm getInst] }
  }
}
if {[llength $capture] != 72} { error "[llength $capture] capture flops, not 72" }

# launch flops behind tx_record, through the inverter and buffer that placement left; tied bits have none
set launch {}
set launch_path {}
foreach bterm [bterm_bits tx_record*] {
  set path [chain_to [$bterm getNet]]
  set driver [net_driver [lindex $path end]]
  if {[[$driver getMaster] isSequential]} { lappend launch $driver }
  lappend launch_path {*}$path
}
set launch [lsort -unique $launch]

# the floorplan fixed these flops as dont_touch, which also bars buffers on their pins while the trees are built
foreach inst [concat $capture $launch] { $inst setDoNotTouch 0 }

# Inserted nets are named apart from their buffers: where the two names meet, the SPEF's node names read as pins
# (STA-1652) and those nets lose their parasitics.

# rx_fclk input buffer at the pin, ahead of the clock mux
set mux [$block findInst u_rx_clock_mux.u_mux]
set rx_pin [[$block findBTerm rx_fclk] getBBox]
set rx_x [ord::dbu_to_microns [$rx_pin xMin]]
insert_buffer -net rx_fclk -buffer_cell BUFx6f_ASAP7_75t_L -location [list $rx_x $core_bottom] \
  -buffer_name rx_clock_input -net_name rx_clock_input_net

# The mux goes beside the pin, where the capture root and the forks will stand. Global placement sees only its select
# nets, which put it 27 um up in the core once the reset edge copies joined scan_mode (166 ps of capture insertion at SS
# against the limit of 150).
$mux setLocation [ord::microns_to_dbu [expr {$rx_x - 1.5}]] [ord::microns_to_dbu $row_y2]

# The mux drives only the capture root and two forks for the rest, because its AO22x2 output is weak and every fF on
# it delays the capture flops. The tool builds a tree under each fork, for the west and the east half of the other
# MAC-side flops. Two trees of about 600 flops need one level less than one of 1,200, which keeps their mean arrival,
# which the port budgets count from, near the capture flops'. The forks are a size that the tool does not use itself,
# because it skips a net whose driver is one of its own buffers (CTS-0105).
set rx_clk [[$mux findITerm Y] getNet]
set capture_pins [lmap inst $capture { clock_pin $inst }]
set launch_pins [concat [lmap inst $launch { clock_pin $inst }] [get_pins u_tx_clock.u_buffer/A]]
set other_pins {}
foreach iterm [$rx_clk getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ni $capture_pins && $pin ni $launch_pins} { lappend other_pins [list [center_x $inst] $pin] }
  }
}
set other_pins [lmap item [lsort -real -index 0 $other_pins] { lindex $item 1 }]
set half [expr {[llength $other_pins] / 2}]
set fork_nets {}
foreach side {west east} pins [list [lrange $other_pins 0 [expr {$half - 1}]] [lrange $other_pins $half end]] \
    offset {1.0 2.0} {
  insert_buffer -net [$rx_clk getName] -load_pins $pins -buffer_cell BUFx10_ASAP7_75t_L \
    -location [list [expr {$rx_x + $offset}] $row_y2] -buffer_name mac_clock_$side -net_name mac_clock_${side}_net
  lappend fork_nets [get_name [get_nets -of_objects [lindex $pins 0]]]
}
set fork_net [lindex $fork_nets 1]
set clock_nets [lsearch -all -inline -not -exact $clock_nets rx_fclk]
lappend clock_nets {*}$fork_nets

# capture tree: a root beside the mux and one leaf for each half of the row
insert_buffer -net [$rx_clk getName] -load_pins $capture_pins -buffer_cell BUFx12_ASAP7_75t_L \
  -location [list $rx_x $row_y2] -buffer_name capture_clock_root -net_name capture_clock_root_net
set capture_root_net [get_name [get_nets -of_objects [lindex $capture_pins 0]]]
set by_x [lsort -real -index 0 [lmap inst $capture { list [center_x $inst] $inst }]]
foreach side {west east} half [list [lrange $by_x 0 35] [lrange $by_x 36 71]] {
  set x [mean [lmap item $half { lindex $item 0 }]]
  insert_buffer -net $capture_root_net -load_pins [lmap item $half { clock_pin [lindex $item 1] }] \
    -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $row_y2] \
    -buffer_name capture_clock_$side -net_name capture_clock_${side}_net
}

# launch tree: one leaf amid the launch flops, which also drives tx_fclk; it joins the east fork after the tree is built
set tx_buffer [$block findInst u_tx_clock.u_buffer]
set launch_x [mean [lmap inst $launch { center_x $inst }]]
insert_buffer -net [$rx_clk getName] -load_pins $launch_pins -buffer_cell BUFx12_ASAP7_75t_L \
  -location [list $launch_x $row_y4] -buffer_name launch_clock_leaf -net_name launch_clock_leaf_net
set launch_leaf [net_driver [[[lindex $launch 0] findITerm CLK] getNet]]

# tx_fclk: the launch flops' clock-to-output and output buffers, copied by a chain of buffers
set tx_clock_stages 3
set tx_x [ord::dbu_to_microns [[[$block findBTerm tx_fclk] getBBox] xMin]]
for {set stage 0} {$stage < $tx_clock_stages} {incr stage} {
  insert_buffer -net tx_fclk -buffer_cell BUFx2_ASAP7_75t_L -location [list $tx_x $row_y2] \
    -buffer_name tx_clock_delay -net_name tx_clock_delay_net
}

# rx_event: a port buffer and a matching delay ahead of each capture flop, above it in the next free rows
set rx_data_stages 5
foreach inst $capture {
  set d [$inst findITerm D]
  set port_net [[$d getNet] getName]
  set x [center_x $inst]
  for {set stage 0} {$stage < $rx_data_stages} {incr stage} {
    insert_buffer -net $port_net -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $row_y2] \
      -buffer_name rx_data_delay -net_name rx_data_delay_net
  }
}

# The matched paths keep their cells and nets through every later repair. Their flops stay free: repair_timing stops
# with ODB-0370 when it rebuffers the scan enable or chain net of a dont_touch flop, and the flops are FIRM anyway.
foreach inst $capture {
  hold_chain [chain_to [[$inst findITerm D] getNet]]
  hold_chain [chain_to [[$inst findITerm CLK] getNet]]
}
foreach inst $launch {
  hold_chain [chain_to [[$inst findITerm CLK] getNet]]
}

hold_chain [chain_to [[$block findBTerm tx_fclk] getNet]]
hold_chain $launch_path
foreach net $fork_nets {
  [$block findNet $net] setDoNotTouch 0
  [net_driver [$block findNet $net]] setDoNotTouch 0
}

# scan_en must reach the MAC-side flops within the crossing bound, so its port gets a strong buffer of its own and
# a repeater halfway to each branch of the enable tree
set scan_port [[$block findBTerm scan_en] getBBox]
set scan_x [ord::dbu_to_microns [$scan_port xMin]]
set scan_y [ord::dbu_to_microns [$scan_port yMin]]
insert_buffer -net scan_en -buffer_cell BUFx16f_ASAP7_75t_L -location [list $scan_x [expr {$scan_y - 1.0}]] \
  -buffer_name scan_enable_input -net_name scan_enable_input_net
[[$block findBTerm scan_en] getNet] setDoNotTouch 1
set input_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$input_buffer findITerm Y] getNet]
set branches [lmap iterm [$enable_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]} }]
foreach inst $branches {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set x [expr {([center_x $inst] + $scan_x) / 2}]
  set y [expr {([ord::dbu_to_microns [[$inst getBBox] yMin]] + $scan_y) / 2}]
  insert_buffer -net [$enable_net getName] -load_pins [get_pins [$inst getName]/A] -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name scan_enable_repeater -net_name scan_enable_repeater_net
}

# port buffers elsewhere; transmit already has its own, and scan_mode is held by case analysis, so buffer_ports skips it
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_mode_input -net_name scan_mode_input_net

# The scan clock joins the MAC side ahead of the core tree, so that shift paths between the two sides stay balanced.
# The launch leaf would count as a sink of the fork's tree, so it joins the fork after the tree is built.
set test_pin [$mux findITerm B1]
$test_pin disconnect
set launch_input [$launch_leaf findITerm A]
$launch_leaf setDoNotTouch 0
$rx_clk setDoNotTouch 0
$launch_input disconnect
$rx_clk setDoNotTouch 1
$launch_leaf setDoNotTouch 1
set fork_locations [lmap net $fork_nets { list [net_driver [$block findNet $net]] [[net_driver [$block findNet $net]] getLocation] }]

