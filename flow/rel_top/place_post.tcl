# The register file's core-domain copies of the configuration, one set for each column of partition and bank
# (rtl/rel_regfile.sv), each take one register as their input and drive one partition's pins or one bank, so the
# placer may put them anywhere on the line between: run T37 placed partition 3's cfg_reorder copies at x = 422 um,
# 229 um west of its pins, and their buffer's wire took 177.1 ps of the worst path at SS (-55.4 ps), and flat timing
# lost 169.8 ps there in the partition's input buffer behind that wire. After global placement each copy therefore
# moves to the mean place of its loads, and detailed placement legalizes it there. Regions served worse: RePlAce
# diverged on them (GPL-0304 on nested ones, GPL-0302 and GPL-0307 where it took a small region's free area as
# negative).
# Column 0 lies beside the register column, where its copies come from, and stays as placed: moved onto its
# partition's pins, under the register column's region, 20 of its cells found no legal site (DPL-0036, T40's first
# placement). The others go no lower than the row above the partitions, whose pins lie on their north edges.
set block [ord::get_db_block]
set floor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rel_port"} {
    set floor [expr {max($floor, [[$inst getBBox] yMax] + [ord::microns_to_dbu 1.08])}]
  }
}
set moved 0
set distance 0.0
foreach {bus width} {cfg_reorder 7 cfg_coalesce 4 cfg_rto_shift 4 cfg_rto_min 8 cfg_restart 8 cfg_tick 16} {
  for {set bit $width} {$bit < 4 * $width} {incr bit} {
    set inst [$block findInst "$bus\\\[$bit\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} { error "configuration copies: no register $bus\[$bit\]" }
    set out [$inst findITerm QN]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { error "configuration copies: $bus\[$bit\] drives no net" }
    # The flop's QN reaches its loads through an inverter, and timing-driven global placement may have put buffers
    # behind it (T40: 393.8 um2 of them, and partition 3's copies stayed 225 um from their pins behind one); the
    # whole chain of inverters and buffers is followed to the loads and moves with the flop.
    set xs {}
    set ys {}
    set followers {}
    set frontier [list [$out getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "OUTPUT"} continue
        set cell [$load getInst]
        set y_pin [$cell findITerm Y]
        if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]] && $y_pin ne "NULL" && [$y_pin getNet] ne "NULL" \
            && [lsearch -exact $followers $cell] < 0} {
          lappend followers $cell
          lappend frontier [$y_pin getNet]
          continue
        }
        set box [$load getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} { error "configuration copies: $bus\[$bit\] has no loads" }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {max($floor, int([tcl::mathop::+ {*}$ys] / [llength $ys]))}]
    foreach cell $followers { $cell setLocation $x $y }
    set old [$inst getLocation]
    set distance [expr {$distance + abs($x - [lindex $old 0]) + abs($y - [lindex $old 1])}]
    $inst setLocation $x $y
    incr moved
  }
}
puts [format "configuration copies: %d registers moved to their loads, %.0f um in all" $moved \
  [expr {$distance / [$block getDbUnitsPerMicron]}]]
