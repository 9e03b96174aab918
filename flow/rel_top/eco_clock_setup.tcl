# Clock-pin slew is limited at TT (60 ps), which the ECO does not load: on run T35 TT read 0.832 of SS at the one leaf
# over it (60.7 ps at TT, 72.9 ps at SS, 4 pins), and the next leaves read 65.7 ps at SS. A leaf whose slowest register
# clock pin passes 68 ps at SS (about 57 ps at TT) gets a larger driver (flow/scripts/eco_clock.tcl).
set clock_slew_limit_ss 68
