# LATE CHANGE: SYNTHESIS
# The patched RTL goes through the base's synthesis rule unchanged, with only its design file and folder moved.
ECO_BUILD_DIR ?= $(BUILD)/eco
ECO_SYNTH_DIR ?= $(ECO_BUILD_DIR)/synth
ECO_PNR_DIR ?= $(ECO_BUILD_DIR)/pnr
ECO_DESIGN_JSON = $(ECO_BUILD_DIR)/src/design.json
ECO_NETLIST = $(ECO_SYNTH_DIR)/redm.v
BASE_SYNTH_DIR ?= build/synth

# Every session of the stage runs on four threads, so that a rerun gives the same layout.
ECO_THREADS = 4

# The recursive calls below build the guarded netlist with the base's own rules, which must not see these.
ifeq ($(ECO_INNER),)

.PHONY: eco-synth eco-patch eco-gds eco-equiv eco-changes

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_DESIGN_JSON) tools/synth.tcl tools/synth.mk $(wildcard constraints/redm_*) eco/registers.py
	$(MAKE) -f Makefile ECO_INNER=1 synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) THREADS=$(ECO_THREADS)
	python3 eco/registers.py $(BASE_SYNTH_DIR)/registers.tsv $(ECO_SYNTH_DIR)/registers.tsv \
	    > $(ECO_SYNTH_DIR)/registers_check.txt || { cat $(ECO_SYNTH_DIR)/registers_check.txt; exit 1; }
	cat $(ECO_SYNTH_DIR)/registers_check.txt

# LATE CHANGE: FUNCTIONAL PATCH
# The base layout is read from $(PNR_DIR) and never written. The patch is worked out against its netlist.
eco-patch: $(ECO_PNR_DIR)/patch.txt

$(ECO_PNR_DIR)/patch.txt: $(PNR_DIR)/final.odb $(ECO_NETLIST) eco/functional_patch.py eco/netlist.py
	mkdir -p $(ECO_PNR_DIR)/logs
	python3 eco/functional_patch.py --base $(PNR_DIR)/final.v --eco $(ECO_NETLIST) --liberty $(LIBERTY) \
	    --patch $@.new --report $(ECO_PNR_DIR)/patch_report.txt > $(ECO_PNR_DIR)/logs/0_patch.log 2>&1 \
	    || { tail -20 $(ECO_PNR_DIR)/logs/0_patch.log; exit 1; }
	grep -E '^(registers|changed|replaced|cut|patch|check):' $(ECO_PNR_DIR)/patch_report.txt
	mv $@.new $@

# LATE CHANGE: LAYOUT STAGES
ECO_ENV = THREADS=$(ECO_THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BASE_DIR=$(PNR_DIR) \
          BUILD_DIR=$(ECO_PNR_DIR) PATCH_FILE=$(ECO_PNR_DIR)/patch.txt

# $(1) stage script, $(2) log name
define eco_stage
	mkdir -p $(ECO_PNR_DIR)/logs
	$(ECO_ENV) /usr/bin/time -f '$(2): wall %e s, peak %M kB' -o $(ECO_PNR_DIR)/logs/$(2).time \
	    timeout $(PNR_TIMEOUT) laypnr -threads $(ECO_THREADS) -exit $(1) > $(ECO_PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -20 $(ECO_PNR_DIR)/logs/$(2).log; exit 1; }
	grep -E '^(eco|[0-9]_[a-z]+|eco_final):|^\[ERROR' $(ECO_PNR_DIR)/logs/$(2).log || true
	cat $(ECO_PNR_DIR)/logs/$(2).time
endef

$(ECO_PNR_DIR)/1_patch.odb: $(ECO_PNR_DIR)/patch.txt $(PNR_DIR)/scan_chains.txt $(LATE_INPUTS) eco/1_patch.tcl
	$(call eco_stage,eco/1_patch.tcl,1_patch)

$(ECO_PNR_DIR)/scan_chains.txt: $(ECO_PNR_DIR)/1_patch.odb

$(ECO_PNR_DIR)/2_route.odb: $(ECO_PNR_DIR)/1_patch.odb $(LATE_INPUTS) eco/2_route.tcl
	$(call eco_stage,eco/2_route.tcl,2_route)

$(ECO_PNR_DIR)/3_repair.odb: $(ECO_PNR_DIR)/2_route.odb $(LATE_INPUTS) eco/3_repair.tcl
	$(call eco_stage,eco/3_repair.tcl,3_repair)

$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/3_repair.odb $(LATE_INPUTS) eco/4_finish.tcl
	$(call eco_stage,eco/4_finish.tcl,4_finish)

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.spef: $(ECO_PNR_DIR)/final.odb

# LATE CHANGE: GDS, PICTURE AND CHANGES
eco-gds: $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.png $(ECO_PNR_DIR)/changes.txt

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb flow/gds.py
	timeout 900 klayout -zz -r flow/gds.py -rd def_file=$(ECO_PNR_DIR)/final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(PLATFORM_LEF)" \
	    -rd cell_gds="$(PLATFORM_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -5 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }
	grep '^gds:' $(ECO_PNR_DIR)/logs/gds.log

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_SETTINGS=$(FLOW_SETTINGS) PICTURE_DEF=$(ECO_PNR_DIR)/final.def PICTURE_FILE=$@ \
	    timeout 300 openroad -no_splash -no_init -threads $(ECO_THREADS) -exit flow/picture.tcl \
	    > $(ECO_PNR_DIR)/logs/final.png.log 2>&1 || { tail -5 $(ECO_PNR_DIR)/logs/final.png.log; exit 1; }

eco-changes: $(ECO_PNR_DIR)/changes.txt

$(ECO_PNR_DIR)/changes.txt: $(ECO_PNR_DIR)/final.odb eco/compare_layouts.py
	python3 eco/compare_layouts.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def > $@
	head -6 $@

# LATE CHANGE: EQUIVALENCE
# The final netlist is the base layout's netlist with the patch in it, so the hints of both syntheses are given.
# The proof must be complete, or the rule fails.
# The proof runs again only when the netlist or the patched sources change.
eco-equiv: $(ECO_BUILD_DIR)/eqcheck/final.pass

$(ECO_BUILD_DIR)/eqcheck/final.pass: $(ECO_PNR_DIR)/final.odb $(ECO_NETLIST) $(ECO_DESIGN_JSON)
	rm -f $@
	$(MAKE) -f Makefile ECO_INNER=1 equiv-final DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    FINAL_NETLIST=$(ECO_PNR_DIR)/final.v FINAL_HINTS="$(BASE_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/stages" \
	    EQCHECK_DIR=$(ECO_BUILD_DIR)/eqcheck THREADS=$(ECO_THREADS)
	touch $@

endif
