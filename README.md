# REDM

REDM is the PDCCH/PDSCH resource-element demapper of a 5G NR handset modem.
It takes frequency-domain REs from the FFT (one 128-bit RE of four antennas
per 491.52 MHz cycle), forwards PDSCH REs to the equalizer and gathers PDCCH
candidates of up to four 100 MHz carriers into five aggregation-level lanes
for the demodulator. It is one flat block in ASAP7 at 983.04 MHz with 16 grid
banks and 5 reorder buffers (21 SRAM macros).

![Routed layout](runs/routed.png)

The picture is the routed layout that signed off (run signoff-pass2, commit
12eefc5): grid banks in facing pairs along the north and south edges with
their bank ports in the channels between them, and the reorder buffers at the
east end beside the lane pins.

## Targets and results

Figures are from the whole sign-off run signoff-pass2 on the layout that
`make gds` built from a clean clone of commit 12eefc5, unless the run column
names another.

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup slack, SS, func | >= 0 | +0.055 ns | signoff-pass2 |
| hold slack, FF, func and shift | >= 0 | +0.005 ns | signoff-pass2 |
| setup slack, SS, shift (10 ns) | >= 0 | +3.477 ns | signoff-pass2 |
| fft_clk setup slack, SS | >= 0 | met (worst path is core_clk) | signoff-pass2 |
| arbiter loop slack, SS | >= 0.100 ns reserve | +0.214 ns (flow's extracted report) | signoff-pass2 layout |
| port registers from the mean clock arrival | 5 % or 30 ps | 18.0 ps at SS | signoff-pass2 |
| clock slew at registers, TT | <= 60 ps | 26.5 ps | signoff-pass2 |
| synthesized cells | about 50,000 planned, corrected to the measured size | 63,208 | signoff-pass2 |
| placed cells | | 75,642 | signoff-pass2 |
| SRAM macros | 21 | 21 (16 fakeram_256x64, 5 fakeregfile_128x64) | signoff-pass2 |
| utilization, placed design at freeze | 52 % | 51.8 % at placement, 53.3 % routed | place-gating, signoff-pass2 |
| core and die | 1.6:1 | core 279.9 x 175.0 um, die 284.3 x 179.3 um | signoff-pass2 |
| gather throughput, full-load occasion | >= 3.0 REs a cycle | 3.477 (at the ports) | signoff-pass2 bench |
| SLVT share | <= 35 % of cells | 5.4 % | own checks on the signoff-pass2 layout |
| idle standard-cell power | <= 15 % of full load | 7.9 % (0.679 of 8.542 mW, TT) | own checks on the signoff-pass2 layout |
| static IR drop | <= 3 % per rail | 1.13 % | signoff-pass2 |
| DRC, LVS, routing | clean | clean (DRC on the deck's sampled windows) | signoff-pass2 |

Timing and power that touch the SRAMs rest on their typical-only views and are
estimates.

## Status

The base revision signs off: `signoff run signoff/redm.toml` gave SIGNOFF PASS
(28 checks) on the layout built by `make gds` from a clean clone of commit
12eefc5 (`runs/signoff_pass2.rst`), and the project's own checks (scan shift
through all 16 chains, outputs known after reset, SLVT share, idle power) pass
on the same layout (`runs/own_checks.rst`). RTL is frozen from commit 60ed3b8. Flat timing across
a hierarchy does not apply, because the block is one flat level.

Open:

- The late change (starvation guard) is specified but not started: no ECO
  script, patch or ECO sign-off configuration exists yet.
- The flow's own shift-mode timing reads hold 23 ps worse than the sign-off
  on the signed-off layout; the cause is not found.
- The hand-off views were written from the layout of commit 2cffa9d, not
  from the signed-off one; `make handoff` rebuilds them.
- The synthesized size is about 64,000 cells, not the planned 52,000; every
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
- `make signoff`: the whole sign-off (about 50 minutes at 4 cores).

Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: the ports, packets, reports and resets.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/model.rst`, `doc/model_check.rst`: the reference model and the
  protocol models.
