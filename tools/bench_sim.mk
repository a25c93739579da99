# Four-state runs of the top-level bench in Poppy, which compiles and runs in
# one call. The cache keeps the compiled design between runs.
BENCH_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(BENCH_BUILD)/sim/cache \
            --timescale 1ns/1ps --top redm_tb -v $(BENCH_CELLS) $(BENCH_SOURCES)
