# REDM

REDM is the PDCCH/PDSCH resource-element demapper of a 5G NR handset modem.
It takes frequency-domain REs from the FFT (one 128-bit RE of four antennas
per 491.52 MHz cycle), forwards PDSCH REs to the equalizer and gathers PDCCH
candidates of up to four 100 MHz carriers into five aggregation-level lanes
for the demodulator. It is one flat block in ASAP7 at 983.04 MHz with 16 grid
banks and 5 reorder buffers (21 SRAM macros).

![Routed layout](runs/routed_release_1_1.png)

The picture is the routed base revision of release 1.1 (working build at
commit 858cd0d, the same layout as e07303b): grid banks in facing pairs along
the north and south edges with their bank ports in the channels between
them, and the reorder buffers at the east end beside the lane pins. The
guarded revision's layout (`runs/routed_eco_release_1_1.png`) looks the same,
since its ECO changes cells only in the arbiter's region. Release 1.0's
pictures are `runs/routed.png` and `runs/routed_eco.png`.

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

Release 1.2 is in progress and not yet released. It puts 862 spare cells
into the base, takes the flow's routed timing from the sign-off's extractor
and repeats the last hold repair on the routed wires, and adds a third
revision, `redm_meco`, which masks flags with a new configuration packet
(type 7) in metal alone on spare cells of the guarded layout
(`runs/spare_cells.rst`, `runs/metal_eco.rst`, `runs/flow_vs_signoff.rst`).
The working build of this session signed off the new base apart from the
record (wire length moved by 2%), proved the guarded revision in both steps
and built the metal-only revision; the release run in a clean clone has not
been made.

## Targets and results

Release 1.0 columns are from run release-1.0 (commit c17e9a1). Release 1.1
columns are from run release-1.1 (commit e07303b), whose figures equal those
of runs record-1.1-base and record-1.1-eco in the working build at 858cd0d.
The 1.2 work columns are from this session's working build, not from a
release: the base from run spares-base (flow of commit 8c6ec42), the guarded
revision from run spares-eco-signoff on that base, and the metal-only
revision from run meco-2 on that guarded layout (scripts of commit
34f044b, run meco-signoff-2). A later commit (b84c52a) ties the spare flops' scan inputs low
until the tree stage for the placement gate, so the next base build will
differ slightly. Hold buffers of the guarded and metal-only revisions were
not counted, and the metal-only revision's idle power was not measured.

