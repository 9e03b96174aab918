# usage: CORNER=ss|ff MODE=func|shift SDC=... TOP_NETLIST=... TOP_SPEF=... BLOCK=rel_port BLOCK_NETLIST=...
#        BLOCK_SPEF=... PLATFORM_DIR=... VT_LIST=... MACRO_LIBS=... REPORT=... sta -no_init -no_splash -exit scripts/flat_timing.tcl
# Timing of the whole hierarchy from both levels' final netlists and parasitics, one corner and one mode a session.

proc env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat timing: $name is not set" }
  return $::env($name)
}

set corner [env CORNER]
set mode [env MODE]
set process [string toupper $corner]
set platform [env PLATFORM_DIR]
foreach file [list [env SDC] [env TOP_NETLIST] [env TOP_SPEF] [env BLOCK_NETLIST] [env BLOCK_SPEF]] {
  if {![file readable $file]} { error "flat timing: $file is missing" }
}

# cells and SRAMs of this corner only
foreach flavor [env VT_LIST] {
  foreach library [list asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$library
  }
}
foreach library [env MACRO_LIBS] {
  read_liberty $library
}

# both netlists, and the block's parasitics once for each of its instances
read_verilog [env BLOCK_NETLIST]
read_verilog [env TOP_NETLIST]
link_design rel_top
read_spef [env TOP_SPEF]
set block_instances [get_cells -filter "ref_name == [env BLOCK]" *]
if {[llength $block_instances] != 4} { error "flat timing: [llength $block_instances] instances of [env BLOCK], not 4" }
foreach instance $block_instances {
  read_spef -path [get_full_name $instance] [env BLOCK_SPEF]
}

set ::clock_tree_built 1
read_sdc [env SDC]
set_propagated_clock [all_clocks]
# In shift, scan_mode holds the register file's clock gate open through its test enable, and OpenSTA passes no edge
# through a gate so held: the test clock that the shift SDC generates on its output (scan_axi_clk) starts at zero,
# without the tree above the gate, which sign-off times as a buffer there. Flat timing of run T37 read axi_aclk's
# output hold at -253.3 ps at SS and three register-file-to-core paths at -76.0 to -13.6 ps from that alone. The
# generated clock therefore takes the test clock's own arrival at the gate's clock pin and the gate's rising delay
# from that pin to its output, early and late, as source latency here (the flow's shift pass does the same,
# flow/rel_top/shift_setup.tcl). No credit is taken for the trunk that the gate shares with the registers.
if {$mode eq "shift"} {
  set gate_clock_pin [get_pins u_clock_div.u_gate/CLK]
  if {[llength $gate_clock_pin] != 1 || [llength [get_clocks -quiet scan_axi_clk]] != 1} {
    error "flat timing: no clock gate u_clock_div.u_gate or no clock scan_axi_clk in shift"
  }
  set gate_early [get_property $gate_clock_pin arrival_min_rise]
  set gate_late [get_property $gate_clock_pin arrival_max_rise]
  set gate_delays {}
  foreach edge [get_timing_edges -from $gate_clock_pin -to [get_pins u_clock_div.u_gate/GCLK]] {
    lappend gate_delays [list [get_property -object_type timing_arc $edge delay_min_rise] \
      [get_property -object_type timing_arc $edge delay_max_rise]]
  }
  if {![llength $gate_delays]} { error "flat timing: no arc from the clock gate's CLK to GCLK" }
  set gate_delay_early [tcl::mathfunc::max {*}[lmap pair $gate_delays { lindex $pair 0 }]]
  set gate_delay_late [tcl::mathfunc::max {*}[lmap pair $gate_delays { lindex $pair 1 }]]
  if {![string is double -strict $gate_early] || ![string is double -strict $gate_late] || $gate_early <= 0 \
      || $gate_delay_early <= 0} {
    error "flat timing: no test clock arrival at u_clock_div.u_gate/CLK ($gate_early, $gate_late) or no gate delay"
  }
  set gate_early [expr {$gate_early + $gate_delay_early}]
  set gate_late [expr {$gate_late + $gate_delay_late}]
  set_clock_latency -source -early $gate_early [get_clocks scan_axi_clk]
  set_clock_latency -source -late $gate_late [get_clocks scan_axi_clk]
}
report_parasitic_annotation -report_unannotated > $::env(REPORT).annotation

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return {} }
  return [ps [[lindex $ends 0] slack]]
}

proc negative_total {side} {
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [ps [$end slack]]}]
    incr count
  }
  return [list $total $count]
}

set report [open $::env(REPORT) w]
puts $report "corner $corner mode $mode"
if {$mode eq "shift"} {
  puts $report [format "scan_axi_clk_source_latency_ps %.1f early %.1f late" $gate_early $gate_late]
}
set misses {}

# setup and hold over every path of the hierarchy
foreach side {max min} check {setup hold} {
  set slack [worst $side]
  if {$slack eq {}} { error "flat timing: no $check path" }
  lassign [negative_total $side] total count
  puts $report [format "%s_wns_ps %.1f" $check $slack]
  puts $report [format "%s_tns_ps %.1f (%d endpoints)" $check $total $count]
  if {$slack < 0} { lappend misses $check }
  flush $report
}

