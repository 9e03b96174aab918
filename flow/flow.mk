FLOW_MAKEFILE := $(firstword $(MAKEFILE_LIST))

LEVEL ?= rel_port
LEVELS := rel_port rel_top
# the runs in runs/ used 8 threads; placement and routing repeat exactly only at the same count
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEVEL_DIR := flow/$(LEVEL)
BUILD_DIR ?= build/$(LEVEL)

# a level's settings come from its own config.mk alone, never from the level that called it
LEVEL_SETTINGS := SYNTH_BLACKBOXES SYNTH_EARLY_MEMORY_MAP SYNTH_SEPARATE_MODULES ABC_SCRIPT BLOCK_LEVELS MACRO_LEFS MACRO_LIBS BLOCK_LIBS_SS BLOCK_LIBS_FF DIE_AREA CORE_AREA \
  SCAN_CHAINS SCAN_LAYOUT SCAN_PORT_STAGES CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY ABSTRACT_SOURCE IR_BLOCK_MW \
  ECO_PASSES CONSTRAINTS_ON_PARASITICS
$(foreach name,$(LEVEL_SETTINGS),$(eval $(name) :=))

include $(LEVEL_DIR)/config.mk
# a level's ECO options (ECO_PASSES, CONSTRAINTS_ON_PARASITICS) stand apart, since config.mk is an input of every stage
-include $(LEVEL_DIR)/eco.mk

# views of the hardened blocks that this level instantiates; BLOCK_ROOT=DIR with BLOCK_BUILD=no takes them as they
# stand in another build folder
BLOCK_ROOT ?= build
BLOCK_BUILD ?= yes
BLOCK_VIEWS := $(foreach block,$(BLOCK_LEVELS),$(BLOCK_ROOT)/$(block)/$(block).lef $(BLOCK_ROOT)/$(block)/$(block)_ss.lib $(BLOCK_ROOT)/$(block)/$(block)_ff.lib)
MACRO_LEFS += $(foreach block,$(BLOCK_LEVELS),$(BLOCK_ROOT)/$(block)/$(block).lef)
BLOCK_LIBS_SS += $(foreach block,$(BLOCK_LEVELS),$(BLOCK_ROOT)/$(block)/$(block)_ss.lib)
BLOCK_LIBS_FF += $(foreach block,$(BLOCK_LEVELS),$(BLOCK_ROOT)/$(block)/$(block)_ff.lib)

RTL_FILES := $(shell sed -e 's/\#.*//' $(RTL_LIST))
SCRIPTS := flow/scripts

export DESIGN LEVEL LEVEL_DIR BUILD_DIR PLATFORM_DIR THREADS RTL_LIST SDC_FUNC SDC_SHIFT CLOCK_PERIOD_PS VT_LIST
export SYNTH_BLACKBOXES SYNTH_EARLY_MEMORY_MAP SYNTH_SEPARATE_MODULES ABC_SCRIPT MACRO_LEFS MACRO_LIBS BLOCK_LIBS_SS BLOCK_LIBS_FF
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_AREA CORE_AREA SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY SCAN_CHAINS SCAN_LAYOUT ABSTRACT_SOURCE
export CONSTRAINTS_ON_PARASITICS
export TMPDIR := /tmp

# the blocks' views count by content, wherever BLOCK_ROOT puts them
SETTINGS := $(subst $(BLOCK_ROOT)/,,$(foreach name,DESIGN RTL_LIST SDC_FUNC SDC_SHIFT CLOCK_PERIOD_PS VT_LIST SYNTH_BLACKBOXES ABC_SCRIPT \
  MACRO_LEFS MACRO_LIBS BLOCK_LIBS_SS BLOCK_LIBS_FF CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_AREA CORE_AREA SIGNAL_LAYERS \
  CLOCK_LAYERS PLACE_DENSITY SCAN_CHAINS BLOCK_LEVELS,$(name)=$($(name))))
# settings that most levels leave empty count only where set, so that adding one reruns no other level
SETTINGS += $(foreach name,SYNTH_SEPARATE_MODULES,$(if $($(name)),$(name)=$($(name))))

# A stage runs again only when the content of its inputs changes: the stamp holds their hashes, the settings and the
# tool's version, and is rewritten only when that differs, because a fresh checkout gives every file a new date.
define stamp
	@mkdir -p $(BUILD_DIR)
	@{ echo '$(SETTINGS)'; $(2); sha256sum $(1) | sed -e 's|  $(BUILD_DIR)/|  |' -e 's|  $(BLOCK_ROOT)/|  |' -e 's|  build/|  |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define run
	@rm -f $@
	@echo "$(LEVEL) $(1): log in $(BUILD_DIR)/$(1).log"
	@$(2) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }
