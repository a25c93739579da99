# REFERENCE MODEL AND GENERATED CASES

PYTHON ?= python3

.PHONY: cases cases-check throughput

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# Every folder is compared, the metal-only revision's flag_mask case (made with the model's flag-mask option,
# with its rflags.hex) included, and a folder missing on either side fails.
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -q -x README.rst -x check_floorplan tests/cases $(BUILD)/cases
	test -f tests/cases/flag_mask/rflags.hex

throughput:
	$(PYTHON) model/redm_model.py --throughput
