# REDM

REDM is the PDCCH/PDSCH resource-element demapper of a 5G NR handset modem.
It takes frequency-domain REs from the FFT (one 128-bit RE of four antennas
per 491.52 MHz cycle), forwards PDSCH REs to the equalizer and gathers PDCCH
candidates of up to four 100 MHz carriers into five aggregation-level lanes
for the demodulator. It is one flat block in ASAP7 at 983.04 MHz with 16 grid
banks and 5 reorder buffers (21 SRAM macros).

![Routed layout](runs/routed.png)

The picture is the routed base revision (commit c17e9a1): grid banks in
facing pairs along the north and south edges with their bank ports in the
channels between them, and the reorder buffers at the east end beside the lane
pins. The guarded revision's layout (`runs/routed_eco.png`) looks the same,
since its ECO changes cells only in the arbiter's region.

## Release 1.0

Release 1.0 is commit c17e9a1. `make signoff SIGNOFF_ARGS=--release` in a
clean clone of it (run release-1.0) rebuilt the base revision from synthesis
to GDS and the guarded revision by the ECO stage on the base's routed
database, proved the ECO netlist, and gave SIGNOFF PASS at both levels with
the release bars, followed by the floorplan check and the own checks on each
layout (`runs/release_1_0.rst`).

## Targets and results

Both columns are from run release-1.0 (commit c17e9a1). The base figures
equal those of run closure-signoff, since the base layout is rebuilt
byte for byte.

