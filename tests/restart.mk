# RESTART BENCHES
# Random resets of either domain at every clock phase while the FFT streams at the full rate (base RTL), and the
# flag mask sent as the first word after each reset (metal-only sources). Both are extra benches outside the
# sign-off's runs. The flag monitors print every reset edge and flag change of the locked bench's restart cases.
RESTART_BUILD := $(BUILD)/restart
RESTART_SEEDS := 1 2 3
# Resets shorter than about three fft_clk cycles let one FIFO side leave reset before it sees the other side's
# pointer. Two-cycle pulses are the bench's bad input, on which it must report a loss.
RESTART_SHORT := +seed=7 +resets=300 +min_length=2 +max_length=2 +kinds=2
# Two-RE blocks at the full rate first overflow the FIFO about 100 core cycles after a release, so a mask sent
# 200 cycles late is the mask bench's bad input.
MECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_SRC)/design.json"))["files"]))')

.PHONY: restart-bench restart-trace restart-trace-base restart-trace-meco

$(RESTART_BUILD)/stress/Vstress: tests/restart_stress_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module restart_stress_tb -o Vstress \
	  -v $(BENCH_CELLS) $^ > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

$(RESTART_BUILD)/mask/Vmask: tests/mask_first_tb.sv $(MECO_SRC)/design.json
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module mask_first_tb -o Vmask \
	  -v $(BENCH_CELLS) tests/mask_first_tb.sv $(BENCH_MODELS) $(MECO_RTL) > $(@D)/build.log 2>&1 \
	  || (tail -n 20 $(@D)/build.log; exit 1)

restart-bench: $(RESTART_BUILD)/stress/Vstress $(RESTART_BUILD)/mask/Vmask
	@mkdir -p $(RESTART_BUILD)/runs
	for seed in $(RESTART_SEEDS); do \
	  $(RESTART_BUILD)/stress/Vstress +seed=$$seed +resets=400 +min_length=8 +max_length=12 \
	      > $(RESTART_BUILD)/runs/stress_$$seed.log 2>&1; \
	  grep -E '^(after|STRESS)' $(RESTART_BUILD)/runs/stress_$$seed.log; \
	  grep -q '^STRESS PASS' $(RESTART_BUILD)/runs/stress_$$seed.log || exit 1; \
	done
	$(RESTART_BUILD)/stress/Vstress $(RESTART_SHORT) > $(RESTART_BUILD)/runs/stress_short.log 2>&1
	grep -E '^(after|STRESS)' $(RESTART_BUILD)/runs/stress_short.log
	grep -q '^STRESS FAIL' $(RESTART_BUILD)/runs/stress_short.log \
	    || { echo "restart-bench: FAIL two-cycle resets showed no loss"; exit 1; }
	for kind in 1 2; do \
	  $(RESTART_BUILD)/mask/Vmask +seed=8 +resets=200 +delay=0 +kind=$$kind \
	      > $(RESTART_BUILD)/runs/mask_first_$$kind.log 2>&1; \
	  grep -E '^(after|MASK)' $(RESTART_BUILD)/runs/mask_first_$$kind.log; \
	  grep -q '^MASK FIRST PASS' $(RESTART_BUILD)/runs/mask_first_$$kind.log || exit 1; \
	done
	$(RESTART_BUILD)/mask/Vmask +seed=8 +resets=200 +delay=200 +kind=2 > $(RESTART_BUILD)/runs/mask_late.log 2>&1
	grep -E '^(after|MASK)' $(RESTART_BUILD)/runs/mask_late.log
	grep -q '^MASK FIRST FAIL' $(RESTART_BUILD)/runs/mask_late.log \
	    || { echo "restart-bench: FAIL a mask sent 200 cycles late hid every overflow"; exit 1; }

# The locked bench's restart cases with the flag monitors bound in
$(RESTART_BUILD)/trace/Vredm_tb: tests/flag_events.sv $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module redm_tb -o Vredm_tb \
	  -v $(BENCH_CELLS) $(BENCH_SOURCES) tests/flag_events.sv > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

restart-trace: restart-trace-base restart-trace-meco

restart-trace-base: $(RESTART_BUILD)/trace/Vredm_tb
	$(call bench_runs,reset_fft reset_both reset_core,$(RESTART_BUILD)/trace/runs,$(RESTART_BUILD)/trace/Vredm_tb)
	grep '^EVENT.*status_flags' $(RESTART_BUILD)/trace/runs/*.log

$(RESTART_BUILD)/mask_trace/Vredm_tb: tests/mask_events.sv tests/flag_events.sv $(MECO_SRC)/design.json
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module redm_tb -o Vredm_tb -v $(BENCH_CELLS) \
	  $(MECO_SRC)/tb/redm_tb.sv $(MECO_SRC)/$(BENCH_CHECKS) $(BENCH_MODELS) $(MECO_RTL) tests/mask_events.sv \
	  tests/flag_events.sv > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

restart-trace-meco: $(RESTART_BUILD)/mask_trace/Vredm_tb
	$(call bench_runs,config reset_core reset_both,$(RESTART_BUILD)/mask_trace/runs,$(RESTART_BUILD)/mask_trace/Vredm_tb)
	grep -h -e "first word after" -e "first load after" $(RESTART_BUILD)/mask_trace/runs/*.log | head -12
