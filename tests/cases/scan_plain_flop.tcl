# copy of a placed database with a plain flop on the link into one scan flop
read_db $::env(DATABASE)
set block [ord::get_db_block]

set members {}
set channel [open $::env(CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name] && $chain == $::env(CHAIN)} { lappend members $name }
}
close $channel

set flop [$block findInst [lindex $members $::env(POSITION)]]
set input [$flop findITerm SI]
set net [$input getNet]
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] case_plain_flop]
$plain setLocation {*}[$flop getLocation]
$plain setPlacementStatus PLACED
[$plain findITerm CLK] connect [[$flop findITerm CLK] getNet]
[$plain findITerm D] connect $net
set link [odb::dbNet_create $block case_plain_link]
[$plain findITerm QN] connect $link
$input disconnect
$input connect $link
puts "[$flop getName]/SI now from [$plain getName]/QN, whose D is on [$net getName]"

write_db $::env(OUTPUT)