| target | limit | base revision | guarded revision |
|---|---|---|---|
| core_clk setup slack, SS, func | >= 0 | +60.5 ps | +47.9 ps |
| fft_clk setup slack, SS, func | >= 0 | +874.2 ps | +874.2 ps |
| hold slack, FF, func and shift | >= 0 | +15.4 ps | +14.0 ps |
| setup slack, SS, shift (10 ns) | >= 0 | +3.490 ns | +3.490 ns |
| arbiter loop slack, SS (flow) | one cycle; the base keeps 100 ps for the change | +244 ps | +67.5 ps |
| port registers from the mean clock arrival, func | 5 % of the period (50.9 ps) | 9.4 ps at SS, 11.6 ps at FF | 9.3 ps at SS, 11.6 ps at FF |
| clock slew at registers, TT | <= 60 ps | 27.6 ps | 27.6 ps |
| synthesized cells | about 50,000 planned, corrected to the measured size | 63,208 | 65,752 |
| placed cells | | 80,089 | 80,732 (649 added, 6 removed) |
| cells moved or resized by the ECO | <= 200 | | 179 (54 moved, 125 resized) |
| macros and clock tree | frozen in the ECO | | unchanged (sign-off's frozen check) |
| SRAM macros | 21 | 21 | 21 |
| utilization, placed design at freeze | 52 % | 51.8 % placed, 53.8 % routed | 53.9 % routed |
| core | 1.6:1 | 279.936 x 174.960 um (1.600) | same |
| die | 1.6:1, at most 51,430 um2 | 286.848 x 179.280 um (1.600), 51,426 um2 | same |
| gather throughput, full-load occasion | >= 3.0 REs a cycle | 3.477 | 3.436 |
| SLVT share | <= 35 % of cells | 4.6 % | 4.8 % |
| idle standard-cell power | <= 15 % of full load | 7.6 % (0.670 of 8.765 mW, TT) | 7.7 % (0.672 of 8.780 mW, TT) |
| static IR drop | <= 3 % per rail | 1.13 % | 1.13 % |
| power at the workload | | 60.4 mW (50.5 mW macros) | 60.4 mW (50.5 mW macros) |
| DRC, LVS, routing | clean | clean (DRC on the deck's sampled windows) | clean |
| scan chains, shift simulation | every chain | 16 chains pass | 16 chains pass (ten at 1,368 flops) |
| equivalence with the RTL | complete proof | 2,511 of 2,511 points | 2,511 and 46,597 points (two steps) |

Timing and power that touch the SRAMs rest on their typical-only views and are
estimates. Hold is closed with a margin of about 15 ps at FF. The guarded
revision's moved-or-resized figure is the sign-off's goal, the sum of 54 moved
and 125 resized cells, so a cell that is both counts twice. 140 distinct base
cells changed.

## Status

Closed:

- Both revisions sign off from one clean checkout through `make signoff`
  with the release bars (run release-1.0).
- The guarded revision's netlist is proved equal to the patched RTL in two
  complete steps (`make eco-equiv`: 2,511 and 46,597 compare points). The ECO
  stage compares each database's own netlist with the guarded synthesized
  netlist after patching and after finishing, and stops on a difference
  (`runs/eco_guard.rst` gives the cause of the earlier failure and the fix).
- The base's routed netlist is proved equal to the RTL in full
  (`make equiv-final`, 2,511 points).
- `make handoff` builds and reads back the views of both revisions
  (`runs/handoff.rst`); the integration notes say how they differ.
- The layout does not depend on the thread count, and the clean clone rebuilt
  both final DEFs byte for byte.

Open:

- Mutant survivor 17 (`rtl/grid_writer.v`, `ev_symbol[3]` read as 0) stays a
  survivor of the sign-off's mutants check. `make proof-grid-writer` proves
  that it changes no output of the grid writer under two input rules, which
  the bound checks assert in every bench run, but nothing proves those rules
  for the classifier and the candidate generator, and the sign-off does not
  read a module proof (`runs/equivalence.rst`).
- Survivor 11 is caught by the bound clock-gate check, which runs as an extra
  bench and so does not count at a release. The release bars pass on the
  design's own bench (93.3 % and 85 %).
- Commits after c3d1245 change the flow (the chains) and did not go through a
  whole sign-off; c3d1245 itself (release 1.0 with the bound checks, the grid
  writer proof and records) gave SIGNOFF PASS at both levels with the release
  bars in a clean clone.
- Release 1.1 (chains stitched on the clock tree, to give back the scan-link
  hold buffers) is not signed off. The flow at the head of main stitches the
  chains again once the tree is built, by a walk down the tree, and the
  trial layouts hold about 4,400 hold buffers against 10,055
  (`runs/scan_order.rst`). The layout of commit d5b79f5 (run tree-order-3:
  4,390 hold buffers, setup +48.2 ps, hold +12.5 ps, 60.373 mW, idle
  0.669 mW) passed 27 checks of the base level's release run and failed the
  port skew, because its chains ended on root gate enable flops, and the
  record. Keeping those flops inside the chains with a lockup latch failed
  otherwise (idle power, or borrowing that the repair reads as zero setup
  slack and an ECO over its goal), so the flow at the head now gives their
  links hold buffers. Its layout (run tree-order-5, working build) holds 4,255
  hold buffers, with hold at +10.8 ps at FF in the flow, short of the 15 ps
  repair margin. Its guarded revision moved 64 and resized 222 base cells,
  286 against the goal of 200, though both proofs passed. It has no sign-off
  run, no renewed `runs/signoff.csv` or frozen table, and no release run. Until then, release 1.0 (commit c17e9a1) is the signed-off release,
  and it stays buildable as it is.
- On the new order the functional hold buffers rose (core_clk registers
  1,214 to 2,221), over-repaired on estimated wires; the cause was not found.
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
- `make handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of
  both revisions, in `build/handoff/` and `build/eco/handoff/`.
- `make signoff`: rebuilds both revisions from synthesis to GDS (the guarded
  one by the ECO stage), runs each level's whole sign-off, the ECO proof and
  the own checks, and fails unless all pass. One level's sign-off took 54
  minutes at four jobs on a quiet machine (release 1.0) and 96 minutes with
  other runs beside it (release-1.1-try); the whole target with the release
  bars took 277 minutes in a clean clone. Start a release run early in a
  session. `SIGNOFF_LEVELS=redm` judges the base alone.
  `SIGNOFF_ARGS=--release` applies the release bars, and
  `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (the two do not combine).
- `make hold-buffers`: the breakdown of the base layout's hold buffers by
  path class, with a census of the scan links (`runs/hold_buffers.rst`).
  `scripts/si_hold.py` reads the sign-off's hold slack at every scan input.
- `make eco-src`, `make eco-bench`, `make eco-bench-gather`: the late change's
  patched sources and its benches.
- `make eco-gds`, `make eco-equiv`: the ECO stage on the base's routed
  database and the proof of its netlist.

Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: the ports, packets, reports and resets.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/model.rst`, `doc/model_check.rst`: the reference model and the
  protocol models.
