# FAULT BENCHES
# Block-start, writer and FFT reset rules at the ports. The model's cases run in the locked bench, one of them in
# the guarded revision's bench as well, four of them again in a case player whose FFT clock drifts through every phase, and the FFT reset's fall is swept over two
# blocks in a bench of its own. The time of a MISSED report and the wait of a command for a free context are
# checked at the ports by a bench of their own, and the arbiter's pointers by one more gather unit case. The
# block tags of REs that wait in the classifier while the next block start is taken have a bench too. Every
# test prints one PASS or FAIL line, and the target fails on any FAIL. A phase test's line also gives the largest
# FIFO fill and PDSCH latency over its seeds.
FAULT_BUILD := $(BUILD)/faults
FAULT_RUNS  := $(FAULT_BUILD)/runs
FAULT_CASES := fifo_hold fifo_pair fifo_rb shared_close/seed=1 bundle_tail ring_release pair_chain \
               pair_chain_long type7
# Cases that the guarded revision's bench runs as well: packet type 7 has no meaning there either.
FAULT_ECO_CASES := type7

# Only an FFT clock faster than twice the core clock brings two REs closer than two core cycles, which the shared
# occasions' close needs, so its runs drift fast only.
FAULT_PAIR_SEEDS   := 16
FAULT_PAIR_ARGS    := +slow_ppm=2000 +fast_ppm=10000
FAULT_SHARED_SEEDS := 24
FAULT_SHARED_ARGS  := +slow_ppm=0 +fast_ppm=10000 +ready_lanes=0a
# The chains of one-RB blocks run with the FFT clock up to 0.2 % either side of half the core clock.
FAULT_CHAIN_SEEDS  := 16
FAULT_CHAIN_ARGS   := +slow_ppm=2000 +fast_ppm=2000
FAULT_RESET_SEEDS  := 1 2 3
FAULT_RESET_ARGS   := +trials=480 +slow_ppm=2000 +fast_ppm=2000
FAULT_STALL_SEEDS  := 1 2 3
FAULT_STALL_ARGS   := +slow_ppm=2000 +fast_ppm=2000
FAULT_OCCASION_TESTS := missed_at_block missed_last_context queue_full
FAULT_GATHER_CASES   := gather_pointer

.PHONY: fault-bench

$(FAULT_BUILD)/phase/Vphase: tests/phase_case_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module phase_case_tb -o Vphase \
	  -v $(BENCH_CELLS) $^ > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

$(FAULT_BUILD)/reset/Vreset: tests/reset_cut_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module reset_cut_tb -o Vreset \
	  -v $(BENCH_CELLS) $^ > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

$(FAULT_BUILD)/occasion/Voccasion: tests/occasion_wait_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module occasion_wait_tb -o Voccasion \
	  -v $(BENCH_CELLS) $^ > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

$(FAULT_BUILD)/stall/Vstall: tests/block_stall_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module block_stall_tb -o Vstall \
	  -v $(BENCH_CELLS) $^ > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

# fault_line(TEST, FAILED SEEDS OR RUNS, WHAT RAN, LOG)
define fault_line
	if [ -z "$(2)" ]; then printf 'PASS  %-21s %s\n' $(1) "$(3)"; \
	else printf 'FAIL  %-21s %s, failed:%s  %s\n' $(1) "$(3)" "$(2)" $(4); echo $(1) >> $(FAULT_RUNS)/failed; fi
endef

# Largest FIGURE value of each kind over a phase test's logs
FAULT_FIGURES = \
  function largest(name) { return (name in seen) ? peak[name] : "none" } \
  $$1 == "FIGURE" && $$3 ~ /^[0-9.]+$$/ { seen[$$2] = 1; if ($$3 + 0 > peak[$$2]) peak[$$2] = $$3 + 0 } \
  /^FIGURE pdsch_latency_fft .*not judged/ { unjudged++ } \
  END { \
    printf "fifo view <= %s, held <= %s", largest("fifo_view_peak"), largest("fifo_held_peak"); \
    if ("pdsch_latency_fft" in seen) printf ", latency <= %.2f fft cycles", peak["pdsch_latency_fft"]; \
    else printf ", no PDSCH RE"; \
    if (unjudged) printf " (not judged in %d seeds)", unjudged \
  }

# fault_phase(CASE, SEEDS, PLUSARGS)
define fault_phase
	@seq 1 $(2) | xargs -P $(THREADS) -I{} sh -c \
	  '$(FAULT_BUILD)/phase/Vphase +test=$(1) +seed={} $(3) > $(FAULT_RUNS)/$(1)_phase_{}.log 2>&1'; \
	failed=""; \
	for seed in $$(seq 1 $(2)); do \
	  grep -v '^- ' $(FAULT_RUNS)/$(1)_phase_$$seed.log | tail -n 1 | grep -q '^PHASE PASS' || failed="$$failed $$seed"; \
	done; \
	figures=$$(for seed in $$(seq 1 $(2)); do cat $(FAULT_RUNS)/$(1)_phase_$$seed.log; done | awk '$(FAULT_FIGURES)'); \
	what="$(2) seeds, $$figures"; \
	$(call fault_line,$(1)_phase,$$failed,$$what,$(FAULT_RUNS)/$(1)_phase_SEED.log)
