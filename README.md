# REDM

REDM is the PDCCH/PDSCH resource-element demapper of a 5G NR handset modem.
It takes frequency-domain REs from the FFT (one 128-bit RE of four antennas
per 491.52 MHz cycle), forwards PDSCH REs to the equalizer and gathers PDCCH
candidates of up to four 100 MHz carriers into five aggregation-level lanes
for the demodulator. It is one flat block in ASAP7 at 983.04 MHz with 16 grid
banks and 5 reorder buffers (21 SRAM macros).

![Routed layout](runs/routed_block_start.png)

The picture is the routed base revision of the current layout (run
block-start, RTL of commit 15caa83): grid banks in facing pairs
along the north and south edges with their bank ports in the channels
between them, the 16-entry input FIFO at the west edge beside the FFT pins,
and the reorder buffers at the east end beside the lane pins. Release 1.2's
base is `runs/routed_hold_missed.png`, the metal-only revision's rerouted nets
of release 1.2 are in `runs/metal_eco_changes.png` and the spare cells in
`runs/spare_cells.png`.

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

After release 1.2, five faults at the ports were found in its RTL (REs lost to
the input FIFO while a block start waits, writes lost for an occasion that
shares REs, a stale bundle lookahead, ring room of a drop not counted for an
arming, and REs lost before an FFT reset). Commits 5efe081 and abb6c2c mend
them: a 16-entry FIFO, the FFT reset carried as a cut entry behind the REs
already written, three grid writer repairs, a PDSCH pace after a block-start
hold, and stage-3 REs offered once (`runs/port_faults.rst`,
`runs/fault_tests.rst`). The three revisions were laid out again from that
RTL. The die of the RTL freeze is kept around the larger core, whose margins
narrow to 1.08 um (7edac19), and the metal-only patch shares the clear's
decode and holds the mask at each flag's event inputs (fd9508c, 8f63518). In
the working build, `make signoff-redm`, `make signoff-redm_eco` and `make
signoff-redm_meco` with `SIGNOFF_ARGS=--record` gave SIGNOFF PASS at each
level with the floorplan check and the own checks (runs
port-faults-signoff, port-faults-eco-signoff and port-faults-meco-signoff),
and `make handoff` wrote and read back the three revisions' views. That
layout had no release run from a clean clone.

At b98e462 the FIFO still overflowed at one RE per `fft_clk` cycle on one-RB
blocks whose data REs two occasions share, chained pair after pair, because
the classifier held each block's first RE while the grid writer applied the
block start (`runs/block_start.rst`). Commit 15caa83 lets a block's REs
follow its block start into the writer's queue, which arms only the contexts
that the event names and counts writes in flight, so every block of 12 REs or
more leaves the core side ahead of its input (specification, Sizes and
margins). The three revisions were laid out again from it with the same die,
and the metal-only patch's scripts were changed for the new guarded netlist
(a296b32, e2a1dee). In the working build, `make signoff-redm`, `make
signoff-redm_eco` and `make signoff-redm_meco` with `SIGNOFF_ARGS=--record`
gave SIGNOFF PASS at each level with the floorplan check and the own checks
(runs block-start-signoff, block-start-eco-signoff and
block-start-meco-signoff), and `make handoff` wrote and read back the three
revisions' views.

Release 1.3 is commit a742486, that layout with the documents of the
block-start change. `make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14` in
a clean clone of it next to the locked files, with an empty `HOME` (run
release-1.3), gave SIGNOFF PASS at `redm` (29 checks), `redm_eco` (30) and
`redm_meco` (30) with the release bars, with the floorplan check and the own
checks on each layout, in 2 hours 33 minutes, and `make handoff` built and
read back the three revisions' views in the same clone
(`runs/release_1_3.rst`). Its three final DEFs equal those of the working
build of runs block-start-signoff, block-start-eco-signoff and
block-start-meco-signoff, and each level's record check compared the level
with them. Later commits add one test case and records alone, and leave the
RTL, constraints and flow as they are.

