# Clock-pin slew is limited at TT (60 ps), which the ECO does not load, so the limit here is set at SS by the ratio of
# TT to SS at the leaves that came nearest it: 0.832 on run T35's one leaf over (60.7 ps at TT, 72.9 ps at SS), but
# 0.915 on run T40's east leaf of tap 6 (70.8 ps at TT in sign-off, 77.4 ps at SS on the final extraction), whose
# slew is mostly its wire's. 64 ps at SS gives at most 58.6 ps at TT by the larger ratio. A leaf whose slowest
# register clock pin passes it gets a larger driver, or is split (flow/scripts/eco_clock.tcl).
set clock_slew_limit_ss 64
