DESIGN = rel_top
RTL_LIST = flow/rel_top/rtl.f
SDC_FUNC = constraints/rel_top_func.sdc
SDC_SHIFT = constraints/rel_top_shift.sdc
CLOCK_PERIOD_PS = 909
VT_LIST = LVT SLVT

SYNTH_BLACKBOXES = rel_port
# The default script left the window slide's first-zero search as a chain of 30 OR gates (1.8 ns); this one
# rebalances for delay.
ABC_SCRIPT = flow/rel_top/abc.script
# In the flat mapping, ABC relaxed the window slide's first-zero search to the depth of the design's longest cone
# (20 gates, mostly ORs of three to five inputs chained, on bank 1's loop between s2_window and s3_expected in run
# T45); mapped on its own it keeps its own best delay.
SYNTH_SEPARATE_MODULES = rel_window_slide
BLOCK_LEVELS = rel_port
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SCAN_CHAINS = core_clk:16:17:18 axi_clk:19
SCAN_LAYOUT = rows
# the RTL's core_clk register at each end of every partition chain (scan_pipe_in, scan_pipe_out)
SCAN_PORT_STAGES = 1

DIE_AREA = 0 0 778.356 120.96
CORE_AREA = 1.08 1.08 777.276 119.88

SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_DENSITY = 0.60

# the partition's own power at its sign-off (run E3), which its abstract does not carry, for the IR estimate
IR_BLOCK_MW = rel_port 10.8