# unannotated nets would time as ideal wires; a driver whose net has no load (an SRAM's unused read bit, an unread
# input, a clock tree's dummy load) has no wire to annotate and is counted apart
set annotation [split [exec cat $::env(REPORT).annotation] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  error "flat timing: no count of unannotated drivers in the annotation report"
}
set unannotated 0
set unloaded 0
set partial {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {[regexp {Found (\d+) partially unannotated drivers} $name -> partial]} break
  if {$name eq ""} continue
  set object [get_pins -quiet $name]
  if {[llength $object]} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]]} {
    # a top port's net takes the port's name
    set net [get_nets -quiet $name]
  } else {
    error "flat timing: unannotated driver $name is neither a pin nor a port"
  }
  set loads {}
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} { incr unannotated } else { incr unloaded }
}
if {$unannotated + $unloaded != $listed} {
  error "flat timing: $listed unannotated drivers listed, [expr {$unannotated + $unloaded}] read"
}
if {$partial eq {}} { error "flat timing: no count of partially unannotated drivers in the annotation report" }
puts $report "unannotated_drivers $unannotated (and $unloaded without a load), partially annotated $partial"
flush $report
if {$unannotated > 0 || $partial > 0} { lappend misses parasitics }

# the rising clock's arrival at a register's clock pin, latest or earliest over the corner's paths
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} { return {} }
  return [ps [$path arrival]]
}

# core_clk at every register and SRAM clock pin, through the hierarchy
if {$mode eq "func"} {
  set late {}
  set early {}
  set mixed 0
  set others {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    # all_registers -clock also lists the MAC-side capture registers, which rx_fclk alone clocks in this mode: only
    # pins that core_clk alone reaches count here, the capture registers in their port's figures
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$names ne "core_clk"} {
      incr mixed
      dict incr others [join [lsort $names] +]
      continue
    }
    set late_arrival [clock_arrival $pin max]
    if {$late_arrival eq {}} { error "flat timing: no core_clk arrival at [get_full_name $pin]" }
    lappend late [list $late_arrival [get_full_name $pin]]
    lappend early [clock_arrival $pin min]
  }
  # the top's registers and SRAMs and the partitions' core side: 25,704 pins on the routed top
  if {[llength $late] < 20000} { error "flat timing: only [llength $late] core_clk register pins" }
  set late [lsort -real -index 0 $late]
  lassign [lindex $late 0] first first_pin
  lassign [lindex $late end] last last_pin
  set skew [expr {$last - $first}]
  puts $report [format "core_clk_sinks %d (%d listed registers clocked otherwise: %s)" [llength $late] $mixed $others]
  puts $report [format "core_clk_insertion_ps %.1f at %s (limit 595)" $last $last_pin]
  puts $report [format "core_clk_earliest_ps %.1f at %s (early view %.1f)" $first $first_pin [tcl::mathfunc::min {*}$early]]
  puts $report [format "core_clk_skew_ps %.1f (limit 100)" $skew]
  if {$last > 595.0} { lappend misses core_clk_insertion }
  if {$skew > 100.0} { lappend misses core_clk_skew }
}

# MAC ports at the top's pins: capture clock insertion and lane skew against rx_fclk, records against tx_fclk
proc path_from {bit side} {
  set ends [find_timing_paths -from $bit -path_delay $side -group_path_count 4 -endpoint_path_count 1]
  if {[llength $ends] != 1} { error "flat timing: [get_full_name $bit] reaches [llength $ends] timed endpoints, not 1" }
  set end [lindex $ends 0]
  return [list [ps [$end data_arrival_time]] [ps [$end target_clk_delay]] [ps [$end slack]]]
}

proc path_to {bit side} {
  set ends [find_timing_paths -to $bit -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { error "flat timing: no $side path to [get_full_name $bit]" }
  return [ps [[lindex $ends 0] slack]]
}

if {$mode eq "func"} {
  for {set port 0} {$port < 4} {incr port} {
    set clock_late {}
    set setup_offsets {}
    set hold_offsets {}
    foreach bit [get_ports rx_event${port}*] {
      lassign [path_from $bit max] data_late clock_early
      lassign [path_from $bit min] data_early clock_late_bit
      lappend clock_late $clock_late_bit
      lappend setup_offsets [expr {$data_late - $clock_early}]
      lappend hold_offsets [expr {$data_early - $clock_late_bit}]
    }
    if {[llength $clock_late] != 72} { error "flat timing: port $port has [llength $clock_late] capture lanes" }
    set insertion [tcl::mathfunc::max {*}$clock_late]
    set lane_skew [expr {max([tcl::mathfunc::max {*}$setup_offsets] - [tcl::mathfunc::min {*}$setup_offsets], \
      [tcl::mathfunc::max {*}$hold_offsets] - [tcl::mathfunc::min {*}$hold_offsets])}]
    set tx_setup {}
    set tx_hold {}
    foreach bit [get_ports tx_record${port}*] {
      if {![llength [find_timing_paths -to $bit -path_delay max]]} continue
      lappend tx_setup [path_to $bit max]
      lappend tx_hold [path_to $bit min]
    }
    if {![llength $tx_setup]} { error "flat timing: no timed tx_record$port bit" }
    set tx_slack [expr {min([tcl::mathfunc::min {*}$tx_setup], [tcl::mathfunc::min {*}$tx_hold])}]
    puts $report [format "port%d rx_fclk_insertion_ps %.1f (limit 150) lane_skew_ps %.1f (limit 40) tx_window_slack_ps %.1f over %d bits" \
      $port $insertion $lane_skew $tx_slack [llength $tx_setup]]
    flush $report
    if {$insertion > 150.0} { lappend misses rx_fclk${port}_insertion }
    if {$lane_skew > 40.0} { lappend misses lane_skew$port }
    if {$tx_slack < 0} { lappend misses tx_window$port }
  }
}

close $report
puts [exec cat $::env(REPORT)]
if {[llength $misses]} {
  puts "MISS $corner $mode: $misses"
  exit 1
}
puts "MET $corner $mode"
