# copy of a placed top in which a partition's scan input takes the net ahead of its pipeline flop
read_db $::env(DATABASE)
set block [ord::get_db_block]

set stage [$block findInst $::env(STAGE)]
if {$stage eq "NULL"} { error "no flop $::env(STAGE)" }
set input [[$block findInst $::env(PARTITION)] findITerm $::env(PIN)]
set net [[$stage findITerm D] getNet]
$input disconnect
$input connect $net
puts "$::env(PARTITION)/$::env(PIN) now on [$net getName], ahead of [$stage getName]"

write_db $::env(OUTPUT)
