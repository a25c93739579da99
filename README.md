# REDM

REDM is the PDCCH/PDSCH resource-element demapper of a 5G NR handset modem.
It takes frequency-domain REs from the FFT (one 128-bit RE of four antennas
per 491.52 MHz cycle), forwards PDSCH REs to the equalizer and gathers PDCCH
candidates of up to four 100 MHz carriers into five aggregation-level lanes
for the demodulator. It is one flat block in ASAP7 at 983.04 MHz with 16 grid
banks and 5 reorder buffers (21 SRAM macros).

![Routed layout](runs/routed.png)

The picture is the routed base revision that signed off (run closure-signoff,
commit 2f59c75): grid banks in facing pairs along the north and south edges
with their bank ports in the channels between them, and the reorder buffers at
the east end beside the lane pins.

## Targets and results

The base figures are from run closure-signoff: `make signoff` in a clean clone
of commit 2f59c75, which rebuilt the block from synthesis to GDS and ran the
whole sign-off and the own checks. The guarded revision (the late change) is
not built yet.

| target | limit | base revision |
|---|---|---|
| core_clk setup slack, SS, func | >= 0 | +60.5 ps |
| fft_clk setup slack, SS, func | >= 0 | +874.2 ps |
| hold slack, FF, func and shift | >= 0 | +15.4 ps (fft_clk +16.0 ps) |
| setup slack, SS, shift (10 ns) | >= 0 | +3.490 ns |
| arbiter loop slack, SS | >= 0.100 ns reserve | +0.244 ns (flow's extracted report) |
| port registers from the mean clock arrival, func | 5 % of the period | 9.4 ps at SS, 11.6 ps at FF (limit 50.9 ps) |
| clock slew at registers, TT | <= 60 ps | 27.6 ps |
| synthesized cells | about 50,000 planned, corrected to the measured size | 63,208 |
| placed cells | | 80,089 |
| SRAM macros | 21 | 21 (16 fakeram_256x64, 5 fakeregfile_128x64) |
| utilization, placed design at freeze | 52 % | 51.8 % placed, 53.8 % routed |
| core | 1.6:1 | 279.936 x 174.960 um (1.600) |
| die | 1.6:1, at most 51,430 um2 | 286.848 x 179.280 um (1.600), 51,426 um2 |
| gather throughput, full-load occasion | >= 3.0 REs a cycle | 3.477 (at the ports) |
| SLVT share | <= 35 % of cells | 4.6 % |
| idle standard-cell power | <= 15 % of full load | 7.6 % (0.670 of 8.765 mW, TT) |
| static IR drop | <= 3 % per rail | 1.13 % |
| power at the workload | | 60.4 mW (50.5 mW macros) |
| DRC, LVS, routing | clean | clean (DRC on the deck's sampled windows) |

Timing and power that touch the SRAMs rest on their typical-only views and are
estimates. Hold is closed with a margin of about 15 ps at FF, kept for the late
change (`doc/spec.rst`, timing margins).

## Status

Closed: the base revision signs off. `make signoff` in a clean clone of commit
2f59c75 gave SIGNOFF PASS (28 checks), and the own checks (scan shift through
all 16 chains, outputs known after reset, SLVT share, idle power) and the
floorplan check passed on the same layout (`runs/closure_base.rst`). The
layout does not depend on the thread count. The hand-off views were rebuilt
from that layout and read back (`runs/handoff.rst`). RTL is frozen from commit
60ed3b8.

Open:

- The late change (starvation guard): specified, reviewed, modelled and tested
  on its patched RTL (`make eco-bench`, `make eco-bench-gather`); its ECO
  layout stage and sign-off are in progress.
- The sign-off's RTL check rests on random cycles for 10 of 64,205 compare
  points (the candidate generator's bit counter).
- Mutant survivors 11 and 17 are argued, not shown.
- The synthesized size is about 63,000 cells, not the planned 52,000; every
  bank count from 12 to 18 gave about the same (`runs/trial_netlist.rst`), so
  the bank count stays at 16.

## Tools

Which tool runs each step, and their versions, are in `tools/README.rst`. The
project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD (pictures), KLayout (GDS merge), Verilator,
rumur (protocol models, outside CI) and Python 3.

## Building and testing

- `make ci` is the test command that CI runs: the function sign-off groups
  (lock, design, bench), the gather unit bench, synthesis, placement, the
  floorplan check, equivalence of the placed netlist and the early sign-off.
- `make bench`, `make bench-gather`: the top-level and gather unit benches.
- `make cases`: regenerates `tests/cases/` from the reference model.
- `make model`: the Murphi models of the occasion protocol and the gather
  pipeline (needs rumur).
- `make synth`, `make place`, `make picture`: the layout through placement.
- `make gds`: synthesis, floorplan, placement, clock tree, routing, finishing
  and the merged GDS (about 6 minutes at 8 threads).
- `make checks`: the project's own checks on the final layout.
- `make handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in
  `build/handoff/`.
- `make signoff`: rebuilds the block from synthesis to GDS, runs the whole
  sign-off (about 45 minutes at 4 cores) and the own checks, and fails unless
  all pass. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
- `make eco-src`, `make eco-bench`, `make eco-bench-gather`: the late change's
  patched sources and its benches.

Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: the ports, packets, reports and resets.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/model.rst`, `doc/model_check.rst`: the reference model and the
  protocol models.
