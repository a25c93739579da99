# REDM

REDM is the PDCCH/PDSCH resource-element demapper of a 5G NR handset modem.
It takes frequency-domain REs from the FFT (one 128-bit RE of four antennas
per 491.52 MHz cycle), forwards PDSCH REs to the equalizer and gathers PDCCH
candidates of up to four 100 MHz carriers into five aggregation-level lanes
for the demodulator. It is one flat block in ASAP7 at 983.04 MHz with 16 grid
banks and 5 reorder buffers (21 SRAM macros).

![Routed layout](runs/routed_hold_missed.png)

The picture is the routed base revision of release 1.2 (run
hold-missed, working build at commit 6e7efff, whose final DEF release-1.2
rebuilt byte for byte): grid banks in facing pairs
along the north and south edges with their bank ports in the channels
between them, and the reorder buffers at the east end beside the lane pins.
The metal-only revision's rerouted nets are in `runs/metal_eco_changes.png`
and the spare cells in `runs/spare_cells.png`. Release 1.1's pictures are
`runs/routed_release_1_1.png` and `runs/routed_eco_release_1_1.png`.

## Releases

Release 1.0 is commit c17e9a1. `make signoff SIGNOFF_ARGS=--release` in a
clean clone of it (run release-1.0) rebuilt the base revision from synthesis
to GDS and the guarded revision by the ECO stage on the base's routed
database, proved the ECO netlist, and gave SIGNOFF PASS at both levels with
the release bars, followed by the floorplan check and the own checks on each
layout (`runs/release_1_0.rst`). It stays buildable as it is.

Release 1.1 stitches the scan chains again once the clock tree is built, by
a walk down the tree, so that 19,014 of 20,562 links join two flops on one
leaf. The base layout's hold buffers fall from 10,055 to 4,255, and those on
scan links from 7,710 to 743 (`runs/scan_order.rst`,
`runs/hold_buffers.rst`). The ECO stage now repairs the patch's own cells
first and gives base cells back their masters and places where timing and
design rules allow, which keeps the guarded revision within its goal on the
new base (192 of 200). Release 1.1 is commit e07303b. `make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=8` in a clean clone of it (run
release-1.1) gave SIGNOFF PASS at both levels with the release bars, with
the floorplan check and the own checks on each layout
(`runs/release_1_1.rst`). Both final DEFs equal those of the working build at
858cd0d, where runs record-1.1-base and record-1.1-eco wrote
`runs/signoff.csv`, and the release's record check compared both levels with
it.

Release 1.2 puts 862 spare cells into the base, takes the flow's routed
timing from the sign-off's extractor and repeats the last hold repair on the
routed wires, makes every hold repair buffer only the ends that miss its
margin, and adds a third revision, `redm_meco`, which masks flags with a new
configuration packet (type 7) in metal alone on spare cells of the guarded
layout (`runs/spare_cells.rst`, `runs/flow_vs_signoff.rst`,
`runs/hold_missed.rst`, `runs/metal_eco.rst`). Release 1.2 is commit
37fc391. `make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14` in a clean
clone of it next to the locked files (run release-1.2) gave SIGNOFF PASS at
`redm` (29 checks), `redm_eco` (30) and `redm_meco` (30) with the release
bars, with the floorplan check and the own checks on each layout, in 3 hours
18 minutes, and `make handoff` built and read back the three revisions'
views in the same clone (`runs/release_1_2.rst`). Its three final DEFs equal
those of the working build at 6e7efff, where runs hold-missed-signoff,
eco-hold-missed-signoff and meco-3-signoff wrote `runs/signoff.csv`, and each
level's record check compared the level with it.

Later commits add benches, proofs, traces and records and the spare mapper's
anchor check (91c0ab6), which leaves the metal patch of run meco-3 byte for
byte as it was. None of them changes a layout or a sign-off input of the
release.

## Targets and results

Release 1.0 columns are from run release-1.0 (commit c17e9a1). Release 1.1
columns are from run release-1.1 (commit e07303b), whose figures equal those
of runs record-1.1-base and record-1.1-eco in the working build at 858cd0d.
The 1.2 columns are from run release-1.2 (commit 37fc391), whose figures
equal those of runs hold-missed-signoff, eco-hold-missed-signoff and
meco-3-signoff in the working build at 6e7efff (`runs/hold_missed.rst`,
`runs/metal_eco.rst`). Flow figures (arbiter loop) and hold-buffer counts
come from that working build. Hold buffers of the metal-only revision were
not counted; it adds none to the guarded layout.

