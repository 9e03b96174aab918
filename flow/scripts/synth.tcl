yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set flavors $::env(VT_LIST)
set primary [string map {VT ""} [lindex $flavors 0]]
file mkdir $build

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

proc selected_names {file pattern} {
  tee -q -o $file select -list $pattern
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^[^/]+/(.+)$} $line -> name]} { lappend names $name }
  }
  close $channel
  return $names
}

# slow corner libraries
set cell_libraries {}
foreach flavor $flavors {
  lappend cell_libraries \
    $library_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
set flop_library $library_dir/asap7sc7p5t_SEQ_[lindex $flavors 0]_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, and the xp sizes are the platform's congestion bar
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

foreach library $cell_libraries {
  read_liberty -lib $library
}
foreach library [env_list MACRO_LIBS] {
  read_liberty -lib $library
}

# rtl
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions -f $::env(RTL_LIST)]
foreach module [env_list SYNTH_BLACKBOXES] {
  lappend slang_args --blackboxed-module $module
}
plugin -i slang
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $design

yosys proc

# ABC maps the flat design for the best delay of its longest cone and then recovers area on every other cone up to
# that delay, so a short cone can come out as deep as the longest one. A level may name modules of pure logic
# (SYNTH_SEPARATE_MODULES) that are mapped on their own first, each for its own best delay; the flat mapping below
# leaves their cells as they are.
set separate [env_list SYNTH_SEPARATE_MODULES]
if {[llength $separate]} {
  set constraints [open $build/abc_separate.constr w]
  puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary"
  puts $constraints "set_load 3.9"
  close $constraints
  set separate_libraries {}
  foreach library $cell_libraries {
    lappend separate_libraries -liberty $library
  }
  set separate_args $separate_libraries
  if {[llength [env_list ABC_SCRIPT]]} {
    lappend separate_args -script $::env(ABC_SCRIPT)
  }
}
# the reader makes one copy of a module for each instance, named after it (MODULE$INSTANCE)
foreach module $separate {
  set copies "$module\$*"
  if {![llength [selected_names $build/1_synth.separate "$copies/t:*"]]} {
    error "separate mapping: module $module not found or empty"
  }
  if {[llength [selected_names $build/1_synth.separate "$copies/t:\$*dff*"]]
      || [llength [selected_names $build/1_synth.separate "$copies/t:\$mem*"]]} {
    error "separate mapping: module $module holds registers or memories"
  }
  flatten $copies
  opt_expr $copies
  opt_clean $copies
  wreduce $copies
  alumacc $copies
  opt $copies
  techmap $copies
  opt -fast $copies
  abc {*}$separate_args {*}$dont_use -constr $build/abc_separate.constr $copies
  opt_clean -purge $copies
  if {[llength [selected_names $build/1_synth.separate "$copies/t:\$*"]]} {
    error "separate mapping: module $module keeps unmapped cells"
  }
  tee -q -o $build/1_synth.separate_$module.txt stat {*}$separate_libraries $copies
}
file delete -force $build/1_synth.separate

# synchronizer registers keep their written names, one cell per bit
set wrappers {rel_sync* rel_reset_sync* rel_reset_edge*}
foreach module $wrappers {
  opt_dff $module
  simplemap "$module/t:\$*dff*"
  yosys rename -wire "$module/t:\$_*DFF*"
  setattr -set keep 1 "$module/t:\$_*DFF*"
  setattr -set synchronizer 1 "$module/t:\$_*DFF*"
}
setattr -set keep 1 rel_clock_mux*/t:* rel_clock_buffer*/t:*

# scan pipeline registers (attribute scan_pipeline) too, and they stay plain flops off the level's own chains
simplemap a:scan_pipeline
yosys rename -wire a:scan_pipeline
setattr -set keep 1 a:scan_pipeline
flatten
set synchronizers [selected_names $build/1_synth.sync a:synchronizer]
set pipeline [selected_names $build/1_synth.pipeline a:scan_pipeline]

# a level may map its memories to flops here, one word each under its RTL name, before the memory passes of
# synth can drop constant lanes or join words into wide ports, which renumbers the flops that the rtl check
# pairs by name
if {[llength [env_list SYNTH_EARLY_MEMORY_MAP]]} {
  memory_collect
  memory_map
}

# generic synthesis
synth -top $design -flatten -noabc
opt_clean -purge
yosys rename -wire
opt -purge

# flops: LVT, and no DFFHQx4
dfflibmap -liberty $flop_library {*}$dont_use
opt

# delay-driven mapping without the platform adder map
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach library $cell_libraries {
  lappend liberty_args -liberty $library
}
# a level may give its own ABC script in place of the default one
set abc_args {}
if {[llength [env_list ABC_SCRIPT]]} {
  lappend abc_args -script $::env(ABC_SCRIPT)
}
abc -D $::env(CLOCK_PERIOD_PS) {*}$abc_args {*}$liberty_args {*}$dont_use -constr $build/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert -mapped

# every synchronizer flop must still be there
set flops [selected_names $build/1_synth.flops "$design/t:DFF*"]
set list [open $build/1_synth.sync w]
foreach name [lsort $synchronizers] {
  if {$name ni $flops} { error "synchronizer flop $name was lost in synthesis" }
  puts $list $name
}
close $list
set list [open $build/1_synth.pipeline w]
foreach name [lsort $pipeline] {
  if {$name ni $flops} { error "scan pipeline flop $name was lost in synthesis" }
  puts $list $name
}
close $list
file delete $build/1_synth.flops

tee -q -o $build/1_synth.stat.txt stat {*}$liberty_args

# cell counts; the specification allows SLVT on at most 35% of cells
set counts [open $build/1_synth.cells.txt w]
set total [llength [selected_names $build/1_synth.list "$design/t:*"]]
puts $counts "cells $total"
puts $counts "flops [llength [selected_names $build/1_synth.list "$design/t:DFF*"]]"
foreach flavor $flavors {
  set count [llength [selected_names $build/1_synth.list "$design/t:*_ASAP7_75t_[string map {VT ""} $flavor]"]]
  puts $counts [format "%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  if {$flavor eq "SLVT" && $count > 0.35 * $total} {
    close $counts
    error "SLVT on $count of $total cells, above 35%"
  }
}
close $counts
file delete $build/1_synth.list
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
