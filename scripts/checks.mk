include tools/checks_sim.mk

THREADS ?= 4
PNR_DIR ?= build/pnr
CHECKS_DIR ?= build/checks

# INPUTS
# The simulation and power checks copy their inputs into their own folders first, because the layout stages may
# rewrite them during a run. CHECK_LAYOUT=build/pnr/placed checks the placed layout.
CHECK_LAYOUT ?= $(PNR_DIR)/final
CHECK_NETLIST ?= $(CHECK_LAYOUT).v
CHECK_DEF ?= $(CHECK_LAYOUT).def
CHECK_CHAINS ?= $(PNR_DIR)/scan_chains.txt
CHECK_SYNTH_NETLIST ?= build/synth/redm.v
CHECK_SDC ?= constraints/redm_func.sdc
CHECK_BENCH ?= tb/redm_tb.sv

# Limits from the specification's targets
SLVT_LIMIT_PCT = 35
IDLE_POWER_LIMIT_PCT = 15

CHECK_DESIGN ?= design.json
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
CHECK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SRAM_MODELS = sim/fakeram_256x64.v sim/fakeregfile_128x64.v

.PHONY: checks check-scan-shift check-reset-x check-vt check-idle-power hold-buffers idle-tree

checks: check-scan-shift check-reset-x check-vt check-idle-power

# $(1) files that the check reads
need_files = for file in $(1); do [ -s $$file ] || { echo "$@: FAIL $$file is missing or empty"; exit 1; }; done

# CELL MODELS
# The kit ships models under RVT names only. Copies renamed for LVT and SLVT, and empty tap, filler and decap
# cells, are made here at run time.
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CELL_DIR = $(CHECKS_DIR)/cells
CELL_MODELS = $(foreach vt,L R SL,$(addprefix $(CELL_DIR)/,$(subst _RVT_,_$(vt)VT_,$(notdir $(KIT_MODELS))))) \
              $(CELL_DIR)/physical.v

$(CELL_MODELS) &: $(KIT_MODELS)
	@[ -n "$(KIT_MODELS)" ] || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	rm -rf $(CELL_DIR)
	mkdir -p $(CELL_DIR)
	for file in $(KIT_MODELS); do \
	  for vt in L R SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(CELL_DIR)/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	for vt in L R SL; do \
	  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	    echo "module $${cell}_ASAP7_75t_$$vt (); endmodule"; \
	  done; \
	done > $(CELL_DIR)/physical.v

CHECK_LIBRARIES = $(call check_sim_libraries,$(CELL_MODELS) $(SRAM_MODELS))

# SCAN SHIFT
# Every chain shifts a random pattern in shift mode at 100 MHz, and each scan output must return it after
# exactly the chain's length in shifts.
SCAN_DIR = $(CHECKS_DIR)/scan_shift

check-scan-shift: $(CELL_MODELS)
	@$(call need_files,$(CHECK_NETLIST) $(CHECK_CHAINS))
	mkdir -p $(SCAN_DIR)
	cp $(CHECK_NETLIST) $(SCAN_DIR)/netlist.v
	cp $(CHECK_CHAINS) $(SCAN_DIR)/chains.txt
	python3 scripts/scan_shift.py pattern --chains $(SCAN_DIR)/chains.txt --netlist $(SCAN_DIR)/netlist.v \
	    --pattern $(SCAN_DIR)/pattern.txt --plusargs $(SCAN_DIR)/plusargs.txt
	$(call check_sim,$(SCAN_DIR),scan_shift_tb,tests/scan_shift_tb.sv $(SCAN_DIR)/netlist.v, \
	    $(CHECK_LIBRARIES) $$(cat $(SCAN_DIR)/plusargs.txt),$(SCAN_DIR)/sim.log) \
	    || { grep -v '^SCAN [0-9]' $(SCAN_DIR)/sim.log | tail -20; echo "check-scan-shift: FAIL the simulation stopped"; exit 1; }
	python3 scripts/scan_shift.py check --chains $(SCAN_DIR)/chains.txt --pattern $(SCAN_DIR)/pattern.txt \
	    --log $(SCAN_DIR)/sim.log

# OUTPUTS AFTER RESET
# Both resets are held for the shortest pulse from an unknown start, in the RTL and in the synthesized netlist.
RESET_X_DIR = $(CHECKS_DIR)/reset_x

# $(1) run name, $(2) design sources
define reset_x_run
	mkdir -p $(RESET_X_DIR)/$(1); \
	$(call check_sim,$(RESET_X_DIR)/$(1),reset_idle_tb,tests/reset_idle_tb.sv $(2),$(CHECK_LIBRARIES) +test=reset_x, \
	    $(RESET_X_DIR)/$(1).log); status=$$?; \
	grep '^RESET_X' $(RESET_X_DIR)/$(1).log | sed 's/^/$(1): /'; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET_X PASS' $(RESET_X_DIR)/$(1).log; then \
	  echo "check-reset-x: FAIL $(1) (see $(RESET_X_DIR)/$(1).log)"; failed=1; \
	fi
