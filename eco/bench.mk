# LATE CHANGE: TESTBENCHES
# Both benches are built from the patched copy and run from the project root.
# The guarded gather cases sit in a folder of their own, which the base gather
# bench does not read, and the top-level bench adds the guard run.
ECO_BENCH_BUILD   := $(ECO_BUILD)/bench
ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_MODELS) $(BENCH_RTL))
ECO_BENCH_RUNS    := $(BENCH_RUNS) guard
ECO_GATHER_FOLDER := guard_gather
ECO_GATHER_RUNS   := $(patsubst tests/cases/$(ECO_GATHER_FOLDER)/%/gtrace.hex,%/folder=$(ECO_GATHER_FOLDER), \
                       $(wildcard tests/cases/$(ECO_GATHER_FOLDER)/*/gtrace.hex))

.PHONY: eco-bench eco-bench-gather eco-bench-gather-base

$(ECO_BENCH_BUILD)/verilator/Vredm_tb: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module redm_tb -o Vredm_tb \
	  -v $(BENCH_CELLS) $(ECO_SRC)/tb/redm_tb.sv $(ECO_SRC)/$(BENCH_CHECKS) $(ECO_BENCH_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

$(ECO_BENCH_BUILD)/gather/Vgather_tb: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module gather_tb -o Vgather_tb \
	  -v $(BENCH_CELLS) $(ECO_SRC)/tb/gather_tb.sv $(ECO_BENCH_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

eco-bench: $(ECO_BENCH_BUILD)/verilator/Vredm_tb
	$(call bench_runs,$(ECO_BENCH_RUNS),$(ECO_BENCH_BUILD)/verilator/runs,$(ECO_BENCH_BUILD)/verilator/Vredm_tb)

eco-bench-gather: $(ECO_BENCH_BUILD)/gather/Vgather_tb
	$(call bench_runs,$(ECO_GATHER_RUNS),$(ECO_BENCH_BUILD)/gather/runs,$(ECO_BENCH_BUILD)/gather/Vgather_tb)

# The base revision's figures from the same gather testbench, on the base RTL and cases
$(ECO_BENCH_BUILD)/base_gather/Vgather_tb: $(ECO_SRC)/design.json $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module gather_tb -o Vgather_tb \
	  -v $(BENCH_CELLS) $(ECO_SRC)/tb/gather_tb.sv $(BENCH_MODELS) $(BENCH_RTL) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

eco-bench-gather-base: $(ECO_BENCH_BUILD)/base_gather/Vgather_tb
	$(call bench_runs,$(GATHER_RUNS),$(ECO_BENCH_BUILD)/base_gather/runs,$(ECO_BENCH_BUILD)/base_gather/Vgather_tb)
