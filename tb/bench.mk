# TESTBENCHES
# Every top-level run is a separate invocation from the project root, with the
# core clock's period added last, and passes only when its last line is
# BENCH PASS. Verilator's own closing lines start with "- " and are skipped.

BENCH_BUILD     := $(BUILD)/bench
BENCH_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_MODELS    := sim/fakeram_256x64.v sim/fakeregfile_128x64.v
BENCH_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The bound checks stay out of design.json's bench, which must keep to the ports. The sign-off runs them as an
# extra bench, and the runs here always take them.
BENCH_CHECKS    := tb/redm_checks.sv
BENCH_SOURCES   := tb/redm_tb.sv $(BENCH_CHECKS) $(BENCH_MODELS) $(BENCH_RTL)
GATHER_SOURCES  := tb/gather_tb.sv $(BENCH_MODELS) $(BENCH_RTL)

# A run is a case name, with its extra plusargs after a slash
BENCH_RUNS   := workload lanes/seed=1 overlap credit big_coreset pdsch_stall reset_fft reset_core \
                reset_both slots config
GATHER_RUNS  := $(patsubst tests/cases/%/gtrace.hex,%,$(wildcard tests/cases/*/gtrace.hex))

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS)

include tools/bench_sim.mk

# bench_runs(RUNS, LOG FOLDER, COMMAND THAT TAKES THE PLUSARGS)
define bench_runs
	@mkdir -p $(2)
	@failed=""; \
	for run in $(1); do \
	  name=$${run%%/*}; extra=$${run#$$name}; extra=$${extra//\// +}; \
	  log=$(2)/$$name.log; start=$$(date +%s.%N); \
	  $(3) +test=$$name$$extra +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  %-12s %6.2f s\n' $$name $$seconds; \
	  else \
	    printf 'FAIL  %-12s %6.2f s  %s\n' $$name $$seconds $$log; failed="$$failed $$name"; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

$(BENCH_BUILD)/verilator/Vredm_tb: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module redm_tb -o Vredm_tb \
	  -v $(BENCH_CELLS) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

$(BENCH_BUILD)/gather/Vgather_tb: $(GATHER_SOURCES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module gather_tb -o Vgather_tb \
	  -v $(BENCH_CELLS) $(GATHER_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

bench: $(BENCH_BUILD)/verilator/Vredm_tb
	$(call bench_runs,$(BENCH_RUNS),$(BENCH_BUILD)/verilator/runs,$(BENCH_BUILD)/verilator/Vredm_tb)

bench-gather: $(BENCH_BUILD)/gather/Vgather_tb
	$(call bench_runs,$(GATHER_RUNS),$(BENCH_BUILD)/gather/runs,$(BENCH_BUILD)/gather/Vgather_tb)

bench-sim:
	$(call bench_runs,$(BENCH_RUNS),$(BENCH_BUILD)/sim/runs,$(BENCH_SIM))
