.DEFAULT_GOAL := help

.PHONY: help ci signoff model model-tests scan-sim scan-sim-cases four-state four-state-cases

help:
	@echo "make ci           the checks that CI runs"
	@echo "make signoff      every level to GDS, sign-off and the project's own checks (hours, outside CI)"
	@echo "make model        the Murphi models (outside CI)"
	@echo "make model-tests  the reference model's tests"
	@echo "make scan-sim LEVEL=rel_port   scan shift simulation of a level's placed database"
	@echo "make scan-sim-cases LEVEL=...  the same on bad inputs, each of which must fail"
	@echo "make four-state                four-state simulation of the top's RTL out of reset"
	@echo "make four-state-cases          the same on bad inputs, each of which must fail"
	@echo "make rel_port-place, rel_top-floorplan, ...   flow stages of a level"

include flow/flow.mk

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
SCAN_STAGE ?= 3_place

scan-sim:
	python3 scripts/scan_sim.py --level $(LEVEL) --database $(SCAN_ROOT)/$(LEVEL)/$(SCAN_STAGE).odb \
	  --chains $(SCAN_ROOT)/$(LEVEL)/$(SCAN_STAGE).chains --scan-chains '$(SCAN_CHAINS)' \
	  $(foreach block,$(BLOCK_LEVELS),--block $(block):$(BLOCK_ROOT)/$(block)/$(SCAN_STAGE).odb:$(BLOCK_ROOT)/$(block)/$(SCAN_STAGE).chains) \
	  $(foreach model,$(wildcard rtl/macros/*.sv rtl/cells/*.v),--model $(model)) \
	  --platform $(PLATFORM_DIR) --flavors '$(VT_LIST)' --work $(BUILD_DIR)/scan_sim

scan-sim-cases:
	LEVEL=$(LEVEL) SCAN_ROOT=$(SCAN_ROOT) BUILD_DIR=$(BUILD_DIR) BLOCK_LEVELS='$(BLOCK_LEVELS)' BLOCK_ROOT=$(BLOCK_ROOT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_sim_cases.sh

# four-state simulation of the top's RTL from reset with idle inputs
four-state:
	python3 scripts/four_state.py --design designs/rel_top.json --platform $(PLATFORM_DIR) --work build/rel_top/four_state

four-state-cases:
	BUILD_DIR=build/rel_top PLATFORM_DIR=$(PLATFORM_DIR) scripts/four_state_cases.sh
