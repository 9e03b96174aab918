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