endef

check-reset-x: $(CELL_MODELS)
	@$(call need_files,$(CHECK_RTL) $(CHECK_SYNTH_NETLIST))
	mkdir -p $(RESET_X_DIR)
	cp $(CHECK_SYNTH_NETLIST) $(RESET_X_DIR)/synth.v
	@failed=0; \
	$(call reset_x_run,rtl,$(CHECK_RTL)); \
	$(call reset_x_run,synth,$(RESET_X_DIR)/synth.v); \
	[ $$failed -eq 0 ] && echo "check-reset-x: PASS rtl and synth"; exit $$failed

# THRESHOLD MIX
check-vt:
	@$(call need_files,$(CHECK_NETLIST))
	python3 scripts/vt_share.py --netlist $(CHECK_NETLIST) --limit-pct $(SLVT_LIMIT_PCT)

# IDLE POWER
# Full load is the whole workload run of the top-level bench. Idle is the idle run of the reset testbench, from
# 1 us after the reset to its end at 10 us, by which time every root clock gate has closed.
POWER_DIR = $(CHECKS_DIR)/idle_power
IDLE_FROM_PS = 1000000

check-idle-power: $(CELL_MODELS)
	@$(call need_files,$(CHECK_NETLIST) $(CHECK_DEF) $(CHECK_SDC))
	mkdir -p $(POWER_DIR)
	cp $(CHECK_NETLIST) $(POWER_DIR)/netlist.v
	cp $(CHECK_DEF) $(POWER_DIR)/layout.def
	$(call check_sim,$(POWER_DIR),redm_tb,$(CHECK_BENCH) $(POWER_DIR)/netlist.v, \
	    $(CHECK_LIBRARIES) $(call check_sim_activity,$(POWER_DIR)/full.saif,redm_tb.dut,0) \
	    +test=workload +period_ns=$(CHECK_PERIOD_NS),$(POWER_DIR)/full.log) \
	    || { tail -20 $(POWER_DIR)/full.log; echo "check-idle-power: FAIL the workload run stopped"; exit 1; }
	[ "$$(grep -v '^- ' $(POWER_DIR)/full.log | tail -n 1)" = "BENCH PASS" ] \
	    || { tail -20 $(POWER_DIR)/full.log; echo "check-idle-power: FAIL the workload run did not pass"; exit 1; }
	$(call check_sim,$(POWER_DIR),reset_idle_tb,tests/reset_idle_tb.sv $(POWER_DIR)/netlist.v, \
	    $(CHECK_LIBRARIES) $(call check_sim_activity,$(POWER_DIR)/idle.saif,reset_idle_tb.dut,$(IDLE_FROM_PS)) \
	    +test=idle +idle_ns=10000,$(POWER_DIR)/idle.log) \
	    || { tail -20 $(POWER_DIR)/idle.log; echo "check-idle-power: FAIL the idle run stopped"; exit 1; }
	grep -q '^IDLE END' $(POWER_DIR)/idle.log || { echo "check-idle-power: FAIL the idle run did not end"; exit 1; }
	for run in full idle; do \
	  python3 scripts/saif_pins.py --netlist $(POWER_DIR)/netlist.v --saif $(POWER_DIR)/$$run.saif \
	      --out $(POWER_DIR)/$${run}_pins.saif || exit 1; \
	done
	rm -f $(POWER_DIR)/*_power.json $(POWER_DIR)/*_annotation.rpt
	THREADS=$(THREADS) POWER_DIR=$(POWER_DIR) POWER_DEF=$(POWER_DIR)/layout.def POWER_SDC=$(CHECK_SDC) \
	    POWER_SCOPE_FULL=redm_tb/dut POWER_SCOPE_IDLE=reset_idle_tb/dut \
	    timeout 1800 openroad -no_splash -no_init -threads $(THREADS) -exit scripts/idle_power.tcl \
	    > $(POWER_DIR)/openroad.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/openroad.log; echo "check-idle-power: FAIL the power session stopped"; exit 1; }
	grep '^idle_power:' $(POWER_DIR)/openroad.log
	python3 scripts/idle_power.py --dir $(POWER_DIR) --limit-pct $(IDLE_POWER_LIMIT_PCT)

# IDLE CLOCK TREE
# A trace, not a check: the idle run's power by instance, and the core_clk buffers above the root gates, which
# toggle at idle, by what they feed. It reads the idle power check's folder.
TREE_DIR = $(CHECKS_DIR)/idle_tree

idle-tree:
	@$(call need_files,$(POWER_DIR)/layout.def $(POWER_DIR)/idle_pins.saif)
	mkdir -p $(TREE_DIR)
	THREADS=$(THREADS) POWER_DIR=$(POWER_DIR) POWER_SDC=$(CHECK_SDC) POWER_SCOPE_IDLE=reset_idle_tb/dut TREE_DIR=$(TREE_DIR) \
	    timeout 1800 openroad -no_splash -no_init -threads $(THREADS) -exit scripts/idle_tree.tcl \
	    > $(TREE_DIR)/openroad.log 2>&1 \
	    || { tail -20 $(TREE_DIR)/openroad.log; echo "idle-tree: FAIL the power session stopped"; exit 1; }
	grep -q '^idle_tree: instance report written' $(TREE_DIR)/openroad.log
	python3 scripts/idle_tree.py --def $(POWER_DIR)/layout.def --instances $(TREE_DIR)/idle_instances.rpt \
	    --root-gates 'u_cg_*.u_icg' > $(TREE_DIR)/idle_tree.txt || { cat $(TREE_DIR)/idle_tree.txt; exit 1; }
	cat $(TREE_DIR)/idle_tree.txt

# HOLD BUFFERS
# A record of the routed layout's hold buffers by the paths they serve. Hold is read at FF in the functional mode,
# because case analysis on scan_en stops the rising edge at every clock gate in the shift mode, so the shift mode
# times only the ungated registers.
HOLD_DIR ?= $(BUILD)/hold_buffers
HOLD_PLATFORM = $(FLOW_HOME)/platforms/asap7
HOLD_LEF = $(HOLD_PLATFORM)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(HOLD_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(HOLD_PLATFORM)/lef/fakeram_256x64.lef $(HOLD_PLATFORM)/lef/fakeregfile_128x64.lef
# The routed SPEF tells the buffers placed before the post-route repair. The guarded layout has none of its own and
# is read against the base's: HOLD_ROUTED_SPEF=build/pnr/5_route.spef PNR_DIR=build/eco/pnr.
HOLD_ROUTED_SPEF ?= $(PNR_DIR)/5_route.spef
HOLD_INPUTS = $(PNR_DIR)/final.v $(PNR_DIR)/final.def $(PNR_DIR)/final.spef $(PNR_DIR)/scan_chains.txt \
              $(HOLD_ROUTED_SPEF)

hold-buffers:
	@$(call need_files,$(HOLD_INPUTS))
	mkdir -p $(HOLD_DIR)
	python3 scripts/hold_buffers.py structure --lef $(HOLD_LEF) --netlist $(PNR_DIR)/final.v \
	    --def $(PNR_DIR)/final.def --chains $(PNR_DIR)/scan_chains.txt --pins $(HOLD_DIR)/pins.txt
	rm -f $(HOLD_DIR)/paths_func.tsv
	FLOW_HOME=$(FLOW_HOME) HOLD_CORNER=FF HOLD_NETLIST=$(PNR_DIR)/final.v HOLD_SPEF=$(PNR_DIR)/final.spef \
	    HOLD_SDC=$(SDC_FUNC) HOLD_PINS=$(HOLD_DIR)/pins.txt HOLD_OUT=$(HOLD_DIR)/paths_func.tsv \
	    timeout 3600 sta -no_splash -threads $(THREADS) -exit scripts/hold_buffers.tcl > $(HOLD_DIR)/sta_func.log 2>&1 \
	    || { grep -v '^Warning' $(HOLD_DIR)/sta_func.log | tail -20; echo "hold-buffers: FAIL the timing session stopped"; exit 1; }
	grep '^hold-buffers:' $(HOLD_DIR)/sta_func.log
	grep -q '^hold-buffers: FF' $(HOLD_DIR)/sta_func.log || { echo "hold-buffers: FAIL the timing session did not finish"; exit 1; }
	python3 scripts/hold_buffers.py report --lef $(HOLD_LEF) --netlist $(PNR_DIR)/final.v \
	    --def $(PNR_DIR)/final.def --chains $(PNR_DIR)/scan_chains.txt --routed-spef $(HOLD_ROUTED_SPEF) \
	    --paths $(HOLD_DIR)/paths_func.tsv --csv $(HOLD_DIR)/hold_buffers.csv | tee $(HOLD_DIR)/summary.txt

# VIEW COMPARISON
# After make handoff: the guarded revision's timing models against the base's and the metal-only revision's
# against the guarded one's, at the slow and fast corners.
.PHONY: view-compare

view-compare:
	@$(call need_files,build/handoff/redm_ss.lib build/eco/handoff/redm_ss.lib build/meco/handoff/redm_ss.lib)
	for corner in ss ff; do \
	  echo "guarded against base, $$corner"; \
	  python3 scripts/view_compare.py build/handoff/redm_$$corner.lib build/eco/handoff/redm_$$corner.lib || exit 1; \
	  echo "metal-only against guarded, $$corner"; \
	  python3 scripts/view_compare.py build/eco/handoff/redm_$$corner.lib build/meco/handoff/redm_$$corner.lib || exit 1; \
	done
