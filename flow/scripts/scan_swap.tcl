set swapped 0
set kept 0
set plain {}
foreach name [concat $synchronizers $pipeline] {
  dict set plain $name 1
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFFHQN(x[123]_ASAP7_75t_[A-Z]+)$} [$master getName] {SDFH\1} twin_name]} continue
  set name [$inst getName]
  if {[dict exists $plain $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "no scan twin $twin_name for $name" }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

# every synchronizer and scan pipeline flop must still be a plain flop
foreach {kind names} [list synchronizer $synchronizers "scan pipeline" $pipeline] {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match DFF* [[$inst getMaster] getName]]} {
      error "$kind flop $name is missing or was swapped"
    }
  }
}
puts "scan swap: $swapped flops swapped, $kept left plain, of [llength $synchronizers] synchronizer and\
  [llength $pipeline] scan pipeline flops"

# the RTL ties this level's scan outputs low; free them for the chains while no optimizer holds the netlist
foreach group $::env(SCAN_CHAINS) {
  foreach chain [lrange [split $group :] 1 end] {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { error "no port scan_out\[$chain\]" }
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|TIE)} $master]} { error "scan_out\[$chain\] is driven by $master [$inst getName], not by a constant" }
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] || $loads} continue
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
