.DEFAULT_GOAL := help

.PHONY: help ci signoff routed-images model model-tests scan-sim scan-sim-cases four-state four-state-cases flat-timing flat-timing-cases \
  assertion-cases lane-skew lane-run lane-skew-cases pin-map cut-table cut-table-cases

help:
	@echo "make ci           the checks that CI runs"
	@echo "make signoff      every level to GDS, sign-off and the project's own checks (hours, outside CI)"
	@echo "make model        the Murphi models (outside CI)"
	@echo "make model-tests  the reference model's tests"
	@echo "make scan-sim LEVEL=rel_port   scan shift simulation of a level's placed database"
	@echo "make scan-sim-cases LEVEL=...  the same on bad inputs, each of which must fail"
	@echo "make four-state                four-state simulation of the top's RTL out of reset"
	@echo "make four-state-cases          the same on bad inputs, each of which must fail"
	@echo "make flat-timing               both levels' final netlists and parasitics timed as one, both modes and corners"
	@echo "make flat-timing-cases         the same on bad inputs, each of which must fail"
	@echo "make lane-skew RUN=T28 BLOCK_RUN=E3   MAC-side figures through the hierarchy at SS and FF, in runs/lane_skew.rst"
	@echo "make lane-skew-cases           the same on bad inputs, each of which must fail"
	@echo "make pin-map RUN=T28 BLOCK_RUN=E3     pin, supply, outline and scan-chain tables of the final top for the documents"
	@echo "make cut-table                 nets against free horizontal tracks at the top's cuts, from its placed database"
	@echo "make cut-table-cases           the same on bad inputs, each of which must fail"
	@echo "make routed-images             the routed partition's and top's pictures in runs/, from their GDS"
	@echo "make handoff                   GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff/"
	@echo "make handoff-cases             the hand-off checks on bad inputs, each of which must fail"
	@echo "make assertion-cases           testbench builds with one pipeline fault each, each stopped by its assertion"
	@echo "make rel_port-place, rel_top-floorplan, ...   flow stages of a level"
	@echo "make rel_top-ir-estimate [IR_GRID=FILE]     the flow's static IR estimate of the placed database, on its grid or FILE's"

include flow/flow.mk
include flow/handoff.mk

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

model:
	$(MAKE) -C model

model-tests:
	python3 -m pytest -q tests/test_model.py

