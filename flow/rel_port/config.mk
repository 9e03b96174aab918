DESIGN = rel_port
RTL_LIST = flow/rel_port/rtl.f
SDC_FUNC = constraints/rel_port_func.sdc
SDC_SHIFT = constraints/rel_port_shift.sdc
CLOCK_PERIOD_PS = 909
VT_LIST = LVT SLVT

# memories as flops before synthesis optimises them, so that the record FIFO's lanes and the path table's entries
# keep their RTL names for the rtl check
SYNTH_EARLY_MEMORY_MAP = 1

CORE_UTILIZATION = 58
CORE_ASPECT = 0.4
CORE_MARGIN = 1.08
SCAN_CHAINS = core_clk:0:1:2 rx_fclk:3

SIGNAL_LAYERS = M2-M5
CLOCK_LAYERS = M4-M5
PLACE_DENSITY = 0.65

# the top's views come from the final database
ABSTRACT_SOURCE = 6_final
