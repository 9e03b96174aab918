# usage: DATABASE=... BLOCK_DATABASE=... TOP_CHAINS=... BLOCK_CHAINS=... TOP_SCAN_CHAINS=... BLOCK_SCAN_CHAINS=... RUN=... OUT=...
#        openroad -no_init -exit scripts/pin_map.tcl

proc env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "pin map: $name is not set" }
  return $::env($name)
}

# a chain list given as none is not compared, and the table says so
foreach name {DATABASE BLOCK_DATABASE TOP_CHAINS BLOCK_CHAINS} {
  if {[env $name] ne "none" || $name in {DATABASE BLOCK_DATABASE}} {
    if {![file readable [env $name]]} { error "pin map: [env $name] is missing" }
  }
}
set run [env RUN]
set block_run [env BLOCK_RUN]
set out [env OUT]
file mkdir $out

read_db [env DATABASE]
set block [ord::get_db_block]
if {[$block getName] ne "rel_top"} { error "pin map: [env DATABASE] holds [$block getName], not rel_top" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc table {file title widths header rows} {
  puts $file ".. list-table:: $title"
  puts $file "   :header-rows: 1"
  puts $file "   :widths: $widths"
  puts $file ""
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts $file [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $file ""
}

# signal pins with their edge and place along it
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} { error "pin map: $name is not placed" }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set place $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set place $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set place $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set place $y
  } else {
    error "pin map: $name at ([um $x], [um $y]) is on no edge"
  }
  dict set pins $name [list $edge $place $layer [string tolower [$bterm getIoType]] $x $y]
}

# pins grouped by interface, edge by edge
proc interface {name} {
  if {[regexp {^(rx_fclk|rx_rst_n|rx_event|tx_fclk|tx_record)(\d)} $name -> signal port]} { return "``rx_*$port``, ``tx_*$port``" }
  if {[regexp {^(te|axi|scan)_} $name -> prefix]} { return "``${prefix}_*``" }
  return "``$name``"
}

set groups {}
set buses {}
dict for {name pin} $pins {
  lassign $pin edge place layer
  set key [list $edge [interface $name]]
  if {![dict exists $groups $key]} { dict set groups $key [dict create count 0 low 1e12 high -1 layers {}] }
  dict with groups $key {
    incr count
    set low [expr {min($low, $place)}]
    set high [expr {max($high, $place)}]
    if {$layer ni $layers} { lappend layers $layer }
  }
  regsub {\[\d+\]$} $name {} bus
  dict incr buses [list $edge $bus]
}
set rows {}
foreach edge {north south west east} {
  set members {}
  dict for {key group} $groups {
    lassign $key group_edge label
    if {$group_edge eq $edge} { lappend members [list [dict get $group low] $label $group] }
  }
  foreach member [lsort -real -index 0 $members] {
    lassign $member low label group
    lappend rows [list $edge $label [dict get $group count] [join [dict get $group layers] ", "] \
      [um $low] [um [dict get $group high]]]
  }
}
set file [open $out/pin_map.rst w]
table $file "Signal pins by edge (run $run), places in um along the edge from the south-west corner" \
  "12 30 10 12 18 18" {edge pins count layer from to} $rows
close $file