| target | limit | 1.0 base | 1.0 guarded | 1.1 base | 1.1 guarded | 1.2 work base | 1.2 work guarded | 1.2 work metal-only |
|---|---|---|---|---|---|---|---|---|
| core_clk setup slack, SS, func | >= 0 | +60.5 ps | +47.9 ps | +43.5 ps | +43.5 ps | +47.4 ps | +35.7 ps | +29.8 ps |
| hold slack, FF, func and shift | >= 0 | +15.4 ps | +14.0 ps | +3.1 ps | +13.2 ps | +17.5 ps | +19.0 ps | +18.6 ps |
| setup slack, SS, shift (10 ns) | >= 0 | +3.490 ns | +3.490 ns | +3.436 ns | +3.436 ns | +3.549 ns | +3.549 ns | +3.549 ns |
| arbiter loop slack, SS (flow) | one cycle; the base keeps 100 ps for the change | +244 ps | +67.5 ps | +214.8 ps | +40.7 ps | +202.9 ps | +58.2 ps | +58.2 ps |
| port registers from the mean clock arrival, func | 5 % of the period (50.9 ps) | 9.4 ps at SS | 9.3 ps at SS | passes (clocks check) | passes (clocks check) | 19.2 ps at SS | 19.1 ps at SS | 19.2 ps at SS |
| hold buffers (`make hold-buffers`) | at most 5,000 in the base | 10,055 (615.6 um2) | 10,329 (631.5 um2) | 4,255 (269.9 um2) | 4,268 (270.6 um2) | 4,902 (309.1 um2) | not counted | not counted |
| synthesized cells | about 50,000 planned, corrected to the measured size | 63,208 | 65,752 | 63,208 | 65,752 | 63,208 | 65,752 | 63,963 |
| placed cells | | 80,089 | 80,732 | 74,254 | 74,636 | 75,159 | 75,777 | 75,777 (the guarded layout's) |
| cell area | | 13,428.0 um2 | 13,481.4 um2 | 13,087.1 um2 | 13,126.3 um2 | 13,272.2 um2 | 13,323.4 um2 | 13,323.4 um2 (the guarded layout's) |
| wire length | | 723,457 um | 728,730 um | 704,296 um | 709,749 um | 718,658 um | 722,377 um | 724,217 um |
| cells moved or resized by the ECO | <= 200 | | 179 (54 moved, 125 resized) | | 192 (58 moved, 134 resized) |  | 178 (29 moved, 149 resized) | 0 (no cell added, removed, moved or resized; 8 used spare flops renamed) |
| macros and clock tree | frozen in the ECO | | unchanged | | unchanged (frozen check) |  | unchanged (frozen check) | unchanged, with base layers, ports, pins and outline (frozen check) |
| SRAM macros | 21 | 21 | 21 | 21 | 21 | 21 | 21 | 21 |
| core | 1.6:1 | 279.936 x 174.960 um (1.600) | same | same | same | same | same | same |
| die | 1.6:1, at most 51,430 um2 | 286.848 x 179.280 um (1.600), 51,426 um2 | same | same | same | same | same | same |
| gather throughput, full-load occasion | >= 3.0 REs a cycle | 3.477 | 3.436 | 3.477 | 3.436 | 3.477 | 3.436 | 3.436 |
| SLVT share | <= 35 % of cells | 4.6 % | 4.8 % | 4.5 % | 4.8 % | 6.2 % | 6.4 % | 6.4 % |
| idle standard-cell power | <= 15 % of full load; must not rise | 0.670 of 8.765 mW (7.6 %) | 0.672 of 8.780 mW (7.7 %) | 0.668 of 8.756 mW (7.6 %) | 0.672 of 8.781 mW (7.7 %) | 0.703 of 8.860 mW (7.9 %) | 0.705 of 8.889 mW (7.9 %) | not measured (own check's workload run fails, Status) |
| static IR drop | <= 3 % per rail | 1.13 % | 1.13 % | passes (ir check) | passes (ir check) | 1.19 % | 1.20 % | 1.20 % |
| power at the workload | must not rise in release 1.1 | 60.387 mW | 60.445 mW | 60.373 mW | 60.431 mW | 60.530 mW | 60.591 mW | 60.591 mW |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean | clean |
| scan chains, shift simulation | every chain | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass | 16 chains pass |
| equivalence with the RTL | complete proof | 2,511 points | two steps, 2,511 and 46,597 points | sign-off equiv check passes | two steps, both complete (46,597 points in the second) | sign-off equiv check passes | two steps, both complete (46,597 points in the second); sign-off equiv passes | sign-off equiv passes; strict proof complete (meco-2) |

Timing and power that touch the SRAMs rest on their typical-only views and are
estimates. The moved-or-resized figure is the sign-off's goal, the sum of the
moved and resized counts, so a cell that is both counts twice. The release
1.1 base's worst hold, +3.1 ps, is an SRAM data input that the flow's repair
left short of its 15 ps margin (Status).

## Status

Closed:

- Release 1.1 (commit e07303b) signs off from one clean checkout through
  `make signoff` with the release bars at both levels (run release-1.1), with
  the floorplan check and the own checks on both layouts, and `make handoff`
  built and read back both revisions' views (`runs/release_1_1.rst`).
  Release 1.0 (commit c17e9a1) stays buildable as it is.
- The base hold margin is restored at its cause. The router's extraction
  read 9% more capacitance than the sign-off's extractor, which left SRAM
  inputs up to 10 ps short at sign-off. The flow now extracts with the
  sign-off's extractor, and the flow and the sign-off agree to 0.3 ps on
  average at FF (run spares-base: +17.5 ps in both, worst endpoint 4.9 ps
  apart). The last repair repeats on routed wires until it meets 17 ps
  (`runs/flow_vs_signoff.rst`).
- Spare cells: 862 in 54 clusters, placed, tied and untouchable, spare
  flops on root-gate leaves and on the chains (specification, Spare cells).
  The base with them passed 28 sign-off checks in run spares-base
  (structure, equivalence, RTL, gate simulation, mutants and DRC among
  them), the floorplan check, the scan shift check on 16 chains, the SLVT
  share (6.2 %) and idle power (7.9 %), with 4,902 hold buffers of 5,000.
- The guarded revision rebuilt on that base moves or resizes 178 base cells
  of 200 (29 and 149), and both steps of `make eco-equiv` are complete.
- The metal-only revision (run meco-2) connects 8 spare flops and 77 spare
  gates in metal alone: every cell keeps its master and place, 126 nets are
  routed again without a violation, its netlist is proved equal to the
  synthesized patched RTL register by register, and the changed paths read
  +29.2 ps of setup at SS and +18.6 ps of hold at FF in the flow. Its bench keeps twelve
  runs and catches the 13 hand-made mutants of the mask logic that were
  tried.
- The functional hold buffers' rise is explained (`runs/hold_by_order.rst`):
  the clock-tree and global-route hold repairs pad endpoints that already
  meet their margin.

Open:

- The committed flow (b84c52a, which ties the spare flops' scan inputs low
  until the tree stage so that the placement gate passes) gave 5,559 hold
  buffers in a flow run (spares-flow-2), over the base's limit of 5,000; the
  signed-off base of run spares-base (4,902) was built before that change.
  The cause of the rise is not traced; the padding fix of
  `runs/hold_by_order.rst` is the likely remedy.
- The base's sign-off fails only its record: the figures moved with the
  spare cells (wire length 718,658 against 704,300 um), and
  `runs/signoff.csv` must be renewed with `--record` at the release.
- The guarded revision on the new base gave SIGNOFF PASS (run
  spares-eco-signoff, 29 checks). The metal-only revision is not signed off
  in one run. Run meco-signoff-2 (layout of run meco-2) passed 28 checks,
  equivalence, RTL comparison, gate simulation, frozen, slack, DRC, LVS and
  mutants among them, and failed only the configuration's own goal of no
  changed cell, since the 8 spare flops renamed after their registers count
  once removed and once added. The goal now bounds moves and resizes at 0
  and additions and removals at those 16. A re-run of the frozen check and
  the goals (`--only frozen,goals`) passed both new goals, and the other two
  goals it could not judge without their figures. A whole sign-off run is
  still to be made. Run meco-1 failed its equivalence check on a false reset
  anchor and unpaired spare flops, both fixed in meco-2
  (`runs/metal_eco.rst`).
- The project's idle-power workload run reads the flags as unknown in the
  first cycle of the core reset on the metal-only netlist (meco-1 and
  meco-2 alike) in four-valued simulation, and fails with two assertion
  errors. The rest of the run passes, as do the scan shift check (16
  chains), the reset check and the SLVT share (6.4 %). The mask register is
  cleared only on the first edge of the gated configuration clock, a cycle
  after the flags, and the mapped logic likely lets its unknown through
  where the RTL does not. Not traced or fixed.
- The committed flow (b84c52a, which ties the spare flops' scan inputs low
  until the tree stage so that the placement gate passes) gave 5,559 hold
  buffers in a flow run (spares-flow-2), over the base's limit of 5,000; the
  signed-off base of run spares-base (4,902) was built before that change.
  The cause of the rise is not traced; the padding fix of
  `runs/hold_by_order.rst` is the likely remedy.
- The base's sign-off fails only its record: the figures moved with the
  spare cells (wire length 718,658 against 704,300 um), and
  `runs/signoff.csv` must be renewed with `--record` at the release.
- The guarded revision on the new base gave SIGNOFF PASS (run
  spares-eco-signoff, 29 checks). The metal-only revision is not signed off:
  in run meco-signoff its equivalence check failed, since it pairs registers
  by name and the used spare flops keep their spare names, so the 8 mask
  registers and the 8 flags that read them were left unproved. A trial with
  the spare flops renamed after their registers in a copy of the DEF paired
  them but still reported those 16 next states as different, while our own
  simulation of both netlists, with the packet decodes made likely, finds
  none; the cause is not found. Frozen, timing, LVS, DRC, routing, power,
  drop and mutants passed; RTL comparison and gate simulation had not
  reported when this was written.
- In the project's own idle-power check, the workload run of the
  metal-only netlist fails: four-valued simulation from unknown values reads
  the flags as unknown in the first cycle of the core reset (two assertion
  errors, all else passes). The likely cause, not traced: the mask register
  powers up unknown and is cleared on the first edge of the gated
  configuration clock, a cycle after the flags, and the mapped mask logic
  lets that unknown through. The guarded netlist passes the same run. Not
  fixed.
- Release 1.2 has not been run in a clean clone, and `make handoff` does not
  yet build the metal-only revision's views.
- The fix for the hold repair's padding (buffer only endpoints that miss the
  margin at the tree and global-route stages) was measured in a study run on
  the release 1.1 flow (core_clk buffers 2,023 to 1,417) but is not in the
  flow, so the base keeps 2,062 core_clk hold buffers.
- Review findings MECO-1, MECO-2, MECO-4, MECO-6 and MECO-7 stay open
  (`doc/design_review.rst`): the mask's use against FFT restarts, the masking
  of `cfg_error`, the mapping of a doubled fix and the clocks of spare flops
  for gather state.
- No lockup latch serves the links from root gate enable flops
  (`runs/scan_order.rst`), so the flow buffers those links.
- Mutant survivor 17 (`rtl/grid_writer.v`, `ev_symbol[3]` read as 0) stays a
  survivor of the sign-off's mutants check. `make proof-grid-writer` proves
  that it changes no output of the grid writer under two input rules, which
  the bound checks assert in every bench run, but nothing proves those rules
  for the classifier and the candidate generator, and the sign-off does not
  read a module proof (`runs/equivalence.rst`).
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
- `make signoff`: rebuilds the three revisions from synthesis to GDS (the
  guarded one by the ECO stage, the metal-only one by its metal stage), runs
  each level's whole sign-off, the ECO proof and
  the own checks, and fails unless all pass. One level's sign-off took 54
  minutes at four jobs on a quiet machine (release 1.0) and 96 minutes with
  other runs beside it (release-1.1-try); the whole target with the release
  bars took 277 minutes in a clean clone. Start a release run early in a
  session. `SIGNOFF_JOBS` sets the sign-off's jobs (four by default). `SIGNOFF_LEVELS=redm` judges the base alone.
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

Build output goes to `build/`.

## Documents

- `doc/spec.rst`: the specification.
- `doc/interface.rst`: the ports, packets, reports and resets.
- `doc/integration.rst`: integration notes.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/model.rst`, `doc/model_check.rst`: the reference model and the
  protocol models.