endef

fault-bench: $(BENCH_BUILD)/verilator/Vredm_tb $(FAULT_BUILD)/phase/Vphase $(FAULT_BUILD)/reset/Vreset \
             $(FAULT_BUILD)/occasion/Voccasion $(FAULT_BUILD)/stall/Vstall $(BENCH_BUILD)/gather/Vgather_tb \
             $(ECO_BENCH_BUILD)/verilator/Vredm_tb
	@mkdir -p $(FAULT_RUNS)
	@rm -f $(FAULT_RUNS)/failed

	@for run in $(FAULT_CASES); do \
	  name=$${run%%/*}; extra=$${run#$$name}; extra=$${extra//\// +}; log=$(FAULT_RUNS)/$$name.log; \
	  $(BENCH_BUILD)/verilator/Vredm_tb +test=$$name$$extra +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  failed=""; last=$$(grep -v '^- ' $$log | tail -n 1); [ "$$last" = "BENCH PASS" ] || failed=" $${last:-no result}"; \
	  $(call fault_line,$$name,$$failed,locked bench,$$log); \
	done

	@for name in $(FAULT_ECO_CASES); do \
	  log=$(FAULT_RUNS)/$${name}_guarded.log; \
	  $(ECO_BENCH_BUILD)/verilator/Vredm_tb +test=$$name +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  failed=""; last=$$(grep -v '^- ' $$log | tail -n 1); [ "$$last" = "BENCH PASS" ] || failed=" $${last:-no result}"; \
	  $(call fault_line,$${name}_guarded,$$failed,guarded bench,$$log); \
	done

	$(call fault_phase,fifo_pair,$(FAULT_PAIR_SEEDS),$(FAULT_PAIR_ARGS))
	$(call fault_phase,shared_close,$(FAULT_SHARED_SEEDS),$(FAULT_SHARED_ARGS))
	$(call fault_phase,pair_chain,$(FAULT_CHAIN_SEEDS),$(FAULT_CHAIN_ARGS))
	$(call fault_phase,pair_chain_long,$(FAULT_CHAIN_SEEDS),$(FAULT_CHAIN_ARGS))

	@echo $(FAULT_RESET_SEEDS) | tr ' ' '\n' | xargs -P $(THREADS) -I{} sh -c \
	  '$(FAULT_BUILD)/reset/Vreset +seed={} $(FAULT_RESET_ARGS) > $(FAULT_RUNS)/reset_cut_{}.log 2>&1'; \
	failed=""; \
	for seed in $(FAULT_RESET_SEEDS); do \
	  grep -v '^- ' $(FAULT_RUNS)/reset_cut_$$seed.log | tail -n 1 | grep -q '^RESET CUT PASS' || failed="$$failed $$seed"; \
	done; \
	$(call fault_line,reset_cut,$$failed,seeds $(FAULT_RESET_SEEDS),$(FAULT_RUNS)/reset_cut_SEED.log)

	@echo $(FAULT_STALL_SEEDS) | tr ' ' '\n' | xargs -P $(THREADS) -I{} sh -c \
	  '$(FAULT_BUILD)/stall/Vstall +seed={} $(FAULT_STALL_ARGS) > $(FAULT_RUNS)/block_stall_{}.log 2>&1'; \
	failed=""; \
	for seed in $(FAULT_STALL_SEEDS); do \
	  grep -v '^- ' $(FAULT_RUNS)/block_stall_$$seed.log | tail -n 1 | grep -q '^BLOCK STALL PASS' || failed="$$failed $$seed"; \
	done; \
	$(call fault_line,block_stall,$$failed,seeds $(FAULT_STALL_SEEDS),$(FAULT_RUNS)/block_stall_SEED.log)

	@for name in $(FAULT_OCCASION_TESTS); do \
	  log=$(FAULT_RUNS)/$$name.log; \
	  $(FAULT_BUILD)/occasion/Voccasion +test=$$name > $$log 2>&1; \
	  failed=""; last=$$(grep -v '^- ' $$log | tail -n 1); [ "$$last" = "OCCASION PASS $$name" ] || failed=" $${last:-no result}"; \
	  $(call fault_line,$$name,$$failed,port bench,$$log); \
	done

	@for name in $(FAULT_GATHER_CASES); do \
	  log=$(FAULT_RUNS)/$$name.log; \
	  $(BENCH_BUILD)/gather/Vgather_tb +test=$$name +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  failed=""; last=$$(grep -v '^- ' $$log | tail -n 1); [ "$$last" = "BENCH PASS" ] || failed=" $${last:-no result}"; \
	  $(call fault_line,$$name,$$failed,gather bench,$$log); \
	done

	@if [ -s $(FAULT_RUNS)/failed ]; then echo "fault-bench: failed" $$(cat $(FAULT_RUNS)/failed); exit 1; fi
	@echo "fault-bench: every test passed"
