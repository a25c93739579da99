# REDM

REDM is the PDCCH/PDSCH resource-element demapper of a 5G NR handset modem.
It takes frequency-domain REs from the FFT (one 128-bit RE of four antennas
per 491.52 MHz cycle), forwards PDSCH REs to the equalizer and gathers PDCCH
candidates of up to four 100 MHz carriers into five aggregation-level lanes
for the demodulator. It is one flat block in ASAP7 at 983.04 MHz with 16 grid
banks and 5 reorder buffers (21 SRAM macros).

![Placed layout](runs/placed.png)

The picture is the placement of run place-gating (commit ad9e056): grid banks
in facing pairs along the north and south edges with their bank ports in the
channels between them, and the reorder buffers at the east end beside the
lane pins.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk setup WNS at SS, placed, ideal clocks | >= -0.051 ns | -0.010 ns, TNS -0.010 ns (1 endpoint) | place-gating, ad9e056 |
| fft_clk setup WNS at SS, placed | >= 0 | +0.974 ns | place-gating, ad9e056 |
| hold at FF | >= 0 | not yet run at a committed state | |
| arbiter loop slack at SS, placed | >= 0.100 ns reserve | +0.129 ns | place-gating, ad9e056 |
| synthesized cells | about 50,000 planned (corrected to the measured size), locked ceiling 100,000 | 64,066 (20,578 registers) | place-gating, ad9e056 |
| placed instances | | 77,856 with taps and tie buffers | place-gating, ad9e056 |
| SRAM macros | 21 | 21 (16 fakeram_256x64, 5 fakeregfile_128x64) | place-gating, ad9e056 |
| utilization, placed | 52 % | 51.8 %, core 279.9 x 175.0 um | place-gating, ad9e056 |
| gather throughput, full-load occasion | >= 3.0 REs a cycle | 3.477 at the ports (bench run workload) | signoff function run, f861e96 |
| SLVT share | <= 35 % of cells | 2.4 % (synthesis) | place-gating, ad9e056 |
| idle standard-cell power | <= 15 % of full load | not yet run | |
| static IR drop | <= 3 % per rail | not yet run | |

## Status

Nothing is signed off. The design is at its trial netlist: specification,
reference model, RTL, testbenches and constraints are in, and the layout runs
through placement. The eleven top-level bench runs and the gather unit bench
pass, and coverage passes; mutants and every layout check after placement are
open (`signoff/pending`). The synthesized size was about 87,000 cells at every
bank count (`runs/trial_netlist.rst`), so the bank count stays at 16 and the
planned size is corrected to the measured one; clock-gating synthesis brought
it to about 64,000 (`runs/synthesis_trials.rst`). See `runs/` for each run's record and `runs/runs.csv` for the table.

## Tools

The project needs the machine's `signoff` command (the sign-off), the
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
- `make signoff`: the whole sign-off.

Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: the ports, packets, reports and resets.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/model.rst`, `doc/model_check.rst`: the reference model and the
  protocol models.
