suppress_message PPL 70

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc bus_bits {base} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^[string map {\[ \\\[} $base](\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $bterm]
    }
  }
  if {![llength $bits]} { error "no port $base" }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] { lappend ordered [lindex $bit 1] }
  return $ordered
}

proc ports {bases} {
  set found {}
  foreach base $bases { lappend found {*}[bus_bits $base] }
  return $found
}

# pins on M5 tracks, spread evenly from left to right
proc place_row {bterms edge left right} {
  set pitch [expr {($right - $left) / [llength $bterms]}]
  if {$pitch < 0.096} { error "pins too dense on the $edge edge" }
  set y [expr {$edge eq "south" ? 0 : $::die_height}]
  set positions {}
  foreach bterm $bterms {
    set x [expr {$left + ([llength $positions] + 0.5) * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size {0.024 0.240} -force_to_die_boundary
    lappend positions $x
  }
  return $positions
}

# south: MAC receive on the west, rx_fclk amid its bits; MAC transmit on the east
set rx_event [bus_bits rx_event]
set receive [concat [lrange $rx_event 0 35] [bus_bits rx_fclk] [lrange $rx_event 36 71] [bus_bits rx_rst_n]]
set tx_record [bus_bits tx_record]
set transmit [concat [lrange $tx_record 0 19] [bus_bits tx_fclk] [lrange $tx_record 20 39]]
set receive_right [expr {$core_left + 0.83 * ($core_right - $core_left)}]
set receive_x [place_row $receive south $core_left $receive_right]
set transmit_x [place_row $transmit south $receive_right $core_right]

# north: test, settings, look-up, counters and requests west of core_clk; returns east of it
set west [ports {scan_en scan_mode scan_in scan_out cfg_reorder cfg_coalesce cfg_rto_shift cfg_rto_min cfg_restart
  rto_valid rto_path rto_timeout stat_fifo_drop stat_bad_event stat_nack stat_ack stat_record_drop stat_fifo_open
  req_frame req_grant req_valid req_kind req_conn req_psn req_ack_request}]
set middle [ports {core_clk core_rst_n}]
set east [ports {ret_valid ret_status ret_advanced ret_ack_request ret_conn ret_psn ret_expected ret_window}]
set center [expr {($core_left + $core_right) / 2}]
place_row $west north $core_left [expr {$center - 1.0}]
place_row $middle north [expr {$center - 0.5}] [expr {$center + 1.0}]
place_row $east north [expr {$center + 1.5}] $core_right

# the register that a port feeds or is fed by, through at most two buffers or inverters; reserved record bits may come from a tie cell
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} { return [$iterm getInst] }
      }
      return NULL
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    if {[[$driver getMaster] isSequential]} { return $driver }
    if {[string match TIE* [[$driver getMaster] getName]]} { return constant }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return NULL }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# a register fixed in a core row, on the nearest free sites to x, and kept at its size so that its lane stays matched
proc place_register {inst x row} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set y [expr {$::core_bottom + $row * 0.27}]
  set start [expr {round(($x - $width / 2 - $::core_left) / 0.054)}]
  set steps 0
  for {set step 1} {$step < 200} {incr step} { lappend steps $step -$step }
  foreach step $steps {
    set left [expr {$::core_left + ($start + $step) * 0.054}]
    set right [expr {$left + $width}]
    if {$left < $::core_left || $right > $::core_right} continue
    set free 1
    foreach other [dict get $::occupied $row] {
      lassign $other other_left other_right
      if {$left < $other_right - 0.001 && $right > $other_left + 0.001} { set free 0; break }
    }
    if {!$free} continue
    $inst setOrient [dict get $::row_orient $row]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend ::occupied $row [list $left $right]
    return
  }
  error "no free sites for [$inst getName] near x $x in row $row"
}

# the end caps that tapcell puts at both ends of every row
set occupied {}
foreach row {0 1 2 3} {
  dict set occupied $row [list [list $core_left [expr {$core_left + 0.216}]] [list [expr {$core_right - 0.216}] $core_right]]
}
set row_orient {}
foreach row [$block getRows] {
  set index [expr {round(([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $core_bottom) / 0.27)}]
  if {$index < 4} { dict set row_orient $index [$row getOrient] }
}

# capture registers in two staggered rows behind their pins
set index 0
foreach bterm $rx_event x [concat [lrange $receive_x 0 35] [lrange $receive_x 37 72]] {
  set register [port_register $bterm]
  if {$register eq "NULL"} { error "no capture register behind [$bterm getName]" }
  place_register $register $x [expr {$index % 2}]
  incr index
}

# record launch registers in four rows behind theirs
set index 0
foreach bterm $tx_record x [concat [lrange $transmit_x 0 19] [lrange $transmit_x 21 40]] {
  set register [port_register $bterm]
  if {$register eq "constant"} continue
  if {$register eq "NULL"} { error "no launch register behind [$bterm getName]" }
  place_register $register $x [expr {$index % 4}]
  incr index
}
