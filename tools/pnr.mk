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

FLOW_TOOL_OPTIONS ?= tools/flow_options.tcl
PNR_ENV = THREADS=$(THREADS) NETLIST=$(NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BUILD_DIR=$(PNR_DIR) \
          FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS)

# $(1) stage script, $(2) log name
define run_stage
	mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) /usr/bin/time -f '$(2): wall %e s, peak %M kB' -o $(PNR_DIR)/logs/$(2).time \
	    timeout $(PNR_TIMEOUT) laypnr -threads $(THREADS) -exit $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/$(2).log; exit 1; }
	grep -E '^([1-6]_[a-z_]+|floorplan|globalplace|place|cts|route|finish):|^\[ERROR' $(PNR_DIR)/logs/$(2).log || true
	cat $(PNR_DIR)/logs/$(2).time
endef

.PHONY: floorplan globalplace place cts route finish gds picture check-floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
globalplace: $(PNR_DIR)/2_globalplace.odb
place: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(SDC_INPUTS) $(FLOW_COMMON) flow/1_floorplan.tcl
	$(call run_stage,flow/1_floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_globalplace.odb: $(PNR_DIR)/1_floorplan.odb $(SDC_INPUTS) $(FLOW_COMMON) flow/2_globalplace.tcl
	$(call run_stage,flow/2_globalplace.tcl,2_globalplace)

# Global placement stitches the chains by location; the clock tree stage stitches them again on the tree.
$(PNR_DIR)/scan_chains_placed.txt: $(PNR_DIR)/2_globalplace.odb

$(PNR_DIR)/globalplaced.def: $(PNR_DIR)/2_globalplace.odb

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_globalplace.odb $(PNR_DIR)/spare_plan.tcl $(SDC_INPUTS) $(FLOW_COMMON) flow/3_place.tcl
	$(call run_stage,flow/3_place.tcl,3_place)
	head -2 $(PNR_DIR)/3_place_timing.rpt

$(PNR_DIR)/placed.def $(PNR_DIR)/placed.v: $(PNR_DIR)/3_place.odb

# CLOCK TREE, ROUTING AND FINISH
# From the clock tree on, each stage times both modes at both corners.
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
finish: $(PNR_DIR)/final.odb

LATE_INPUTS = $(SDC_INPUTS) $(SDC_SHIFT) $(FLOW_COMMON) $(FLOW_TOOL_OPTIONS) flow/report.tcl flow/extract.tcl

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb $(LATE_INPUTS) flow/4_cts.tcl flow/scan_order.tcl
	$(call run_stage,flow/4_cts.tcl,4_cts)

$(PNR_DIR)/scan_chains.txt $(PNR_DIR)/4_cts_scan.rpt: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_cts.odb $(LATE_INPUTS) flow/5_route.tcl
	$(call run_stage,flow/5_route.tcl,5_route)

$(PNR_DIR)/5_repair.odb: $(PNR_DIR)/5_route.odb $(LATE_INPUTS) flow/5_repair.tcl
	$(call run_stage,flow/5_repair.tcl,5_repair)

$(PNR_DIR)/final.odb: $(PNR_DIR)/5_repair.odb $(LATE_INPUTS) flow/6_finish.tcl
	$(call run_stage,flow/6_finish.tcl,6_finish)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb

# GDS AND PICTURE
# KLayout merges the kit's cell layouts into the routed DEF. The SRAM models ship no layout and stay empty.
PLATFORM_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PLATFORM_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_ALLOW_EMPTY ?= fake.*

gds: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png

# The rules name the database, since the DEF and netlist beside it have no recipe of their own.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/gds.py
	timeout 900 klayout -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(PLATFORM_LEF)" \
	    -rd cell_gds="$(PLATFORM_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/logs/gds.log; exit 1; }
	grep '^gds:' $(PNR_DIR)/logs/gds.log

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb flow/picture.tcl
	$(call draw_layout,$(PNR_DIR)/final.def,$@)

# PICTURES AND FLOORPLAN CHECK
# These read the placed DEF in OpenROAD itself.
picture: $(PNR_DIR)/placed.png

# $(1) DEF, $(2) picture
define draw_layout
	QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(FLOW_SETTINGS) PICTURE_DEF=$(1) PICTURE_FILE=$(2) \
	    timeout 300 openroad -no_splash -no_init -threads $(THREADS) -exit flow/picture.tcl > $(PNR_DIR)/logs/$(notdir $(2)).log 2>&1 \
	    || { tail -5 $(PNR_DIR)/logs/$(notdir $(2)).log; exit 1; }
endef

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.def flow/picture.tcl
	$(call draw_layout,$<,$@)

# By default the placed layout with the chains of global placement. The sign-off target checks the routed layout
# with the chains of the clock tree stage.
PLACED_DEF ?= $(PNR_DIR)/placed.def
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains_placed.txt

check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS)
	mkdir -p $(PNR_DIR)/logs
	FLOW_SETTINGS=$(FLOW_SETTINGS) PLACED_DEF=$(PLACED_DEF) SCAN_CHAINS=$(SCAN_CHAINS) \
	    SPARE_FLOPS_CHAINED=$(if $(findstring scan_chains_placed,$(SCAN_CHAINS)),0,1) \
	    timeout 600 openroad -no_splash -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|check_floorplan)' $(PNR_DIR)/logs/check_floorplan.log; exit $$status
