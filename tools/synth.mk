THREADS ?= 4
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# DESIGN
design_field = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(" ".join(v if isinstance(v, list) else [v]))')
ifneq ($(wildcard $(DESIGN_JSON)),)
TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
endif

# Parameters of the top for a trial, such as NB=12; empty keeps the RTL's own.
SYNTH_PARAMETERS ?=
RTL_OPTIONS = $(addprefix -I ,$(RTL_INCLUDE)) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -G ,$(SYNTH_PARAMETERS))

# LIBRARIES
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))) \
          $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
PHYSICAL_CELLS = $(foreach vt,L R SL,TAPCELL_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
                 $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/redm_func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

.PHONY: synth equiv-synth equiv-placed

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/redm_*) tools/synth.tcl
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl -top $(TOP) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -threads $(THREADS) \
	    -liberty "$(LIBERTY)" -files "$(RTL_FILES)" -include "$(RTL_INCLUDE)" -defines "$(RTL_DEFINES)" \
	    -parameters "$(SYNTH_PARAMETERS)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR)|FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/units.tsv $(SYNTH_DIR)/thresholds.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# everything it reads one level below. Scan outputs are left out, since the chains drive them after stitching.
EQCHECK_DIR ?= build/eqcheck
EQCHECK_WALL ?= 1800
PLACED_NETLIST ?= build/pnr/placed.v
SCAN_OUTPUTS = scan_out

comma = ,
yaml_list = [$(subst $() ,$(comma) ,$(foreach item,$(1),'$(item)'))]
hint_folders = $(foreach index,$(shell seq $(words $(1))),in/hints$(index))

# Where the reference holds an x, as its findings list, the netlist may take any value there.
# Exit 0 alone is not taken as a pass: the report must also show every compare point proved.
# $(1) netlist, $(2) folder, $(3) cells without function, $(4) hint folders
define run_eqcheck
	rm -rf $(EQCHECK_DIR)/$(2)
	mkdir -p $(EQCHECK_DIR)/$(2)/in
	python3 tools/strip_ports.py $(1) $(EQCHECK_DIR)/$(2)/in/$(TOP).v $(SCAN_OUTPUTS)
	$(foreach index,$(shell seq $(words $(4))),cp -r $(word $(index),$(4)) $(EQCHECK_DIR)/$(2)/in/hints$(index);)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    --threads $(THREADS) -o $(EQCHECK_DIR)/$(2)/in/ref.v --findings $(EQCHECK_DIR)/$(2)/in/ref.findings \
	    $(RTL_OPTIONS) $(RTL_FILES)
	if grep -E '^(x|undriven|full_case|parallel_case)\b' $(EQCHECK_DIR)/$(2)/in/ref.findings; then \
	    golden_x=dont_care; else golden_x=free; fi; \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/$(TOP).v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: $(call yaml_list,$(abspath $(LIBERTY)))" \
	    $(if $(3),"ignored_cells: $(call yaml_list,$(3))") \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'fft_clk']" \
	    "reset: {core_rst_n: 0, fft_rst_n: 0}" \
	    "reset_cycles: 4" \
	    "constants: {scan_en: 0}" \
	    "control_rule: off" \
	    "hints: $(call yaml_list,$(call hint_folders,$(4)))" \
	    "budget_wall_s: $(EQCHECK_WALL)" \
	    "threads: $(THREADS)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    > $(EQCHECK_DIR)/$(2)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/$(2)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -1 run.log; exit $$status
	python3 tools/eqcheck_complete.py $(EQCHECK_DIR)/$(2)/report.json
endef

.PHONY: equiv-final

equiv-synth: $(SYNTH_NETLIST)
	$(call run_eqcheck,$(SYNTH_NETLIST),synth,,$(SYNTH_DIR)/stages)

equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call run_eqcheck,$(PLACED_NETLIST),placed,$(PHYSICAL_CELLS),$(SYNTH_DIR)/stages)

# The routed netlist is proved as it stands and is never rebuilt, so that a kept layout or the late change's
# netlist can be named. DESIGN_JSON gives the RTL. Without hints from the netlist's own synthesis the search
# for a relation between the registers ran out of time (26 minutes, 4 threads), so they are required.
FINAL_NETLIST ?= $(PNR_DIR)/final.v
FINAL_HINTS ?= $(SYNTH_DIR)/stages

equiv-final:
	test -f $(FINAL_NETLIST) || { echo "equiv-final: no netlist $(FINAL_NETLIST)"; exit 1; }
	for folder in $(FINAL_HINTS); do test -d $$folder || { echo "equiv-final: no hint folder $$folder"; exit 1; }; done
	$(call run_eqcheck,$(FINAL_NETLIST),final,$(PHYSICAL_CELLS),$(FINAL_HINTS))

# MUTANTS
# A mutant of the frozen RTL is a patch in formal/mutants. It is proved to change no output in both directions:
# the mutant's own netlist against the frozen RTL, and the signed-off netlist against the mutated RTL.
MUTANT_DIR ?= build/eqcheck/mutants
EQUIV_MUTANTS = gather_hold block_symbol

.PHONY: equiv-mutants

equiv-mutants: $(addprefix equiv-mutant-,$(EQUIV_MUTANTS))

equiv-mutant-%: formal/mutants/%.patch
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/src
	cp -r rtl design.json $(MUTANT_DIR)/$*/src/
	patch -p1 -s -d $(MUTANT_DIR)/$*/src < $<
	sed -i -E 's#"rtl/#"$(MUTANT_DIR)/$*/src/rtl/#' $(MUTANT_DIR)/$*/src/design.json
	$(MAKE) -f Makefile synth DESIGN_JSON=$(MUTANT_DIR)/$*/src/design.json SYNTH_DIR=$(MUTANT_DIR)/$*/synth
	$(MAKE) -f Makefile equiv-final FINAL_NETLIST=$(MUTANT_DIR)/$*/synth/$(TOP).v \
	    FINAL_HINTS=$(MUTANT_DIR)/$*/synth/stages EQCHECK_DIR=$(MUTANT_DIR)/$*/forward
	$(MAKE) -f Makefile equiv-final DESIGN_JSON=$(MUTANT_DIR)/$*/src/design.json EQCHECK_DIR=$(MUTANT_DIR)/$*/backward
