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

# FLOW AGAINST SIGN-OFF
# The flow's own last timing of a layout (its final database with its final.spef in every scene, as
# flow/6_finish.tcl times it) joined endpoint by endpoint with the sign-off's slacks of the same layout: setup at
# SS and hold at FF in both modes, by path class (runs/flow_vs_signoff.rst).
FVS_LAYOUT ?= $(PNR_DIR)
FVS_SIGNOFF ?= build/signoff_rec_redm
FVS_DIR ?= build/flow_vs_signoff
FVS_THREADS ?= 2
FVS_TIMEOUT ?= 1800
FVS_INPUTS = $(FVS_LAYOUT)/final.odb $(FVS_LAYOUT)/final.spef \
             $(foreach mode,func shift,$(foreach corner,SS FF,$(FVS_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))

.PHONY: flow-vs-signoff

flow-vs-signoff:
	@for file in $(FVS_INPUTS); do [ -s $$file ] || { echo "$@: FAIL $$file is missing or empty"; exit 1; }; done
	mkdir -p $(FVS_DIR)
	BUILD_DIR=$(FVS_LAYOUT) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(FVS_THREADS) \
	    SLACKS_OUT=$(FVS_DIR)/flow_slacks.tsv \
	    timeout $(FVS_TIMEOUT) laypnr -threads $(FVS_THREADS) -exit scripts/flow_slacks.tcl > $(FVS_DIR)/flow_slacks.log 2>&1 \
	    || { tail -20 $(FVS_DIR)/flow_slacks.log; echo "$@: FAIL the laypnr session stopped"; exit 1; }
	grep '^flow_slacks:' $(FVS_DIR)/flow_slacks.log
	grep -q '^flow_slacks: done' $(FVS_DIR)/flow_slacks.log || { echo "$@: FAIL the laypnr session did not finish"; exit 1; }
	python3 scripts/flow_vs_signoff.py --flow $(FVS_DIR)/flow_slacks.tsv --signoff $(FVS_SIGNOFF) \
	    --tsv $(FVS_DIR)/joined.tsv | tee $(FVS_DIR)/summary.txt; exit $${PIPESTATUS[0]}