endef

OPENROAD := openroad -no_init -exit

.PHONY: synth floorplan place cts grt route fill eco final abstract FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
fill: $(BUILD_DIR)/5_3_fill.odb
eco: $(BUILD_DIR)/6_final.odb
# the MAC-side figures are the partition's; the top's come from flat timing
final: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.slack.txt $(BUILD_DIR)/6_final.corner_ss.txt $(BUILD_DIR)/6_final.corner_ff.txt \
  $(if $(filter rel_port,$(LEVEL)),$(BUILD_DIR)/6_final.mac_ss.txt $(BUILD_DIR)/6_final.mac_ff.txt)
abstract: $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_ss.lib $(BUILD_DIR)/$(LEVEL)_ff.lib $(BUILD_DIR)/$(LEVEL)_tt.lib

define level_targets
$(1)-%: FORCE
	$$(MAKE) -f $$(FLOW_MAKEFILE) LEVEL=$(1) BUILD_DIR=build/$(1) $$*
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# hardened blocks that a level instantiates, by their views
define block_views
build/$(1)/$(1).lef build/$(1)/$(1)_ss.lib build/$(1)/$(1)_ff.lib &: FORCE
	$$(MAKE) -f $$(FLOW_MAKEFILE) LEVEL=$(1) BUILD_DIR=build/$(1) abstract
endef
ifeq ($(BLOCK_BUILD),yes)
$(foreach block,$(BLOCK_LEVELS),$(eval $(call block_views,$(block))))
endif

# synthesis
$(BUILD_DIR)/synth.stamp: $(RTL_LIST) FORCE
	$(call stamp,$(LEVEL_DIR)/config.mk $(SCRIPTS)/synth.tcl $(ABC_SCRIPT) $(RTL_LIST) $(RTL_FILES) $(MACRO_LIBS),yosys -V)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	$(call run,1_synth,yosys -c $(SCRIPTS)/synth.tcl)

# floorplan, scan flops, pins, taps and power grid
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/1_synth.v $(BLOCK_VIEWS) FORCE
	$(call stamp,$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.sync $(BUILD_DIR)/1_synth.pipeline $(LEVEL_DIR)/config.mk \
	  $(SCRIPTS)/load.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_swap.tcl $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/pdn.tcl \
	  $(SDC_FUNC) $(MACRO_LEFS) $(MACRO_LIBS) $(BLOCK_LIBS_SS) $(BLOCK_LIBS_FF),openroad -version)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) $(SCRIPTS)/floorplan.tcl)

# placement and scan chains
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(LEVEL_DIR)/config.mk $(SCRIPTS)/load.tcl $(SCRIPTS)/place.tcl \
	  $(SCRIPTS)/scan_stitch.tcl $(SCRIPTS)/report.tcl $(wildcard $(LEVEL_DIR)/place_setup.tcl $(LEVEL_DIR)/place_post.tcl) \
	  $(SDC_FUNC),openroad -version)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.stamp
	$(call run,3_place,$(OPENROAD) $(SCRIPTS)/place.tcl)

# clock trees, then timing repair against the built tree
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_place.odb $(LEVEL_DIR)/config.mk $(SCRIPTS)/load.tcl $(SCRIPTS)/cts.tcl $(SCRIPTS)/report.tcl \
	  $(wildcard $(LEVEL_DIR)/cts_setup.tcl $(LEVEL_DIR)/cts_post.tcl $(LEVEL_DIR)/repair_setup.tcl $(LEVEL_DIR)/hold_setup.tcl) \
	  $(SDC_FUNC),openroad -version)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run,4_cts,$(OPENROAD) $(SCRIPTS)/cts.tcl)

# hold in shift, whose checks between the FIFO sides and at the reset synchronizers the functional mode leaves out
$(BUILD_DIR)/shift.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_cts.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/shift_hold.tcl $(wildcard $(LEVEL_DIR)/shift_setup.tcl) $(SDC_SHIFT),openroad -version)

$(BUILD_DIR)/4_2_shift.odb: $(BUILD_DIR)/shift.stamp
	$(call run,4_2_shift,SHIFT_INPUT=4_cts SHIFT_OUTPUT=4_2_shift $(OPENROAD) $(SCRIPTS)/shift_hold.tcl)

