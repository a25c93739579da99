# PLACE AND ROUTE
# Each stage is one laypnr session on the database of the stage before it.
THREADS ?= 4
NETLIST ?= build/synth/redm.v
SDC_FUNC ?= constraints/redm_func.sdc
SDC_SHIFT ?= constraints/redm_shift.sdc
PNR_DIR ?= build/pnr
PNR_TIMEOUT ?= 3600
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_COMMON = flow/settings.tcl flow/load.tcl
SDC_INPUTS = $(SDC_FUNC) $(wildcard constraints/redm_common.tcl)

PNR_ENV = THREADS=$(THREADS) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BUILD_DIR=$(PNR_DIR)

# $(1) stage script, $(2) log name
define run_stage
	mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) timeout $(PNR_TIMEOUT) laypnr -threads $(THREADS) -exit $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/$(2).log; exit 1; }
	grep -E '^(floorplan|globalplace|place):|^\[ERROR' $(PNR_DIR)/logs/$(2).log || true
endef

.PHONY: floorplan globalplace place picture check-floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
globalplace: $(PNR_DIR)/2_globalplace.odb
place: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_INPUTS) $(FLOW_COMMON) flow/1_floorplan.tcl
	$(call run_stage,flow/1_floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_globalplace.odb: $(PNR_DIR)/1_floorplan.odb $(SDC_INPUTS) $(FLOW_COMMON) flow/2_globalplace.tcl
	$(call run_stage,flow/2_globalplace.tcl,2_globalplace)

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/2_globalplace.odb

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_globalplace.odb $(SDC_INPUTS) $(FLOW_COMMON) flow/3_place.tcl
	$(call run_stage,flow/3_place.tcl,3_place)
	head -2 $(PNR_DIR)/3_place_timing.rpt

$(PNR_DIR)/placed.def $(PNR_DIR)/placed.v: $(PNR_DIR)/3_place.odb

# PICTURES AND FLOORPLAN CHECK
# These read the placed DEF in OpenROAD itself.
picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(FLOW_SETTINGS) PLACED_DEF=$(PNR_DIR)/placed.def PICTURE_DIR=$(PNR_DIR) \
	    timeout 300 openroad -no_splash -no_init -threads $(THREADS) -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/logs/picture.log; exit 1; }

PLACED_DEF ?= $(PNR_DIR)/placed.def
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt

check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS)
	mkdir -p $(PNR_DIR)/logs
	FLOW_SETTINGS=$(FLOW_SETTINGS) PLACED_DEF=$(PLACED_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
	    timeout 600 openroad -no_splash -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|check_floorplan)' $(PNR_DIR)/logs/check_floorplan.log; exit $$status
