# Placement gates: every endpoint constrained, every constraint matched, macros legal, supplies connected.
.PHONY: check-place

CHECK_PLACE_DB ?= $(PNR_DIR)/3_place.odb

check-place: $(CHECK_PLACE_DB)
	mkdir -p $(PNR_DIR)/logs
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  mode=$$(basename $$sdc .sdc); \
	  CHECK_DB=$(CHECK_PLACE_DB) CHECK_SDC=$$sdc THREADS=$(THREADS) \
	    timeout 900 laypnr -threads $(THREADS) -exit flow/check_place.tcl > $(PNR_DIR)/logs/check_place_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_place)' $(PNR_DIR)/logs/check_place_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