## Targets and results

The current columns are from run release-1.3 (commit a742486,
`runs/release_1_3.rst`), whose figures equal those of runs
block-start-signoff (layout of commit 15caa83, signed off at 568c757),
block-start-eco-signoff (5717cbf) and block-start-meco-signoff (7738865),
each a sign-off with `--record` of the working build
(`runs/block_start.rst`). The 1.2 columns are from run
release-1.2 (commit 37fc391), whose figures equal those of the working build
at 6e7efff. Flow figures (arbiter loop) come from each working build. Release
1.0 and 1.1 figures and those of the layout before this one (runs
port-faults-signoff, port-faults-eco-signoff and port-faults-meco-signoff)
are in their records and in `runs/runs.csv`.

| target | limit | 1.2 base | 1.2 guarded | 1.2 metal-only | base | guarded | metal-only |
|---|---|---|---|---|---|---|---|
| core_clk setup slack, SS, func | >= 0 | +40.8 ps | +38.1 ps | +13.6 ps | +67.6 ps | +37.2 ps | +37.2 ps |
| hold slack, FF, func and shift | >= 0 | +16.7 ps | +16.7 ps | +16.7 ps | +16.8 ps | +16.8 ps | +17.0 ps |
| setup slack, SS, shift (10 ns) | >= 0 | +3.446 ns | +3.446 ns | +3.446 ns | +3.597 ns | +3.509 ns | +3.508 ns |
| arbiter loop slack, SS (flow) | one cycle; the base keeps 100 ps for the change | +266.7 ps | +77.7 ps | +77.7 ps | +305.8 ps | +90.0 ps | +90.0 ps |
| port registers from the mean clock arrival, func | 5 % of the period (50.9 ps) | 9.7 ps at SS | 9.7 ps at SS | 9.7 ps at SS | 11.4 ps at SS | 11.4 ps at SS | 11.5 ps at SS |
| hold buffers (`make hold-buffers`) | at most 5,000 in the base | 2,307 (160.5 um2) | 2,318 (161.1 um2) | not counted | 1,872 (133.1 um2) | 1,878 (133.5 um2) | not counted |
| synthesized cells | about 50,000 planned, corrected to the measured size | 63,208 | 65,752 | 63,963 | 67,797 | 65,633 | 65,736 |
| placed cells | | 73,148 | 73,528 | 73,528 (the guarded layout's) | 77,849 | 78,254 | 78,254 (the guarded layout's) |
| cell area | | 13,083.3 um2 | 13,120.1 um2 | 13,120.1 um2 | 13,793.4 um2 | 13,834 um2 | 13,834 um2 (the guarded layout's) |
| wire length | | 704,030 um | 707,608 um | 709,826 um | 722,971 um | 728,230 um | 729,880 um |
| cells moved or resized by the ECO | <= 200 | | 35 (8 moved, 27 resized) | 0 | | 65 (20 moved, 45 resized) | 0 (8 used spare flops renamed, counted as 8 added and 8 removed) |
| macros and clock tree | frozen in the ECO | | unchanged (frozen check) | unchanged, with base layers, ports, pins and outline (frozen check) | | unchanged (frozen check) | unchanged, with base layers, ports, pins and outline (frozen check) |
| SRAM macros | 21 | 21 | 21 | 21 | 21 | 21 | 21 |
| core | 1.6:1, 52 % at RTL freeze | 279.936 x 174.960 um | same | same | 283.392 x 177.120 um (53.2 %) | same | same |
| die | 1.6:1, at most 51,430 um2 | 286.848 x 179.280 um, 51,426 um2 | same | same | 286.848 x 179.280 um, 51,426 um2 | same | same |
| gather throughput, full-load occasion | >= 3.0 REs a cycle | 3.477 | 3.436 | 3.436 | 3.477 | 3.436 | 3.436 |
| SLVT share | <= 35 % of cells | 5.6 % | 5.7 % | 5.7 % | 7.5 % | 7.6 % | 7.6 % |
| idle standard-cell power | <= 15 % of full load | 0.818 of 8.701 mW (9.4 %) | 0.819 of 8.715 mW (9.4 %) | 0.819 of 8.715 mW (9.4 %) | 0.812 of 9.210 mW (8.8 %) | 0.814 of 9.225 mW (8.8 %) | 0.814 of 9.225 mW (8.8 %) |
| static IR drop | <= 3 % per rail | 1.13 % | 1.13 % | 1.13 % | 1.05 % | 1.05 % | 1.05 % |
| power at the workload | | 60.326 mW | 60.379 mW | 60.380 mW | 60.905 mW | 60.961 mW | 60.961 mW |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean |
| scan chains, shift simulation | every chain | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass |
| equivalence with the RTL | complete proof | sign-off equiv check passes | two steps, both complete (46,597 points in the second) | sign-off equiv passes | sign-off equiv check passes | two steps, both complete (2,535 and 48,972 points) | sign-off equiv passes; strict paired proof complete |

Timing and power that touch the SRAMs rest on their typical-only views and are
estimates. The moved-or-resized figure is the sign-off's goal, the sum of the
moved and resized counts, so a cell that is both counts twice. The current
layout's cell area and power are higher than release 1.2's mainly because of
the 16-entry FIFO (about 1,150 more flops).

## Status

Closed:

- The FIFO overflow on one-RB blocks that pairs of occasions share in turn is
  mended in the RTL (15caa83). Its tests in `make fault-bench` fail on the
  RTL of b98e462 and pass on the current one (pair_chain, pair_chain_long and
  their phase runs, which also hold the FIFO fill and the PDSCH latency to the
  bounds of the specification's Sizes and margins; `runs/fault_tests.rst`,
  `runs/block_start.rst`). The locked bench passes its eleven runs, and the
  grid writer proofs, the block-start rule's proof and the restart benches
  pass.
- The changed plan was reviewed from the requirements alone (design review,
  BS-1 to BS-7). Every finding was in the documents.
- The three revisions are laid out again from the new RTL and sign off in the
  working build: SIGNOFF PASS at `redm` (28 checks, run block-start-signoff),
  `redm_eco` (29 checks, block-start-eco-signoff) and `redm_meco` (29 checks,
  block-start-meco-signoff), each written with `--record` into
  `runs/signoff.csv`, with the floorplan check and the own checks on each
  layout. The guarded revision's netlist is proved equal to its RTL in two
  complete steps (2,535 and 48,972 points), and the metal-only netlist to its
  synthesized RTL by a strict paired proof. The die stays the outline of the
  RTL freeze.
- `make handoff` wrote and read back the three revisions' views, and `make
  view-compare` lists where their timing models differ (integration notes,
  Revisions).
- Mutant survivors 96 and 98 of the sign-off's draw on the new RTL have tests
  of their own in `make fault-bench`, and survivors 14, 97 and 103 are killed
  by tests there (`runs/mutant_tests.rst`).
- The five faults at the ports found in release 1.2's RTL stay mended
  (5efe081, abb6c2c), with their tests (`runs/port_faults.rst`).
- Release 1.3 (commit a742486) signs off from one clean checkout next to the
  locked files through `make signoff SIGNOFF_ARGS=--release` at all three
  levels (run release-1.3, `runs/release_1_3.rst`), with final DEFs equal to
  the working build's.
- Release 1.2 (commit 37fc391) signed off from one clean checkout next to the
  locked files through `make signoff SIGNOFF_ARGS=--release` at all three
  levels (run release-1.2, `runs/release_1_2.rst`). It holds the five faults
  above and the FIFO overflow. Releases 1.1 (e07303b) and 1.0 (c17e9a1) stay
  buildable as they are.
- Spare cells, the hold margin at its cause, the hold buffers' rise and the
  FFT restarts and flag mask stand as recorded for release 1.2
  (`runs/spare_cells.rst`, `runs/flow_vs_signoff.rst`, `runs/hold_missed.rst`,
  `runs/restart_flags.rst`).

Open:

- The FIFO and PDSCH latency bounds are derived and checked in the phase runs
  of the fault cases. The reference model cannot make a chain of more than two
  pairs of occasions without a pause, since it frees a context only with its
  pair's report.
- A case that ends with a block of fewer than 12 REs after a block start with
  armings can keep a clock gate open past the 16 cycles of rest (PF-10,
  BS-5). The locked cases do not reach it.
- Idle standard-cell power is 8.8 % of full load in the base, within the 15 %
  limit but above release 1.1's 7.6 %. The free `core_clk` tree's delay
  chains are the cause (`runs/idle_tree.rst`), and a shared delay trunk near
  the root was not tried.
- The flag mask's own paths in the metal-only revision read +35.2 ps of setup
  at SS in the flow (its sign-off's worst, +37.2 ps, is the guarded
  revision's gather path). Its scripts took four changes for this
  layout's guarded netlist, and one trial (meco-bs-4) was not equivalent in a
  state that the patch's search by random patterns missed. The strict paired
  proof caught it, before the sign-off.
- Review findings MECO-4 and MECO-7 stay open (`doc/design_review.rst`): the
  masking of `cfg_error`, which the change request asks for, and the clocks
  of spare flops for gather state. A doubled fix of gather state does not map
  on the spare flops of one gate (`runs/spare_trial.rst`, release 1.2's
  layout, not repeated on this one).
- The release draw of 30 mutants held none in the flag mask's logic (DR-17).
  The one-word type-7 packet is tested in the base and guarded revisions by
  the case `type7` of `make fault-bench` (MECO-12, `runs/fault_tests.rst`),
  which the sign-off's bench runs do not include.
- No lockup latch serves the links from root gate enable flops
  (`runs/scan_order.rst`), so the flow buffers those links.
- Mutant survivor 17 (`rtl/grid_writer.v`, `ev_symbol[3]` read as 0) stays a
  survivor of the sign-off's mutants check. `make proof-grid-writer` proves
  that it changes no output of the grid writer under two input rules, and
  `make proof-writer-rules` proves those rules on the classifier and the
  candidate generator in the top's glue. The two proofs are not joined into
  one at the top. The tests of survivors 14, 96, 97, 98 and 103 are extra
  benches, which do not count at a release. At release 1.3 the design's own
  bench also left survivor 12 (the gather hold count, seen only by the bound
  check of clock gates at rest) at every level and survivor 2 (a reset value
  that no read reaches, not proved) at the guarded level, which met the
  release bar of 26 of 30 with no mutant to spare (`runs/release_1_3.rst`).
- The synthesized size is about 68,000 cells, not the planned 52,000; every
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
  and the merged GDS (about 19 minutes at the default four threads).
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
  35 minutes in the three sign-offs, and the rest in builds and own checks.
  In the working build of 9e0cc40 the base's sign-off took 40 minutes at
  eight jobs with other runs beside it. Start it early in a session.
  `SIGNOFF_JOBS` sets the sign-off's jobs (four by default).
  `SIGNOFF_LEVELS=redm` judges the base alone.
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
- `make view-compare`: after `make handoff`, the revisions' timing models
  against each other.
- `make restart-bench`: random resets at every clock phase while the FFT
  streams, and the flag mask sent first after each reset; `make
  restart-trace`: the locked bench's restart cases with flag and mask
  monitors bound in (`runs/restart_flags.rst`).
- `make fault-bench`: the block-start, shared-write, ring and FFT reset
  cases in the locked bench, in a case player at drifting clock phases and in
  a sweep of the FFT reset over two blocks, the one-word type-7 packet in the
  locked and guarded benches (`runs/fault_tests.rst`), and the
  time of a MISSED report, a command's wait for a free context, the
  arbiter's pointer moves and the tags of an RE that the classifier holds
  while the next block starts (`runs/mutant_tests.rst`).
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
