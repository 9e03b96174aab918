set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

proc flavor_tag {flavor} {
  return [string map {VT ""} $flavor]
}

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_LIST) {
  read_lef $platform/lef/asap7sc7p5t_28_[flavor_tag $flavor]_1x_220121a.lef
}
foreach lef [env_list MACRO_LEFS] {
  read_lef $lef
}

# ss for setup, ff for hold
source $platform/liberty_suppressions.tcl
set corners [expr {[llength [env_list CORNERS]] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach flavor $::env(VT_LIST) {
    foreach library [list \
        asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/$library
    }
  }
  foreach library [env_list MACRO_LIBS] {
    read_liberty -corner $corner $library
  }
  foreach library [env_list BLOCK_LIBS_$process] {
    read_liberty -corner $corner $library
  }
}

proc typical_only_cells {} {
  set names {}
  foreach library [env_list MACRO_LIBS] {
    set channel [open $library]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} { lappend names $name }
    }
    close $channel
  }
  return $names
}

proc read_constraints {sdc} {
  # the platform bars these; DFFHQx4 has no scan twin
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* DHL* DLL*}]
  read_sdc $sdc
  # macros with a typical view only carry a wider derate
  foreach name [typical_only_cells] {
    set cells [get_lib_cells */$name]
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
  source $::platform/setRC.tcl
}

# The resizer leaves alone every net that case analysis holds constant, which left the top's scan_en and scan_mode
# nets spanning the strip from one buffer (4.1 ns of slew). A level names such ports with their functional values in
# constant_ports, and the electrical repair runs with their case lifted.
proc repair_electrical {args} {
  global constant_ports
  if {![info exists constant_ports]} {
    repair_design {*}$args
    return
  }
  foreach {port value} $constant_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  foreach {port value} $constant_ports {
    set_case_analysis $value [get_ports $port]
  }
}
