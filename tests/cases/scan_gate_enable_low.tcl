# copy of a placed database in which every clock gate's SE is tied low, so that gated flops shift only where their
# functional enable happens to be high
read_db $::env(DATABASE)
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] gate_enable_tie]
set low [odb::dbNet_create $block gate_enable_low]
[$tie findITerm L] connect $low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  $test disconnect
  $test connect $low
  incr gates
}
if {$gates == 0} { error "no clock gate in [$block getName]" }
puts "SE of $gates clock gates tied low"

write_db $::env(OUTPUT)
