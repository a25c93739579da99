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

# Random patterns for the patch. Fewer missed rare differences between the netlists.
ECO_PATCH_WIDTH = 262144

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
	    --width $(ECO_PATCH_WIDTH) \
	    --patch $@.new --report $(ECO_PNR_DIR)/patch_report.txt > $(ECO_PNR_DIR)/logs/0_patch.log 2>&1 \
	    || { tail -20 $(ECO_PNR_DIR)/logs/0_patch.log; exit 1; }
	grep -E '^(registers|changed|replaced|cut|patch|check):' $(ECO_PNR_DIR)/patch_report.txt
	mv $@.new $@

# LATE CHANGE: LAYOUT STAGES
# The netlist that a stage's database holds must give every register the guarded netlist's next state. The
# patterns are drawn from another seed than the patch's, and a difference removes the database.
# $(1) stage name
define eco_netlist_check
	python3 eco/check_netlist.py --reference $(ECO_NETLIST) --netlist $(ECO_PNR_DIR)/$(1).v --liberty $(LIBERTY) \
	    --report $(ECO_PNR_DIR)/$(1)_netlist_check.txt > $(ECO_PNR_DIR)/logs/$(1)_netlist_check.log 2>&1 \
	    || { head -12 $(ECO_PNR_DIR)/$(1)_netlist_check.txt; rm -f $(ECO_PNR_DIR)/$(1).odb; exit 1; }
	head -1 $(ECO_PNR_DIR)/$(1)_netlist_check.txt
endef

ECO_ENV = THREADS=$(ECO_THREADS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) BASE_DIR=$(PNR_DIR) \
          BUILD_DIR=$(ECO_PNR_DIR) PATCH_FILE=$(ECO_PNR_DIR)/patch.txt FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS)

# $(1) stage script, $(2) log name
define eco_stage
	mkdir -p $(ECO_PNR_DIR)/logs
	$(ECO_ENV) /usr/bin/time -f '$(2): wall %e s, peak %M kB' -o $(ECO_PNR_DIR)/logs/$(2).time \
	    timeout $(PNR_TIMEOUT) laypnr -threads $(ECO_THREADS) -exit $(1) > $(ECO_PNR_DIR)/logs/$(2).log 2>&1 \
	    || { tail -20 $(ECO_PNR_DIR)/logs/$(2).log; exit 1; }
	grep -E '^(eco|[0-9]_[a-z]+|eco_final):|^\[ERROR' $(ECO_PNR_DIR)/logs/$(2).log || true
	cat $(ECO_PNR_DIR)/logs/$(2).time
endef

$(ECO_PNR_DIR)/1_patch.odb: $(ECO_PNR_DIR)/patch.txt $(PNR_DIR)/scan_chains.txt $(LATE_INPUTS) eco/1_patch.tcl \
                           eco/check_netlist.py eco/netlist.py
	$(call eco_stage,eco/1_patch.tcl,1_patch)
	$(call eco_netlist_check,1_patch)

$(ECO_PNR_DIR)/scan_chains.txt: $(ECO_PNR_DIR)/1_patch.odb

$(ECO_PNR_DIR)/2_route.odb: $(ECO_PNR_DIR)/1_patch.odb $(LATE_INPUTS) eco/2_route.tcl
	$(call eco_stage,eco/2_route.tcl,2_route)

$(ECO_PNR_DIR)/3_repair.odb: $(ECO_PNR_DIR)/2_route.odb $(LATE_INPUTS) eco/3_repair.tcl
	$(call eco_stage,eco/3_repair.tcl,3_repair)

$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/3_repair.odb $(LATE_INPUTS) eco/4_finish.tcl eco/check_netlist.py eco/netlist.py
	$(call eco_stage,eco/4_finish.tcl,4_finish)
	$(call eco_netlist_check,final)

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
# Two complete proofs: the guarded synthesized netlist against the patched RTL, and the final netlist against the
# guarded synthesized netlist with every register paired by name. The direct proof of the final netlist against
# the RTL found no relation between the registers within its budget, because the layout's registers follow the
# base's synthesis and the RTL's the guarded one's. Scan outputs are left out and scan_en is held at 0, since the
# chains exist only in the layout. The base's spare cells have no partner, so they are left out of the final
# netlist's copy once it is shown that they drive nothing but scan inputs. Each proof must be complete, or the
# rule fails.
# The proofs run again only when a netlist or the patched sources change.
eco-equiv: $(ECO_BUILD_DIR)/eqcheck/final.pass

ECO_PAIRED_DIR = $(ECO_BUILD_DIR)/eqcheck/paired

$(ECO_BUILD_DIR)/eqcheck/final.pass: $(ECO_PNR_DIR)/final.odb $(ECO_NETLIST) $(ECO_DESIGN_JSON) tools/eqcheck_complete.py \
                                   eco/drop_spares.py
	rm -f $@
	$(MAKE) -f Makefile ECO_INNER=1 equiv-synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    EQCHECK_DIR=$(ECO_BUILD_DIR)/eqcheck THREADS=$(ECO_THREADS)
	rm -rf $(ECO_PAIRED_DIR)
	mkdir -p $(ECO_PAIRED_DIR)/in
	python3 tools/strip_ports.py $(ECO_NETLIST) $(ECO_PAIRED_DIR)/in/synth.v $(SCAN_OUTPUTS)
	python3 tools/strip_ports.py $(ECO_PNR_DIR)/final.v $(ECO_PAIRED_DIR)/final_ports.v $(SCAN_OUTPUTS)
	python3 eco/drop_spares.py --netlist $(ECO_PAIRED_DIR)/final_ports.v --liberty $(LIBERTY) \
	    --out $(ECO_PAIRED_DIR)/in/final.v
	printf '%s\n' \
	    "input_paths: ['in/synth.v', 'in/final.v']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: $(call yaml_list,$(abspath $(LIBERTY)))" \
	    "ignored_cells: $(call yaml_list,$(PHYSICAL_CELLS))" \
	    "registers: paired" \
	    "clock: ['core_clk', 'fft_clk']" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "budget_wall_s: $(EQCHECK_WALL)" \
	    "threads: $(ECO_THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    > $(ECO_PAIRED_DIR)/job.yaml
	cd $$(realpath $(ECO_PAIRED_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -1 run.log; exit $$status
	python3 tools/eqcheck_complete.py $(ECO_PAIRED_DIR)/report.json
	touch $@

endif
