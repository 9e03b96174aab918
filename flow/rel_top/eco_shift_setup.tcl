# hold into the partitions
# Flat timing of run T44 at FF read -0.2 ps on cfg_rto_min[31] into partition 3's path table, a path that the
# partition's view timed at +10.2 ps, in both modes: the view leaves out the derating of the partition's own clock
# tree and reads its hold constraint 10.3 ps short there. The pass times the partitions' clock pins with 15 ps more
# hold uncertainty.
set_clock_uncertainty -hold 23 [get_pins {g_port[*].u_port/core_clk}]

# reset removal in the partitions
# The partition's view, written in func where rx_rst_n has no hold check, carries no removal check for it, and flat
# timing of T44 in shift read the removal at its reset synchronizers at -8.5 ps at FF and -9.4 ps at SS. Two BUFx2
# ahead of each partition's pin add about 20 ps at FF; the reset's recovery bound is one core period.
set shift_pin_buffers {}
for {set port 0} {$port < 4} {incr port} {
  lappend shift_pin_buffers "g_port\[$port\].u_port/rx_rst_n" 2
}