# MAC pins of each port, which must all be on the south edge
set rows {}
set csv [open $out/mac_pins.csv w]
puts $csv "port,pin,direction,x (um),layer"
for {set port 0} {$port < 4} {incr port} {
  foreach {signal width} [list rx_fclk$port 0 rx_rst_n$port 0 rx_event$port 72 tx_fclk$port 0 tx_record$port 40] {
    set names [list $signal]
    if {$width} {
      set names {}
      for {set bit 0} {$bit < $width} {incr bit} { lappend names "$signal\[$bit\]" }
    }
    set count [expr {[dict exists $buses [list south $signal]] ? [dict get $buses [list south $signal]] : 0}]
    foreach name $names {
      if {![dict exists $pins $name]} { error "pin map: no pin $name" }
    }
    if {$count != [llength $names]} { error "pin map: $signal has $count pins on the south edge, not [llength $names]" }
    set places {}
    foreach name $names {
      lassign [dict get $pins $name] edge place layer direction
      if {$edge ne "south"} { error "pin map: $name is on the $edge edge" }
      lappend places $place
      puts $csv "$port,$name,$direction,[um $place],$layer"
    }
    set west [tcl::mathfunc::min {*}$places]
    set east [tcl::mathfunc::max {*}$places]
    set order ---
    # a bus whose bits do not run in order along the edge names the bits off its longest ordered run
    if {$width} {
      set rising [expr {[lindex $places 0] < [lindex $places end]}]
      set order [expr {$rising ? "bit 0 west" : "bit 0 east"}]
      set keys [expr {$rising ? $places : [lmap place $places { expr {-$place} }]}]
      set lengths {}
      set previous {}
      for {set bit 0} {$bit < $width} {incr bit} {
        set best 1
        set from -1
        for {set other 0} {$other < $bit} {incr other} {
          if {[lindex $keys $other] < [lindex $keys $bit] && [lindex $lengths $other] + 1 > $best} {
            set best [expr {[lindex $lengths $other] + 1}]
            set from $other
          }
        }
        lappend lengths $best
        lappend previous $from
      }
      set bit [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
      set ordered {}
      while {$bit >= 0} {
        lappend ordered $bit
        set bit [lindex $previous $bit]
      }
      set apart {}
      for {set bit 0} {$bit < $width} {incr bit} {
        if {$bit ni $ordered} { lappend apart $bit }
      }
      if {[llength $apart]} { set order "$order but bits [join $apart {, }]" }
    }
    set label [expr {$width ? "``$signal\[[expr {$width - 1}]:0\]``" : "``$signal``"}]
    lappend rows [list $port $label [lindex [dict get $pins [lindex $names 0]] 3] $layer [um $west] [um $east] $order]
  }
}
close $csv
set file [open $out/mac_pins.rst w]
table $file "MAC pins on the south edge (run $run), x in um from the west edge" "8 26 12 10 14 14 16" \
  {port signal direction layer "west end" "east end" order} $rows
close $file

# supply pins
set rows {}
foreach bterm $supplies {
  set places {}
  set widths {}
  set layers {}
  set bottom 1e12
  set top -1
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend places [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend widths [$box getDX]
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} { lappend layers $layer }
      set bottom [expr {min($bottom, [$box yMin])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  set places [lsort -integer -unique $places]
  set pitches [lsort -integer -unique [lmap a [lrange $places 0 end-1] b [lrange $places 1 end] { expr {$b - $a} }]]
  lappend rows [list "``[$bterm getName]``" [string tolower [$bterm getSigType]] [llength $places] [join $layers ", "] \
    [um [lindex [lsort -integer -unique $widths] end]] [join [lmap pitch $pitches { um $pitch }] ", "] \
    [um [lindex $places 0]] [um [lindex $places end]] "[um $bottom] to [um $top]"]
}
set file [open $out/supply_pins.rst w]
table $file "Supply pins (run $run), in um" "8 10 8 8 10 10 12 12 22" \
  {net use straps layer width pitch "first x" "last x" y} $rows
close $file

# outline and the partitions in it
set rows [list [list die 0.000 0.000 [um [$die xMax]] [um [$die yMax]] R0] \
  [list core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] ---]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rel_port"} continue
  set box [$inst getBBox]
  lappend partitions [list [$box xMin] [list "``[string map {\\ {}} [$inst getName]]``" [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]]
}
if {[llength $partitions] != 4} { error "pin map: [llength $partitions] partitions, not 4" }
foreach partition [lsort -integer -index 0 $partitions] { lappend rows [lindex $partition 1] }
set file [open $out/outline.rst w]
table $file "Outline and partitions (run $run), in um" "28 14 14 14 14 16" {"" "x min" "y min" "x max" "y max" orientation} $rows
close $file

# scan chains, traced flop by flop through both levels' final databases and held against the chain lists
proc chain_list {path} {
  set chains {}
  if {$path eq "none"} { return none }
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 2} continue
    lassign $line chain flop
    dict lappend chains $chain [plain $flop]
  }
  close $file
  return $chains
}

proc chain_clocks {setting} {
  set clocks {}
  foreach group $setting {
    set fields [split $group :]
    foreach chain [lrange $fields 1 end] { dict set clocks $chain [lindex $fields 0] }
  }
  return $clocks
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc outputs {inst} {
  return [lmap term [$inst getITerms] { expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]} }]
}

