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
whole sign-off and the own checks; `signoff run --release` on the same layout
at commit 1f37918 also passed (run release-base). The guarded revision's
figures are from run signoff-eco-1 (commit d174d86), which did **not** sign
off.

| target | limit | base revision | guarded revision (not signed off) |
|---|---|---|---|
| core_clk setup slack, SS, func | >= 0 | +60.5 ps | +50.3 ps |
| fft_clk setup slack, SS, func | >= 0 | +874.2 ps | not read out |
| hold slack, FF, func and shift | >= 0 | +15.4 ps (fft_clk +16.0 ps) | +15.4 ps |
| setup slack, SS, shift (10 ns) | >= 0 | +3.490 ns | pass |
| arbiter loop slack, SS | >= 0.100 ns reserve in the base | +0.244 ns (flow) | +0.059 ns (flow) |
| port registers from the mean clock arrival, func | 5 % of the period | 9.4 ps at SS, 11.6 ps at FF (limit 50.9 ps) | pass |
| clock slew at registers, TT | <= 60 ps | 27.6 ps | pass |
| synthesized cells | about 50,000 planned, corrected to the measured size | 63,208 | 65,752 |
| placed cells | | 80,089 | 80,677 (594 added, 6 removed) |
| cells moved or resized by the ECO | <= 200 | | 111 |
| SRAM macros | 21 | 21 | 21, unchanged |
| utilization, placed design at freeze | 52 % | 51.8 % placed, 53.8 % routed | frozen |
| core | 1.6:1 | 279.936 x 174.960 um (1.600) | same |
| die | 1.6:1, at most 51,430 um2 | 286.848 x 179.280 um (1.600), 51,426 um2 | same |
| gather throughput, full-load occasion | >= 3.0 REs a cycle | 3.477 (at the ports) | 3.436 (patched RTL) |
| SLVT share | <= 35 % of cells | 4.6 % | not run |
| idle standard-cell power | <= 15 % of full load | 7.6 % (0.670 of 8.765 mW, TT) | not run |
| static IR drop | <= 3 % per rail | 1.13 % | pass |
| power at the workload | | 60.4 mW (50.5 mW macros) | 60.4 mW |
| DRC, LVS, routing | clean | clean (DRC on the deck's sampled windows) | clean |
| equivalence with the RTL | complete | complete (own proof, 2,511 points) | **fails** (640 registers differ) |

Timing and power that touch the SRAMs rest on their typical-only views and are
estimates. Hold is closed with a margin of about 15 ps at FF, kept for the late
change (`doc/spec.rst`, timing margins). The guarded revision's placed-cell
count is the base's plus added less removed cells.

## Status

Closed: the base revision signs off. `make signoff` in a clean clone of commit
2f59c75 gave SIGNOFF PASS (28 checks), and the own checks (scan shift through
all 16 chains, outputs known after reset, SLVT share, idle power) and the
floorplan check passed on the same layout (`runs/closure_base.rst`); the
release run passed too. The layout does not depend on the thread count. The
routed netlist is proved equal to the RTL in full by the project's own
equivalence proof. The hand-off views were rebuilt from that layout and read
back (`runs/handoff.rst`). RTL is frozen from commit 60ed3b8.

Open:

- The guarded revision (the late change) is **not signed off**, and release
  1.0 has not been made. Its RTL patch, model, cases and benches pass (twelve
  runs, throughput 3.436, mutants and coverage), and its ECO layout meets
  timing, frozen and the moved-cell goal, but its final netlist does not carry
  the guard: the sign-off's equiv, rtl and gatesim checks fail
  (`runs/eco_guard.rst`, `signoff/pending`). The cause is not found.
- The direct equivalence proof of the ECO netlist ends inconclusive.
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
- `make proof-grid-writer`: the induction proof that the grid writer's
  block-symbol mutant changes no output under the writer's input rules
  (SymbiYosys, about 4 minutes).
- `make synth`, `make place`, `make picture`: the layout through placement.
- `make gds`: synthesis, floorplan, placement, clock tree, routing, finishing
  and the merged GDS (about 6 minutes at 8 threads).
- `make checks`: the project's own checks on the final layout.
- `make handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC in
  `build/handoff/`.
- `make signoff`: rebuilds both revisions from synthesis to GDS (the guarded
  one by the ECO stage), runs each level's whole sign-off (about 45 minutes
  each at 4 cores), the ECO proof and the own checks, and fails unless all
  pass. The guarded level fails today (see Status); `SIGNOFF_LEVELS=redm`
  judges the base alone. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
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
