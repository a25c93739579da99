# REFERENCE MODEL AND GENERATED CASES

PYTHON ?= python3

.PHONY: cases cases-check throughput

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -q -x README.rst -x check_floorplan tests/cases $(BUILD)/cases

throughput:
	$(PYTHON) model/redm_model.py --throughput