# global route with repair on its parasitics
$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/4_2_shift.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_2_shift.odb $(LEVEL_DIR)/config.mk $(SCRIPTS)/load.tcl $(SCRIPTS)/global_route.tcl \
	  $(SCRIPTS)/report.tcl $(wildcard $(LEVEL_DIR)/repair_setup.tcl $(LEVEL_DIR)/route_setup.tcl $(LEVEL_DIR)/route_balance.tcl \
	  $(LEVEL_DIR)/hold_setup.tcl) \
	  $(SDC_FUNC),openroad -version)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/grt.stamp
	$(call run,5_1_grt,$(OPENROAD) $(SCRIPTS)/global_route.tcl)

# detailed route and antennas
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_1_grt.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/detail_route.tcl,openroad -version)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/route.stamp
	$(call run,5_2_route,$(OPENROAD) $(SCRIPTS)/detail_route.tcl)

# fill
$(BUILD_DIR)/5_3_fill.odb: $(BUILD_DIR)/5_2_route.odb $(SCRIPTS)/fill.tcl
	$(call run,5_3_fill,$(OPENROAD) $(SCRIPTS)/fill.tcl)

# parasitics of a routed database, one corner a session
$(BUILD_DIR)/%_ss.spef: $(BUILD_DIR)/%.odb $(SCRIPTS)/extract.tcl
	$(call run,$*_extract_ss,EXTRACT_INPUT=$* EXTRACT_CORNER=ss $(OPENROAD) $(SCRIPTS)/extract.tcl)

$(BUILD_DIR)/%_ff.spef: $(BUILD_DIR)/%.odb $(SCRIPTS)/extract.tcl
	$(call run,$*_extract_ff,EXTRACT_INPUT=$* EXTRACT_CORNER=ff $(OPENROAD) $(SCRIPTS)/extract.tcl)

$(BUILD_DIR)/%_tt.spef: $(BUILD_DIR)/%.odb $(SCRIPTS)/extract.tcl
	$(call run,$*_extract_tt,EXTRACT_INPUT=$* EXTRACT_CORNER=tt $(OPENROAD) $(SCRIPTS)/extract.tcl)

# ECO on the routed and extracted database: hold in shift, then the functional repair, which routes both; the final
# database and its netlist
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/5_3_fill.odb $(BUILD_DIR)/5_3_fill_ss.spef $(BUILD_DIR)/5_3_fill_ff.spef FORCE
	$(call stamp,$(BUILD_DIR)/5_3_fill.odb $(BUILD_DIR)/5_3_fill_ss.spef $(BUILD_DIR)/5_3_fill_ff.spef $(SCRIPTS)/load.tcl \
	  $(SCRIPTS)/eco_shift.tcl $(SCRIPTS)/eco.tcl $(wildcard $(LEVEL_DIR)/repair_setup.tcl $(LEVEL_DIR)/eco_setup.tcl $(LEVEL_DIR)/shift_setup.tcl \
	  $(LEVEL_DIR)/eco_shift_setup.tcl) \
	  $(ECO_BALANCE_FILES) $(ECO_HOLD_FILES) $(ECO_CLOCK_FILES) $(wildcard $(LEVEL_DIR)/eco.mk) $(SDC_FUNC) $(SDC_SHIFT) \
	  $(if $(ECO_SECOND),$(SCRIPTS)/extract.tcl) $(if $(ECO_THIRD),$(SCRIPTS)/eco_vt.tcl $(SCRIPTS)/eco_skew.tcl $(SCRIPTS)/eco_skew_si.tcl),$(ECO_OPTIONS)openroad -version)

# A level may repair in two passes (ECO_PASSES = 2 in its eco.mk): the first writes 6_eco1, which is extracted at both corners, and
# the second repairs again on that extraction and writes the final database (flow/scripts/eco.tcl). With three
# passes the second writes 6_eco2, which is extracted in turn; the cells to swap for a faster twin in place
# (flow/scripts/eco_vt.tcl) and the fast corner's shift-mode slack at the scan inputs (flow/scripts/eco_skew_si.tcl)
# are read from it, and the third pass, which swaps those cells and may move single registers' clocks
# (flow/scripts/eco_skew.tcl) before its repair, writes the final database. A level may read its constraints after the parasitics in
# the ECO and the final reports (CONSTRAINTS_ON_PARASITICS = 1).
ECO_SECOND := $(filter 2 3,$(ECO_PASSES))
ECO_THIRD := $(filter 3,$(ECO_PASSES))
ECO_OPTIONS := $(if $(ECO_SECOND),echo eco_passes $(ECO_PASSES);)$(if $(filter 1,$(CONSTRAINTS_ON_PARASITICS)),echo constraints_on_parasitics;)