| target | limit | 1.0 base | 1.0 guarded | 1.1 base | 1.1 guarded | 1.2 base | 1.2 guarded | 1.2 metal-only |
|---|---|---|---|---|---|---|---|---|
| core_clk setup slack, SS, func | >= 0 | +60.5 ps | +47.9 ps | +43.5 ps | +43.5 ps | +40.8 ps | +38.1 ps | +13.6 ps |
| hold slack, FF, func and shift | >= 0 | +15.4 ps | +14.0 ps | +3.1 ps | +13.2 ps | +16.7 ps | +16.7 ps | +16.7 ps |
| setup slack, SS, shift (10 ns) | >= 0 | +3.490 ns | +3.490 ns | +3.436 ns | +3.436 ns | +3.446 ns | +3.446 ns | +3.446 ns |
| arbiter loop slack, SS (flow) | one cycle; the base keeps 100 ps for the change | +244 ps | +67.5 ps | +214.8 ps | +40.7 ps | +266.7 ps | +77.7 ps | +77.7 ps |
| port registers from the mean clock arrival, func | 5 % of the period (50.9 ps) | 9.4 ps at SS | 9.3 ps at SS | passes (clocks check) | passes (clocks check) | 9.7 ps at SS | 9.7 ps at SS | 9.7 ps at SS |
| hold buffers (`make hold-buffers`) | at most 5,000 in the base | 10,055 (615.6 um2) | 10,329 (631.5 um2) | 4,255 (269.9 um2) | 4,268 (270.6 um2) | 2,307 (160.5 um2) | 2,318 (161.1 um2) | not counted |
| synthesized cells | about 50,000 planned, corrected to the measured size | 63,208 | 65,752 | 63,208 | 65,752 | 63,208 | 65,752 | 63,963 |
| placed cells | | 80,089 | 80,732 | 74,254 | 74,636 | 73,148 | 73,528 | 73,528 (the guarded layout's) |
| cell area | | 13,428.0 um2 | 13,481.4 um2 | 13,087.1 um2 | 13,126.3 um2 | 13,083.3 um2 | 13,120.1 um2 | 13,120.1 um2 (the guarded layout's) |
| wire length | | 723,457 um | 728,730 um | 704,296 um | 709,749 um | 704,030 um | 707,608 um | 709,826 um |
| cells moved or resized by the ECO | <= 200 | | 179 (54 moved, 125 resized) | | 192 (58 moved, 134 resized) |  | 35 (8 moved, 27 resized) | 0 (no cell moved or resized; 8 used spare flops renamed, counted as 8 added and 8 removed) |
| macros and clock tree | frozen in the ECO | | unchanged | | unchanged (frozen check) |  | unchanged (frozen check) | unchanged, with base layers, ports, pins and outline (frozen check) |
| SRAM macros | 21 | 21 | 21 | 21 | 21 | 21 | 21 | 21 |
| core | 1.6:1 | 279.936 x 174.960 um (1.600) | same | same | same | same | same | same |
| die | 1.6:1, at most 51,430 um2 | 286.848 x 179.280 um (1.600), 51,426 um2 | same | same | same | same | same | same |
| gather throughput, full-load occasion | >= 3.0 REs a cycle | 3.477 | 3.436 | 3.477 | 3.436 | 3.477 | 3.436 | 3.436 |
| SLVT share | <= 35 % of cells | 4.6 % | 4.8 % | 4.5 % | 4.8 % | 5.6 % | 5.7 % | 5.7 % |
| idle standard-cell power | <= 15 % of full load; must not rise | 0.670 of 8.765 mW (7.6 %) | 0.672 of 8.780 mW (7.7 %) | 0.668 of 8.756 mW (7.6 %) | 0.672 of 8.781 mW (7.7 %) | 0.818 of 8.701 mW (9.4 %) | 0.819 of 8.715 mW (9.4 %) | 0.819 of 8.715 mW (9.4 %) |
| static IR drop | <= 3 % per rail | 1.13 % | 1.13 % | passes (ir check) | passes (ir check) | 1.13 % | 1.13 % | 1.13 % |
| power at the workload | must not rise in release 1.1 | 60.387 mW | 60.445 mW | 60.373 mW | 60.431 mW | 60.326 mW | 60.379 mW | 60.380 mW |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean | clean |
| scan chains, shift simulation | every chain | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass |
| equivalence with the RTL | complete proof | 2,511 points | two steps, 2,511 and 46,597 points | sign-off equiv check passes | two steps, both complete (46,597 points in the second) | sign-off equiv check passes | two steps, both complete (46,597 points in the second); sign-off equiv passes | sign-off equiv passes; strict proof complete (46,613 points, meco-3) |

Timing and power that touch the SRAMs rest on their typical-only views and are
estimates. The moved-or-resized figure is the sign-off's goal, the sum of the
moved and resized counts, so a cell that is both counts twice. The release
1.1 base's worst hold, +3.1 ps, was an SRAM data input that the flow's repair
left short of its 15 ps margin; the flow now repairs on the sign-off's
extraction (Status).

## Status

Closed:

- Release 1.2 (commit 37fc391) signs off from one clean checkout next to the
  locked files through `make signoff SIGNOFF_ARGS=--release` at all three
  levels, with the floorplan check and the own checks on each layout, and
  `make handoff` built and read back the three revisions' views (run
  release-1.2, `runs/release_1_2.rst`). Port registers sit within 9.7 ps of
  the mean clock arrival at SS in the functional mode in each revision
  (clocks check, limit 50.9 ps).
- Release 1.1 (commit e07303b) signs off from one clean checkout through
  `make signoff` with the release bars at both levels (run release-1.1), with
  the floorplan check and the own checks on both layouts, and `make handoff`
  built and read back both revisions' views (`runs/release_1_1.rst`).
  Release 1.0 (commit c17e9a1) stays buildable as it is.
- The base hold margin is restored at its cause. The router's extraction
  read 9% more capacitance than the sign-off's extractor, which left SRAM
  inputs up to 10 ps short at sign-off. The flow now extracts with the
  sign-off's extractor and repeats the last repair on routed wires until it
  meets 17 ps. On the hold-missed base the flow and the sign-off agree at FF
  to +0.7 ps on average on register paths, 6.6 ps at worst, and the sign-off
  reads +16.7 ps in both modes (`runs/flow_vs_signoff.rst`,
  `runs/hold_missed.rst`).
- The functional hold buffers' rise is found and fixed. The clock-tree,
  global-route and extracted-wire repairs padded ends that already met their
  margin, and the chain order decided which ends got the padding
  (`runs/hold_by_order.rst`). Every hold repair now buffers only missed ends:
  2,307 hold buffers against 5,559 for the flow before the fix, and 537 on
  core_clk register paths against 2,023 in release 1.1 and 1,214 in release
  1.0 (`runs/hold_missed.rst`). The ECO stage's hold repair does the same.
- Spare cells: 862 in 54 clusters, placed, tied and untouchable, spare
  flops on root-gate leaves and on the chains (specification, Spare cells;
  `runs/spare_cells.rst`).
- The base of the committed flow signs off: SIGNOFF PASS with 28 checks in
  run hold-missed-signoff (working build at 6e7efff, `--record`), with the
  floorplan check and the own checks on its layout.
- The guarded revision rebuilt on that base signs off: SIGNOFF PASS with 29
  checks in run eco-hold-missed-signoff, 35 cells moved or resized of 200
  (8 and 27), both steps of `make eco-equiv` complete, floorplan check and
  own checks passed.
- The metal-only revision signs off: SIGNOFF PASS with 29 checks in run
  meco-3-signoff (`--record`), with setup +13.6 ps at SS and hold +16.7 ps
  at FF. No cell moved or changed master, and the 8 used spare flops take
  their registers' names. Its netlist is proved equal to the synthesized
  patched RTL register by register, and the floorplan check and the own
  checks pass, the idle-power workload run included (`runs/metal_eco.rst`).
  Its hand-off views were written and read back (`make handoff-views` on
  its layout).
- `runs/signoff.csv` holds the figures of those three runs, each written
  with `--record` in a run of its own.
- FFT restarts and the flag mask (review findings MECO-1 and MECO-2): a
  restart of at least the minimum pulse does not raise `fifo_overflow` in
  1,200 random resets at every clock phase, two-cycle pulses do, and the
  mask sent as the first word after a core reset hides every overflow. The
  interface now says when the mask must be sent (`runs/restart_flags.rst`).
  These benches are extra benches, outside the sign-off's twelve runs.

Open:

- Idle standard-cell power is 9.4 % of full load at each level, within the
  15 % limit but above release 1.1's 7.6 %. `make idle-tree` puts the rise on
  the `core_clk` tree above the root gates: 82 buffers toggle at idle
  against 37 (332 against 181 uW), on delay chains that balance the 115
  free registers against gated registers one level deeper, built as three
  chains where release 1.1 had one trunk. A shared delay trunk near the root
  would win back about 150 uW, but changes the base layout, so it waits for
  the next base (`runs/idle_tree.rst`).
- The metal-only revision's setup margin is thin: +5.9 ps at SS in the flow
  and +13.6 ps at sign-off, on the missed-PDSCH flag, whose next state
  already arrives 36 ps before the edge in the guarded layout
  (`runs/metal_eco.rst`).
- Review findings MECO-4 and MECO-7 stay open (`doc/design_review.rst`):
  the masking of `cfg_error`, which the change request asks for, and the
  clocks of spare flops for gather state. The doubled-fix trial (MECO-6)
  maps at the decoder and maps elsewhere only on the decoder's 16 spare
  flops; `u_cg_rob` has 13 spare flops, so a doubled fix of gather state
  does not map. The next base needs more spare flops per gate
  (`runs/spare_trial.rst`).
- The release draw of 30 mutants held none in the flag mask's logic, so how
  well the counted runs catch the mask's mutants is not measured (DR-17).
  Type 7 has no case in the base and guarded configuration runs (MECO-12).
- No lockup latch serves the links from root gate enable flops
  (`runs/scan_order.rst`), so the flow buffers those links.
- Mutant survivor 17 (`rtl/grid_writer.v`, `ev_symbol[3]` read as 0) stays a
  survivor of the sign-off's mutants check. `make proof-grid-writer` proves
  that it changes no output of the grid writer under two input rules, and
  `make proof-writer-rules` proves those rules on the classifier and the
  candidate generator in the top's glue. The two proofs are not joined into
  one at the top, and the sign-off does not read a module proof
  (`runs/equivalence.rst`).
- Survivor 11 is caught by the bound clock-gate check, which runs as an extra
  bench and so does not count at a release. The release bars pass on the
  design's own bench (93.3 % and 85 %).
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
  (lock, design, bench), the gather unit bench, the restart benches, the
  fault benches, synthesis, placement, the floorplan check, equivalence of the placed
  netlist and the early sign-off.
- `make bench`, `make bench-gather`: the top-level and gather unit benches.
- `make cases`: regenerates `tests/cases/` from the reference model.
- `make model`: the Murphi models of the occasion protocol and the gather
  pipeline (needs rumur).
- `make proof-grid-writer`: the induction proof that the grid writer's
  block-symbol mutant changes no output under the writer's input rules
  (SymbiYosys, about 4 minutes). `make proof-writer-rules` proves those
  rules on the units that drive them (under a minute).
- `make synth`, `make place`, `make picture`: the layout through placement.
- `make gds`: synthesis, floorplan, placement, clock tree, routing, finishing
  and the merged GDS (about 6 minutes at 8 threads).
- `make checks`: the project's own checks on the final layout.
- `make handoff`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of
  the three revisions, in `build/handoff/`, `build/eco/handoff/` and
  `build/meco/handoff/`.
- `make signoff`: rebuilds the three revisions from synthesis to GDS (the
  guarded one by the ECO stage, the metal-only one by its metal stage), runs
  each level's whole sign-off, the ECO proof and
  the own checks, and fails unless all pass. One level's sign-off took 54
  minutes at four jobs on a quiet machine (release 1.0) and 96 minutes with
  other runs beside it (release-1.1-try); the whole target with the release
  bars took 277 minutes in a clean clone for two levels. The three-level
  release run of release 1.2 took 3 hours 18 minutes at 14 jobs: 35, 32 and
  35 minutes in the three sign-offs, and the rest in builds and own checks. Start it early in a session. `SIGNOFF_JOBS` sets the sign-off's jobs (four by default). `SIGNOFF_LEVELS=redm` judges the base alone.
  `SIGNOFF_ARGS=--release` applies the release bars, and
  `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (the two do not combine).
- `make hold-buffers`: the breakdown of the base layout's hold buffers by
  path class, with a census of the scan links (`runs/hold_buffers.rst`).
  `scripts/si_hold.py` reads the sign-off's hold slack at every scan input.
- `make eco-src`, `make eco-bench`, `make eco-bench-gather`: the late change's
  patched sources and its benches.
- `make eco-gds`, `make eco-equiv`: the ECO stage on the base's routed
  database and the proof of its netlist.
- `make meco-src`, `make meco-bench`: the metal-only revision's patched
  sources and its bench. `make meco-gds`: its patch on spare cells of the
  guarded layout, the metal stage, the netlist check, GDS and pictures.
- `make flow-vs-signoff`: the flow's last timing against a sign-off's,
  endpoint by endpoint and by path class.
- `make restart-bench`: random resets at every clock phase while the FFT
  streams, and the flag mask sent first after each reset; `make
  restart-trace`: the locked bench's restart cases with flag and mask
  monitors bound in (`runs/restart_flags.rst`).
- `make fault-bench`: the block-start, shared-write, ring and FFT reset
  cases in the locked bench, in a case player at drifting clock phases and in
  a sweep of the FFT reset over two blocks (`runs/fault_tests.rst`), and the
  time of a MISSED report, a command's wait for a free context and the
  arbiter's pointer moves (run record "Mutant tests").
- `make meco-trial`: the trial mapping of a doubled flag mask onto the guarded
  layout's spares (`runs/spare_trial.rst`).
- `make idle-tree`: after `make checks`, the idle run's power by instance and
  the free `core_clk` buffers that toggle at idle (`runs/idle_tree.rst`).

Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: the ports, packets, reports and resets.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/model.rst`, `doc/model_check.rst`: the reference model and the
  protocol models.
