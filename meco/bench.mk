# METAL-ONLY CHANGE: TESTBENCH
# The bench is built from the patched copy and run from the project root. The revision keeps the guarded
# revision's twelve runs: its config run goes on with the flag mask case (tests/cases/flag_mask) after a core
# reset, and no other run or revision reads that folder.
MECO_BENCH_BUILD   := $(MECO_BUILD)/bench
MECO_BENCH_SOURCES := $(addprefix $(MECO_SRC)/,$(BENCH_MODELS) $(BENCH_RTL))
MECO_BENCH_RUNS    := $(ECO_BENCH_RUNS)

.PHONY: meco-bench meco-bench-sim

$(MECO_BENCH_BUILD)/verilator/Vredm_tb: $(MECO_SRC)/design.json
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module redm_tb -o Vredm_tb \
	  -v $(BENCH_CELLS) $(MECO_SRC)/tb/redm_tb.sv $(MECO_SRC)/$(BENCH_CHECKS) $(MECO_BENCH_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

meco-bench: $(MECO_BENCH_BUILD)/verilator/Vredm_tb
	$(call bench_runs,$(MECO_BENCH_RUNS),$(MECO_BENCH_BUILD)/verilator/runs,$(MECO_BENCH_BUILD)/verilator/Vredm_tb)

# The same runs in Poppy, as tools/bench_sim.mk runs the base bench
MECO_BENCH_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(MECO_BENCH_BUILD)/sim/cache \
                 --timescale 1ns/1ps --top redm_tb -v $(BENCH_CELLS) $(MECO_SRC)/tb/redm_tb.sv \
                 $(MECO_SRC)/$(BENCH_CHECKS) $(MECO_BENCH_SOURCES)

meco-bench-sim: $(MECO_SRC)/design.json
	$(call bench_runs,$(MECO_BENCH_RUNS),$(MECO_BENCH_BUILD)/sim/runs,$(MECO_BENCH_SIM))
