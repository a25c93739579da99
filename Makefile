# REDM block build. Run from the repository root.

SHELL := /bin/bash
export TMPDIR ?= /tmp

THREADS ?= 4
BUILD   := build

.PHONY: all rtl synth floorplan place picture check-floorplan route gds bumps signoff signoff-redm signoff-redm_eco signoff-redm_meco eco-frozen \
        bench bench-gather bench-sim cases cases-check model ci lock early clean

all: place

# TOOL SETTINGS AND TARGETS
include tools/tools.mk

# REFERENCE MODEL AND CASES
include model/model.mk

# TESTBENCHES
include tb/bench.mk

# PROTOCOL MODELS
include formal/model.mk

# GRID WRITER PROOF
include formal/grid_writer.mk

# WRITER INPUT RULES
include formal/writer_rules.mk

# OWN CHECKS
include scripts/checks.mk

# LATE CHANGE
include eco/eco.mk

# METAL-ONLY CHANGE
include meco/meco.mk

# RESTART BENCHES
include tests/restart.mk

# FAULT BENCHES
include tests/faults.mk

# SPARE CELLS
# The spare-cell plan is made from the globally placed layout and read by the place stage.
$(PNR_DIR)/spare_plan.tcl: $(PNR_DIR)/globalplaced.def flow/spare_plan.py $(FLOW_SETTINGS)
	python3 flow/spare_plan.py --def $< --settings $(FLOW_SETTINGS) --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --out $@ --report $(PNR_DIR)/spare_plan.rpt

# Spare cells in red over the final layout
OVERLAY_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(PNR_DIR)/spares.png: $(PNR_DIR)/final.odb scripts/layout_overlay.py
	python3 scripts/layout_overlay.py --def $(PNR_DIR)/final.def --lef $(OVERLAY_LEF) --prefix spare_ --out $@

# SIGN-OFF
lock:
	signoff lock

early: $(BUILD)/pnr/placed.def
	signoff run signoff/redm.toml --early $(BUILD)/pnr/placed.def

# Every level is rebuilt from the sources to GDS, then judged by the sign-off and the own checks. A level's
# verdict must be SIGNOFF PASS.
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS ?= redm redm_eco redm_meco
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))

# The drop analysis's feed points follow the M9 mesh of the final DEF. The committed copy must be the layout's.
$(BUILD)/bumps.toml: $(PNR_DIR)/final.odb scripts/bump_sites.py
	python3 scripts/bump_sites.py $(PNR_DIR)/final.def $@

bumps: $(BUILD)/bumps.toml
	cp $< signoff/bumps.toml

signoff-redm: gds $(BUILD)/bumps.toml
	cmp signoff/bumps.toml $(BUILD)/bumps.toml || { echo "signoff/bumps.toml differs from the layout's feed points: make bumps"; exit 1; }
	signoff run signoff/redm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff_redm.log
	tail -n 1 $(BUILD)/signoff_redm.log | grep -q '^SIGNOFF PASS'
	$(MAKE) check-floorplan PLACED_DEF=$(PNR_DIR)/final.def SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt
	$(MAKE) checks

# The guarded revision: the ECO stage on the base layout, its equivalence proof, its sign-off and the own checks
# on its layout. Floorplan and chains are checked on its final DEF, since its placement is the base's.
ECO_CHECKS = CHECKS_DIR=$(BUILD)/eco/checks CHECK_LAYOUT=$(BUILD)/eco/pnr/final CHECK_CHAINS=$(BUILD)/eco/pnr/scan_chains.txt \
             CHECK_SYNTH_NETLIST=$(BUILD)/eco/synth/redm.v CHECK_DESIGN=$(BUILD)/eco/src/design.json \
             CHECK_BENCH=$(BUILD)/eco/src/tb/redm_tb.sv

# The base cells that the ECO stage moved or removed are listed in the [frozen] table. The committed list must be
# the layout's.
$(BUILD)/eco/redm_eco.frozen.toml: $(BUILD)/eco/pnr/changes.txt eco/frozen_table.py
	python3 eco/frozen_table.py $< $@

eco-frozen: $(BUILD)/eco/redm_eco.frozen.toml
	cp $< signoff/redm_eco.frozen.toml

signoff-redm_eco: eco-gds eco-equiv $(BUILD)/eco/redm_eco.frozen.toml
	cmp signoff/redm_eco.frozen.toml $(BUILD)/eco/redm_eco.frozen.toml \
	    || { echo "signoff/redm_eco.frozen.toml differs from the ECO layout's changes: make eco-frozen"; exit 1; }
	signoff run signoff/redm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff_redm_eco.log
	tail -n 1 $(BUILD)/signoff_redm_eco.log | grep -q '^SIGNOFF PASS'
	$(MAKE) check-floorplan PLACED_DEF=$(BUILD)/eco/pnr/final.def SCAN_CHAINS=$(BUILD)/eco/pnr/scan_chains.txt
	$(MAKE) checks $(ECO_CHECKS)

# The metal-only revision: the flag mask on spare cells of the guarded layout, its sign-off and the own checks on its
# layout. Its chains are the guarded layout's, since every spare flop was on a chain from the start, with the used
# spare flops under their registers' names.
MECO_CHECKS = CHECKS_DIR=$(BUILD)/meco/checks CHECK_LAYOUT=$(BUILD)/meco/pnr/final CHECK_CHAINS=$(BUILD)/meco/pnr/scan_chains.txt \
              CHECK_SYNTH_NETLIST=$(BUILD)/meco/synth/redm.v CHECK_DESIGN=$(BUILD)/meco/src/design.json \
              CHECK_BENCH=$(BUILD)/meco/src/tb/redm_tb.sv

signoff-redm_meco: meco-gds $(BUILD)/meco/redm_meco.frozen.toml $(BUILD)/meco/pnr/scan_chains.txt
	cmp signoff/redm_meco.frozen.toml $(BUILD)/meco/redm_meco.frozen.toml \
	    || { echo "signoff/redm_meco.frozen.toml differs from the metal stage's spare flops: copy it"; exit 1; }
	signoff run signoff/redm_meco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff_redm_meco.log
	tail -n 1 $(BUILD)/signoff_redm_meco.log | grep -q '^SIGNOFF PASS'
	$(MAKE) check-floorplan PLACED_DEF=$(BUILD)/meco/pnr/final.def SCAN_CHAINS=$(BUILD)/meco/pnr/scan_chains.txt
	$(MAKE) checks $(MECO_CHECKS)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/bench $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/checks