# A level with eco_balance_setup.tcl gets its clock leaves balanced on the route's extraction, with the slow corner
# loaded alone, ahead of the shift pass, which starts from the balanced database (flow/scripts/eco_balance.tcl).
ECO_BALANCE_FILES := $(if $(wildcard $(LEVEL_DIR)/eco_balance_setup.tcl),$(LEVEL_DIR)/eco_balance_setup.tcl $(SCRIPTS)/eco_balance.tcl)
# A level with eco_hold_setup.tcl gets hold repair of the paths that it names one corner a session, fast corner
# first, between the shift pass and the functional ECO (flow/scripts/eco_hold.tcl).
ECO_HOLD_FILES := $(if $(wildcard $(LEVEL_DIR)/eco_hold_setup.tcl),$(LEVEL_DIR)/eco_hold_setup.tcl $(SCRIPTS)/eco_hold.tcl)
# A level with eco_clock_setup.tcl gets its clock leaves over the slew limit that it names sized up, with the slow
# corner alone, before the functional ECO (flow/scripts/eco_clock.tcl).
ECO_CLOCK_FILES := $(if $(wildcard $(LEVEL_DIR)/eco_clock_setup.tcl),$(LEVEL_DIR)/eco_clock_setup.tcl $(SCRIPTS)/eco_clock.tcl)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v &: $(BUILD_DIR)/eco.stamp
	$(if $(ECO_BALANCE_FILES),$(call run,6_0_balance,$(OPENROAD) $(SCRIPTS)/eco_balance.tcl))
	$(call run,6_1_shift,$(if $(ECO_BALANCE_FILES),ECO_SHIFT_INPUT=6_0_balance )$(OPENROAD) $(SCRIPTS)/eco_shift.tcl)
	$(if $(ECO_HOLD_FILES),$(call run,6_1_hold_ff,ECO_HOLD_CORNER=ff $(OPENROAD) $(SCRIPTS)/eco_hold.tcl))
	$(if $(ECO_HOLD_FILES),$(call run,6_1_hold_ss,ECO_HOLD_CORNER=ss $(OPENROAD) $(SCRIPTS)/eco_hold.tcl))
	$(if $(ECO_CLOCK_FILES),$(call run,6_1_clock,$(OPENROAD) $(SCRIPTS)/eco_clock.tcl))
	$(call run,6_eco,$(if $(ECO_SECOND),ECO_OUTPUT=6_eco1 )$(OPENROAD) $(SCRIPTS)/eco.tcl)
	$(if $(ECO_SECOND),$(call run,6_eco1_extract_ss,EXTRACT_INPUT=6_eco1 EXTRACT_CORNER=ss $(OPENROAD) $(SCRIPTS)/extract.tcl))
	$(if $(ECO_SECOND),$(call run,6_eco1_extract_ff,EXTRACT_INPUT=6_eco1 EXTRACT_CORNER=ff $(OPENROAD) $(SCRIPTS)/extract.tcl))
	$(if $(ECO_SECOND),$(call run,6_eco2,ECO_PASS=2 ECO_INPUT=6_eco1 ECO_PARASITICS=6_eco1 ECO_PREFIX=6_eco2 \
	  $(if $(ECO_THIRD),ECO_OUTPUT=6_eco2 )$(OPENROAD) $(SCRIPTS)/eco.tcl))
	$(if $(ECO_THIRD),$(call run,6_eco2_extract_ss,EXTRACT_INPUT=6_eco2 EXTRACT_CORNER=ss $(OPENROAD) $(SCRIPTS)/extract.tcl))
	$(if $(ECO_THIRD),$(call run,6_eco2_extract_ff,EXTRACT_INPUT=6_eco2 EXTRACT_CORNER=ff $(OPENROAD) $(SCRIPTS)/extract.tcl))
	$(if $(ECO_THIRD),$(call run,6_eco3_vt,ECO_VT_INPUT=6_eco2 ECO_VT_SWAPS=$(BUILD_DIR)/6_eco3_vt.txt $(OPENROAD) $(SCRIPTS)/eco_vt.tcl))
	$(if $(ECO_THIRD),$(call run,6_eco3_si,ECO_SKEW_INPUT=6_eco2 ECO_SKEW_SI=$(BUILD_DIR)/6_eco3_si.txt $(OPENROAD) $(SCRIPTS)/eco_skew_si.tcl))
	$(if $(ECO_THIRD),$(call run,6_eco3,ECO_PASS=3 ECO_INPUT=6_eco2 ECO_PARASITICS=6_eco2 ECO_PREFIX=6_eco3 \
	  ECO_VT_SWAPS=$(BUILD_DIR)/6_eco3_vt.txt ECO_SKEW_SI=$(BUILD_DIR)/6_eco3_si.txt $(OPENROAD) $(SCRIPTS)/eco.tcl))