# scan shift simulation on a level's database and chain list, and on those of its blocks from BLOCK_ROOT
SCAN_ROOT ?= build
# the top's clock gate has no Liberty function, so its cell comes from the unit tests' model
SCAN_MODELS = $(wildcard rtl/macros/*.sv) $(if $(filter rel_top,$(LEVEL)),tests/unit/top/cells.v)
SCAN_STAGE ?= 3_place
# the chains are stitched at placement; later stages keep them
SCAN_CHAIN_STAGE ?= 3_place

scan-sim:
	python3 scripts/scan_sim.py --level $(LEVEL) --database $(SCAN_ROOT)/$(LEVEL)/$(SCAN_STAGE).odb \
	  --chains $(SCAN_ROOT)/$(LEVEL)/$(SCAN_CHAIN_STAGE).chains --scan-chains '$(SCAN_CHAINS)' --port-stages $(or $(SCAN_PORT_STAGES),0) \
	  $(foreach block,$(BLOCK_LEVELS),--block $(block):$(BLOCK_ROOT)/$(block)/$(SCAN_STAGE).odb:$(BLOCK_ROOT)/$(block)/$(SCAN_CHAIN_STAGE).chains) \
	  $(foreach model,$(SCAN_MODELS),--model $(model)) \
	  --platform $(PLATFORM_DIR) --flavors '$(VT_LIST)' --work $(BUILD_DIR)/scan_sim

scan-sim-cases:
	LEVEL=$(LEVEL) SCAN_ROOT=$(SCAN_ROOT) BUILD_DIR=$(BUILD_DIR) BLOCK_LEVELS='$(BLOCK_LEVELS)' BLOCK_ROOT=$(BLOCK_ROOT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SCAN_MODELS='$(SCAN_MODELS)' scripts/scan_sim_cases.sh

# four-state simulation of the top's RTL from reset with idle inputs
four-state:
	python3 scripts/four_state.py --design designs/rel_top.json --platform $(PLATFORM_DIR) --model tests/unit/top/cells.v \
	  --work build/rel_top/four_state

four-state-cases:
	BUILD_DIR=build/rel_top PLATFORM_DIR=$(PLATFORM_DIR) scripts/four_state_cases.sh

# timing of the whole hierarchy, one mode and corner a session
FLAT_ROOT ?= build
FLAT_OUT ?= $(FLAT_ROOT)/rel_top/flat
FLAT_SDC_func ?= constraints/rel_top_func.sdc
FLAT_SDC_shift ?= constraints/rel_top_shift.sdc
FLAT_INPUTS = CORNER=$(2) MODE=$(1) SDC=$(FLAT_SDC_$(1)) TOP_NETLIST=$(FLAT_ROOT)/rel_top/6_final.v \
  TOP_SPEF=$(FLAT_ROOT)/rel_top/6_final_$(2).spef BLOCK=rel_port BLOCK_NETLIST=$(FLAT_ROOT)/rel_port/6_final.v \
  BLOCK_SPEF=$(FLAT_ROOT)/rel_port/6_final_$(2).spef PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST='LVT SLVT' \
  MACRO_LIBS='$(foreach ram,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)'

# the four runs side by side, one corner and one mode a session
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for run in func:ss func:ff shift:ss shift:ff; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(MAKE) -s flat-run FLAT_MODE=$$mode FLAT_CORNER=$$corner > $(FLAT_OUT)/$${mode}_$${corner}.status 2>&1 & \
	done; wait; \
	for run in func_ss func_ff shift_ss shift_ff; do \
	  cat $(FLAT_OUT)/$$run.status; grep -q '^MET ' $(FLAT_OUT)/$$run.status || status=1; \
	done; exit $$status

flat-run:
	@mkdir -p $(FLAT_OUT)
	@env $(call FLAT_INPUTS,$(FLAT_MODE),$(FLAT_CORNER)) REPORT=$(FLAT_OUT)/$(FLAT_MODE)_$(FLAT_CORNER).txt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(FLAT_MODE)_$(FLAT_CORNER).log 2>&1 \
	  && tail -1 $(FLAT_OUT)/$(FLAT_MODE)_$(FLAT_CORNER).log \
	  || { tail -5 $(FLAT_OUT)/$(FLAT_MODE)_$(FLAT_CORNER).log; exit 1; }

flat-timing-cases:
	FLAT_ROOT=$(FLAT_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing_cases.sh

# nets across the middle of the strip and the partition edges against the free M2, M4 and M6 tracks there
CUT_ROOT ?= build
CUT_DATABASE ?= $(CUT_ROOT)/rel_top/3_place.odb
CUT_OUT ?= $(CUT_ROOT)/rel_top/cut_table

cut-table:
	@mkdir -p $(CUT_OUT)
	DATABASE=$(CUT_DATABASE) REPORT=$(CUT_OUT)/cut_table.txt NETS=$(CUT_OUT)/cut_nets.txt \
	  openroad -no_init -exit scripts/cut_table.tcl > $(CUT_OUT)/cut_table.log 2>&1 \
	  && sed -n '/^cut table of/,$$p' $(CUT_OUT)/cut_table.log \
	  || { tail -20 $(CUT_OUT)/cut_table.log; exit 1; }

cut-table-cases:
	CUT_ROOT=$(CUT_ROOT) CUT_DATABASE=$(CUT_DATABASE) CUT_OUT=$(CUT_OUT) scripts/cut_table_cases.sh

# the latency and bypass assertions, each on a copy of the RTL that breaks it
assertion-cases:
	BUILD_DIR=build/rel_top THREADS=$(THREADS) scripts/assertion_cases.sh

# pictures of the routed levels for runs/ and the README, drawn from the final GDS
routed-images:
	klayout -zz -r scripts/routed_image.py -rd gds=build/rel_port/6_final.gds -rd out=runs/rel_port_routed.png \
	  -rd width=1600 -rd layers=M4,M5
	klayout -zz -r scripts/routed_image.py -rd gds=build/rel_top/6_final.gds -rd out=runs/rel_top_routed.png \
	  -rd width=1800 -rd layers=M4,M5,M6,M7

# MAC-side figures through the hierarchy, one corner a session, then their record and the data sheet's tables
LANE_ROOT ?= build
LANE_OUT ?= $(LANE_ROOT)/rel_top/lane_skew
LANE_DOCUMENT ?= runs/lane_skew.rst
LANE_INPUTS = CORNER=$(1) SDC=constraints/rel_top_func.sdc TOP_NETLIST=$(LANE_ROOT)/rel_top/6_final.v \
  TOP_SPEF=$(LANE_ROOT)/rel_top/6_final_$(1).spef BLOCK=rel_port BLOCK_NETLIST=$(LANE_ROOT)/rel_port/6_final.v \
  BLOCK_SPEF=$(LANE_ROOT)/rel_port/6_final_$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST='LVT SLVT' \
  MACRO_LIBS='$(foreach ram,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)' \
  FIGURES=$(LANE_OUT)/$(1).txt
# the commit of the scripts and constraints that give the figures
LANE_COMMIT = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD -- scripts constraints Makefile || echo ' with local changes')

lane-skew:
	@test -n "$(RUN)" -a -n "$(BLOCK_RUN)" || { echo "lane-skew: name the runs, RUN=... BLOCK_RUN=..."; exit 1; }
	@$(MAKE) -s lane-run LANE_CORNER=ss
	@$(MAKE) -s lane-run LANE_CORNER=ff
	@DOCUMENT=$(LANE_DOCUMENT) TABLES=$(DOC_TABLES) FIGURES='$(LANE_OUT)/ss.txt $(LANE_OUT)/ff.txt' RUN=$(RUN) \
	  BLOCK_RUN=$(BLOCK_RUN) COMMIT='$(LANE_COMMIT)' tclsh scripts/lane_skew.tcl

lane-run:
	@mkdir -p $(LANE_OUT)
	@rm -f $(LANE_OUT)/$(LANE_CORNER).txt
	@env $(call LANE_INPUTS,$(LANE_CORNER)) sta -no_init -no_splash -exit scripts/lane_skew.tcl \
	  > $(LANE_OUT)/$(LANE_CORNER).log 2>&1 && tail -1 $(LANE_OUT)/$(LANE_CORNER).log \
	  || { rm -f $(LANE_OUT)/$(LANE_CORNER).txt; tail -3 $(LANE_OUT)/$(LANE_CORNER).log; exit 1; }

lane-skew-cases:
	LANE_ROOT=$(LANE_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) scripts/lane_skew_cases.sh

# pins, supplies, outline and scan chains of the final top, as tables for the documents
PIN_ROOT ?= build
DOC_TABLES ?= doc/generated
PIN_LOG ?= $(PIN_ROOT)/rel_top/pin_map.log
# chain lists from placement, compared with the chains traced in the final databases; none skips the comparison
TOP_CHAIN_LIST ?= $(PIN_ROOT)/rel_top/3_place.chains
BLOCK_CHAIN_LIST ?= $(PIN_ROOT)/rel_port/3_place.chains
scan_setting = $(shell sed -n 's/^SCAN_CHAINS = //p' flow/$(1)/config.mk)

pin-map:
	@test -n "$(RUN)" -a -n "$(BLOCK_RUN)" || { echo "pin-map: name the runs, RUN=... BLOCK_RUN=..."; exit 1; }
	@DATABASE=$(PIN_ROOT)/rel_top/6_final.odb BLOCK_DATABASE=$(PIN_ROOT)/rel_port/6_final.odb \
	  TOP_CHAINS=$(TOP_CHAIN_LIST) BLOCK_CHAINS=$(BLOCK_CHAIN_LIST) TOP_SCAN_CHAINS='$(call scan_setting,rel_top)' \
	  BLOCK_SCAN_CHAINS='$(call scan_setting,rel_port)' RUN=$(RUN) BLOCK_RUN=$(BLOCK_RUN) OUT=$(DOC_TABLES) \
	  openroad -no_init -no_splash -exit scripts/pin_map.tcl > $(PIN_LOG) 2>&1 && tail -1 $(PIN_LOG) \
	  || { tail -3 $(PIN_LOG); exit 1; }
