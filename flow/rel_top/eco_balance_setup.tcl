# Balance of core_clk's register leaves on the route's extraction (flow/scripts/eco_balance.tcl). On run T40's
# extraction at SS the 300 leaves of core_clk arrived at 408.5 to 470.5 ps, median 452.3 ps: east of tap 6 seven
# leaves without padding sat 36 to 44 ps early, and bank 1's worst path (-28.5 ps after the ECO) ran from a leaf with
# three padding buffers (464.9 ps) to one with two (453.6 ps), the route stage having padded them on its estimate.
# The target is the median, so that late leaves lose padding as early ones gain it; one BUFx2 ahead of a leaf adds
# about 20 ps there (18.9 to 25.6 ps on T40's worst path), and a tolerance of half a step keeps a leaf from passing
# the target by more than it stood off. axi_clk's leaves stand about 45 ps ahead of core_clk's by the route stage's
# balance and the ECO's hold repair has timed them so; they are left as they are.
set balance_clocks {core_clk}
set balance_percentile 50
set balance_tolerance 10.0
set balance_step 20.0
set balance_pad_cell BUFx2_ASAP7_75t_L

# Run T44's worst path at SS after the ECO (-60.0 ps, bank 1's s2_distance to s3_base) started on a leaf that this
# step had padded by one buffer and ended on one 73 ps earlier. Leaves are padded only as far as the setup slack of
# the paths that start on them allows, and a leaf whose ending paths miss gets up to two buffers that its starting
# paths can spare.
set balance_slack 1
set balance_useful_steps 2

# The SRAMs' own buffers keep the lead of one buffer that the route stage gave them (their inputs' hold). On T44's
# extraction bank 0's bitmap RAM was clocked 23 ps ahead of that, the earliest of core_clk's sinks through the
# hierarchy.
set balance_sram_lead 35.0