# GDS: the final DEF with the platform's cell layouts, merged by KLayout
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(flavor))_1x_220121a.lef) $(MACRO_LEFS)
CELL_GDS := $(foreach flavor,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(flavor))_220121a.gds) \
  $(foreach block,$(BLOCK_LEVELS),$(BLOCK_ROOT)/$(block)/6_final.gds)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(SCRIPTS)/gds.py
	$(call run,6_gds,klayout -zz -rd platform=$(PLATFORM_DIR) -rd design=$(DESIGN) -rd def_file=$< \
	  -rd lef_files="$(abspath $(CELL_LEFS))" -rd gds_files="$(abspath $(CELL_GDS))" -rd out_file=$@ -r $(SCRIPTS)/gds.py)

# final reports on the extracted parasitics, both corners, and the MAC-side figures one corner a session
$(BUILD_DIR)/6_final.slack.txt: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_ss.spef $(BUILD_DIR)/6_final_ff.spef \
  $(SCRIPTS)/final_report.tcl $(SCRIPTS)/report.tcl
	$(call run,6_report,$(OPENROAD) $(SCRIPTS)/final_report.tcl)

# slack by clock with one corner loaded, as sign-off times it (flow/scripts/corner_report.tcl)
$(BUILD_DIR)/6_final.corner_%.txt: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_%.spef $(SCRIPTS)/corner_report.tcl $(SCRIPTS)/report.tcl
	$(call run,6_corner_$*,REPORT_CORNER=$* $(OPENROAD) $(SCRIPTS)/corner_report.tcl)

$(BUILD_DIR)/6_final.mac_%.txt: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_%.spef scripts/mac_timing.tcl
	$(call run,6_mac_$*,DATABASE=$(BUILD_DIR)/6_final.odb SPEF=$(BUILD_DIR)/6_final_$*.spef CORNERS=$* REPORT=$@ \
	  $(OPENROAD) scripts/mac_timing.tcl)

# abstract for the level above, one corner a session, from the placed database unless the level names a later one
ABSTRACT_SOURCE := $(or $(ABSTRACT_SOURCE),3_place)
ABSTRACT_INPUTS := $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb $(if $(filter 3_place,$(ABSTRACT_SOURCE)),,$(BUILD_DIR)/$(ABSTRACT_SOURCE)_ss.spef \
  $(BUILD_DIR)/$(ABSTRACT_SOURCE)_ff.spef $(BUILD_DIR)/$(ABSTRACT_SOURCE)_tt.spef)
$(BUILD_DIR)/abstract.stamp: $(ABSTRACT_INPUTS) FORCE
	$(call stamp,$(ABSTRACT_INPUTS) $(LEVEL_DIR)/config.mk $(SCRIPTS)/load.tcl $(SCRIPTS)/abstract.tcl \
	  $(SDC_FUNC),openroad -version)

$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/abstract.stamp
	$(call run,abstract_lef,ABSTRACT_VIEW=lef $(OPENROAD) $(SCRIPTS)/abstract.tcl)

$(BUILD_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/abstract.stamp
	$(call run,abstract_$*,ABSTRACT_VIEW=$* $(OPENROAD) $(SCRIPTS)/abstract.tcl)

# global-route trial of a placed database for its congestion report (flow/LEVEL/route_trial.tcl), clock nets in from
# the tree stage on
.PHONY: route-trial
TRIAL_STAGE ?= 4_cts
route-trial:
	$(call run,$(TRIAL_STAGE)_route_trial,TRIAL_STAGE=$(TRIAL_STAGE) $(OPENROAD) $(LEVEL_DIR)/route_trial.tcl)

# The flow's static IR estimate of a database at the typical corner, on the grid that it holds or on one built
# afresh from IR_GRID (flow/scripts/ir_estimate.tcl). It is an engineering figure; sign-off measures its own.
IR_DATABASE ?= $(BUILD_DIR)/3_place.odb
IR_GRID ?=
IR_OUT ?= $(BUILD_DIR)/ir_estimate
.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(IR_OUT)
	$(call run,ir_estimate,IR_DATABASE=$(IR_DATABASE) IR_GRID=$(IR_GRID) IR_OUT=$(IR_OUT) IR_BLOCK_MW='$(IR_BLOCK_MW)' \
	  BLOCK_LIBS_TT='$(foreach block,$(BLOCK_LEVELS),$(BLOCK_ROOT)/$(block)/$(block)_tt.lib)' $(OPENROAD) $(SCRIPTS)/ir_estimate.tcl)

FORCE:
