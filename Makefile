.DEFAULT_GOAL := help

.PHONY: help ci model model-tests

help:
	@echo "make ci           the checks that CI runs"
	@echo "make model        the Murphi models (outside CI)"
	@echo "make model-tests  the reference model's tests"
	@echo "make rel_port-place, rel_top-floorplan, ...   flow stages of a level"

include flow/flow.mk

ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

model-tests:
	python3 -m pytest -q tests/test_model.py