proc inputs {inst} {
  return [lmap term [$inst getITerms] { expr {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" ? $term : [continue]} }]
}

# what drives a net through buffers and inverters: a flop, a partition pin or a port
proc source_of {net} {
  while 1 {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }]
    if {![llength $drivers]} {
      set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
      if {[llength $ports] != 1} { error "pin map: net [plain [$net getName]] has no driver" }
      return [list port [[lindex $ports 0] getName]]
    }
    set iterm [lindex $drivers 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [list pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"] }
    if {[$master isSequential]} { return [list flop [plain [$inst getName]]] }
    set ins [inputs $inst]
    if {[llength $ins] != 1} { error "pin map: [plain [$net getName]] comes from [plain [$inst getName]], which has [llength $ins] inputs" }
    set net [[lindex $ins 0] getNet]
  }
}

# the flop or partition pin that a port's net reaches through buffers and inverters
proc load_of {net} {
  set name [plain [$net getName]]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { error "pin map: $name reaches [llength $loads] pins" }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [list pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"] }
    if {[$master isSequential]} { return [list flop [plain [$inst getName]]] }
    set net [[lindex [outputs $inst] 0] getNet]
  }
}

# past the top's plain flops between a scan port and a partition pin (the scan pipeline), forward from an input
# port or back from an output port, and their count
proc past_stages {found direction} {
  set stages 0
  while {[lindex $found 0] eq "flop"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [lindex $found 1]]]
    if {$inst eq "NULL" || [$inst findITerm SI] ne "NULL"} break
    incr stages
    if {$direction eq "forward"} {
      set found [load_of [[lindex [outputs $inst] 0] getNet]]
    } else {
      set found [source_of [[$inst findITerm D] getNet]]
    }
  }
  return [list $found $stages]
}

# each scan flop under the source of its scan input
proc chain_links {block} {
  set next {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set source [source_of [$si getNet]]
    if {[dict exists $next $source]} { error "pin map: $source feeds two scan inputs" }
    dict set next $source [plain [$inst getName]]
  }
  return $next
}

proc trace_chain {links block chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL"} { error "pin map: [$block getName] has no scan_in or scan_out for chain $chain" }
  set last [source_of [$out getNet]]
  set source [list port "scan_in\[$chain\]"]
  set flops {}
  while {$source ne $last} {
    if {![dict exists $links $source] || [llength $flops] > [dict size $links]} {
      error "pin map: [$block getName] chain $chain breaks after [llength $flops] flops"
    }
    set flop [dict get $links $source]
    lappend flops $flop
    set source [list flop $flop]
  }
  return $flops
}

proc check_list {level chain traced lists} {
  if {$lists eq "none"} return
  if {![dict exists $lists $chain]} { error "pin map: the $level chain list has no chain $chain" }
  set listed [dict get $lists $chain]
  if {$traced eq $listed} return
  foreach a $traced b $listed {
    if {$a ne $b} { error "pin map: $level chain $chain has $a where its list has $b" }
  }
}

set top_lists [chain_list [env TOP_CHAINS]]
set block_lists [chain_list [env BLOCK_CHAINS]]
set top_clocks [chain_clocks [env TOP_SCAN_CHAINS]]
set block_clocks [chain_clocks [env BLOCK_SCAN_CHAINS]]

set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db [env BLOCK_DATABASE]
set partition [[$partition_db getChip] getBlock]
if {[$partition getName] ne "rel_port"} { error "pin map: [env BLOCK_DATABASE] holds [$partition getName], not rel_port" }
set partition_links [chain_links $partition]
set top_links [chain_links $block]

set chains {}
set traced 0
for {set chain 0} {$chain < 20} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out_pin [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out_pin eq "NULL"} { error "pin map: no scan_in or scan_out pin for chain $chain" }
  if {$chain < 16} {
    set port [expr {$chain / 4}]
    set inner [expr {$chain % 4}]
    set where "g_port\[$port\].u_port"
    lassign [past_stages [load_of [$in getNet]] forward] load ahead
    lassign [past_stages [source_of [$out_pin getNet]] back] driver after
    if {$load ne [list pin "$where/scan_in\[$inner\]"] || $driver ne [list pin "$where/scan_out\[$inner\]"]} {
      error "pin map: chain $chain runs from $load to $driver, not through $where chain $inner"
    }
    set flops [trace_chain $partition_links $partition $inner]
    check_list rel_port $inner $flops $block_lists
    set where "partition chain $inner"
    if {$ahead || $after} { append where ", $ahead top register ahead and $after after" }
    set key [list $where [dict get $block_clocks $inner] [expr {[llength $flops] + $ahead + $after}]]
    incr traced [expr {$ahead + $after}]
  } else {
    set flops [trace_chain $top_links $block $chain]
    check_list rel_top $chain $flops $top_lists
    set key [list top [dict get $top_clocks $chain] [llength $flops]]
  }
  incr traced [llength $flops]
  dict lappend chains $key $chain
}
set rows {}
dict for {key members} $chains {
  lassign $key where clock length
  lappend rows [list [join $members ", "] $where "``$clock``" [regsub {(\d)(\d{3})$} $length {\1,\2}]]
}
set unchecked [lmap {level lists} [list "the top's" $top_lists "the partition's" $block_lists] { expr {$lists eq "none" ? $level : [continue]} }]
set note [expr {[llength $unchecked] ? ", not compared with [join $unchecked { and }] placement chain list" : ""}]
set file [open $out/scan_chains.rst w]
table $file "Scan chains (runs $run and $block_run$note), chain N from scan_in\[N\] to scan_out\[N\]" \
  "28 28 22 22" {chains "placed in" "functional clock" flops} $rows
close $file

puts "pin map: [dict size $pins] signal pins, [llength $supplies] supply nets, 20 chains of $traced flops traced, tables in $out"
