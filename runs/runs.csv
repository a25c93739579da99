run,commit,stage,core_wns_ps,core_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
synth-nb-trial,945c362,synthesis,,,,,,,86911,"NB 12: 85895 cells, NB 16: 86911, NB 18: 88135; about 250 cells a bank"
place-trial,f861e96,placement,-426.6,-2881.0,,,,14349.6,102029,"ideal clocks, SS; register to register +12.8 ps; all misses are scan_in into chain heads; arbiter loop +127.7 ps"
synth-gating,115c143,synthesis,-98.8,-28719,,,,23147.0,63951,"RTL f861e96; ideal clocks; 971 inferred clock gates on sets of 16 bits or more, area goal at high effort; was 86783 cells, 24968.0 um2"
place-gating,ad9e056,placement,-10.1,-10.1,,,,12266.5,77856,"ideal clocks, SS; one endpoint in u_grid_writer lookahead; fft_clk +974.1 ps; arbiter loop +129.3 ps; core 279.9 x 175.0 um at 51.8%"
cts-sinks,a70cfb6,cts,31.8,0,5.2,,,,,"trial; SS setup and FF hold after repair; enable flops as tree sinks got 286 ps of latency against 76 ps at their gates; arbiter loop +289.7 ps"
cts-enable-branch,a70cfb6,cts,34.5,0,5.8,,,,,"trial on the same netlist; enable flops clocked from their gate's clock net; arbiter loop +240.3 ps; adopted"
cts-1,ba3d4d7,cts,30.8,0,6.0,,,,,"tree latency 257-275 ps, skew 17.3 ps at SS; scan_in setup waived in func mode"
route-1,ba3d4d7,route,30.7,0,6.3,0,361,,,"354 markers at the pins of lane 0's reorder buffer, edge off the M5 tracks and 1.3 um from a core strap"
route-rob-edges,d124dae,route,39.0,0,7.7,0,0,13167.8,76042,"reorder buffer edges on M5 tracks and 2.16 um clear of the core straps; 7 gcell edges over adjusted capacity, none over real"
signoff-1,657511a,finish,48.1,0,7.7,0,0,13167.8,76042,"signoff slack and electrical pass; clocks fail: slew/func/TT 138.69 ps, 170 of 20578 pins over, all on leaves with SRAM clock pins"
cts-2,682b8b9,cts,30.9,0,5.3,,,13110.8,74229,"each SRAM on its own BUFx12f beside a leaf; root gates fixed under the pin; tree latency 313-328 ps, skew 15.5 ps at SS"
route-2,682b8b9,route,32.7,0,5.4,0,0,13267.5,76913,"0 markers, 0 antenna; 6 gcell edges over adjusted capacity, none over real; arbiter loop +238.3 ps"
signoff-2,682b8b9,finish,48.2,0,4.6,0,0,13267.5,76913,"signoff slack and clocks pass (clock slew 27.3 ps at TT); electrical fails: hold8733/Y 322.5 ps slew at SS against 320"
route-3,2cffa9d,route,26.7,0,6.8,0,0,13184.9,75494,"RTL 60ed3b8; slews repaired again after hold repair with 10% margin; arbiter loop +217.6 ps"
signoff-3,2cffa9d,finish,39.4,0,6.5,0,0,13184.9,75494,"signoff slack, electrical and clocks pass; port registers within 15.5 ps of the mean at SS"
route-4,7320c8a,route,26.0,0,4.6,0,0,13190.7,75592,"estimates by layer values alone, SPEF read into each corner; arbiter loop +202.8 ps"
signoff-4,7320c8a,finish,38.5,0,5.4,0,0,13190.7,75592,"signoff slack, electrical and clocks pass; clock slew 27.1 ps at TT; port registers within 17.3 ps of the mean at SS; latency 292 ps"
signoff-pass2,12eefc5,signoff,55.1,0,5.4,0,0,13202.4,75642,"whole sign-off PASS, 28 checks; built by make gds in a clean clone; IR drop 1.13 %; power 60.1 mW (50.5 mW macros)"
route-die16,afba9a9,finish,37.0,0,10.5,0,0,,79243,"1.6:1 die, hold margin 15 ps before routing; flow's shift hold read -23.4 ps with no wires in the shift scenes; final DEF identical at 4 and 8 threads"
signoff-die16-quick,afba9a9,signoff,52.0,0,9.0,0,,,,"slack, clocks, electrical only; electrical fails: 34 pins over the slew limit on a rebuffered scan_en branch (695 ps at SS), unseen by the flow under case analysis"
repair-15-15,e87dd93,finish,52.9,0,16.6,0,0,,84055,"trial on uncommitted scripts: post-route repair on extracted wires, hold margin 15 ps before and after routing; func hold shown"
repair-5-15,e87dd93,finish,52.9,0,16.0,0,0,,83043,"trial on uncommitted scripts: hold margin 5 ps before routing and 15 ps after; same timing with 1,012 fewer cells; adopted"
closure-signoff,2f59c75,signoff,60.5,0,15.4,0,0,13428.0,80089,"make signoff from a clean clone: SIGNOFF PASS, 28 checks, own checks pass; die 286.848 x 179.280 um; IR drop 1.13 %; power 60.4 mW (50.5 mW macros)"
eco-dev,88235d1,eco,47.8,0,12.1,0,0,,,"development base route-die16; 1,063 cells added, 240 moved or resized (over the 200 limit), which led to locking and threshold give-back"
eco-1,88235d1,eco,36.7,0,16.3,0,0,13477,,"base closure-signoff; after routing -158.1 ps (TNS -13,179 ps), after repair +36.7 ps; 594 added, 6 removed, 111 moved or resized; arbiter loop +59.3 ps"
release-base,1f37918,signoff,60.5,0,15.4,0,0,13428.0,80089,"signoff run --release on the closure-signoff layout in the clean clone: SIGNOFF PASS, 29 checks, record within 2 %"
signoff-eco-1,d174d86,signoff,50.3,0,15.4,0,0,13477,,"whole sign-off of the guarded revision: SIGNOFF FAIL, 26 passed; equiv (642 registers differ from the guarded netlist), rtl (640) and gatesim (guard run) fail; frozen, goals (111 moved or resized), slack, electrical, drc, lvs, ir pass"
eco-2,3573890,eco,35.2,0,15.2,0,0,,,"base closure-signoff; patch from 262,144 patterns with only scan_en held; after routing -181.5 ps (TNS -21,495 ps, 514 paths), after three repair rounds +35.2 ps; 647 added, 6 removed, 131 moved or resized; arbiter loop +49.3 ps; stage netlist checks 0 differences; eco-equiv complete in two steps (2,511 and 46,597 points)"
eco-2-checks,3573890,signoff,,,,,,,,"signoff --only equiv,rtl,gatesim,frozen,bench on the eco-2 layout: all five pass (guard run passes in gate-level simulation)"
eco-3,c0c4599,eco,35.0,0,14.2,0,0,,,"as eco-2 with balanced chains (ten chains at 1,368) and clock leaves from the nearest gate flop; after routing -206.7 ps (TNS -32,862 ps, 529 paths), three repair rounds; 649 added, 6 removed, 140 moved or resized; arbiter loop +67.5 ps; floorplan check passes; eco-equiv complete (2,511 and 46,597 points)"
record-eco-3,c0c4599,signoff,47.9,0,14.0,0,0,13481.4,80732,"signoff --only (figure checks) --record on the eco-3 layout in a clean clone: 10 passed; renewed the redm_eco rows of runs/signoff.csv; 179 moved or resized by the sign-off's count"
head-bench-checks,4f03f41,signoff,,,,,,,,"signoff --only lock,design,bench,coverage,mutants,gatesim on both levels after merging the bound checks: all pass; mutants 93.3 % all and 85 % control by the design's own bench; survivor 11 caught by the bound checks, survivor 17 remains"
release-1.0,c17e9a1,signoff,47.9,0,14.0,0,0,13481.4,80732,"make signoff SIGNOFF_ARGS=--release in a clean clone: SIGNOFF PASS redm (29 checks, 54 min) and redm_eco (30 checks, 52 min); floorplan check and own checks pass on both layouts (scan shift 16 chains, reset-x, SLVT 4.6 / 4.8 %, idle 7.6 / 7.7 %); base figures equal closure-signoff"
tree-order-1,uncommitted,layout,,,,,,,,"chains stitched on the clock tree by a walk down it, DLLx1 lockup latches on the launch leaf (10); 19,027 of 20,562 links within one leaf; 4,345 hold buffers by make hold-buffers (10,055 in release 1.0); own idle power 0.676 mW (0.670 in release 1.0); ECO stage stopped: no core_clk chain with room for the count flops"
tree-order-3,d5b79f5,signoff,48.2,0,12.5,0,0,13099.8,74435,"walk with the gather tree cut over all chains, enable flops at chain ends, one latch; 4,390 hold buffers; signoff --only placement,routing,slack,power in the working build; guarded revision 37 moved and 163 resized; own checks pass"
release-1.1-try,d5b79f5,signoff,48.2,0,12.5,0,0,13099.8,74435,"make signoff SIGNOFF_ARGS=--release in a clean clone: base level 27 checks passed, failed clocks (port skew: six enable flops at chain ends drive scan outputs, 247.7 ps at SS against 50.9) and record (cell area and wire length moved); stopped in the guarded level"
tree-order-4,d3a1363,layout,,,,,,,,"enable flops inside chains behind DHLx1 latches on the capture leaf (6 latches); 4,431 hold buffers at the stages; the latches borrow at SS and read zero setup slack; guarded revision 38 moved and 193 resized (231, over the goal of 200)"
eco-5-0,db48d87,eco,35.1,0,14.8,0,0,,,"guarded revision on tree-order-5; after routing -262.8 ps; repair to the 50 ps aim and threshold give-back after routing; 64 moved and 222 resized (286 by the goal, over 200); arbiter loop +37.3 ps; both proofs complete"
eco-5-a,uncommitted,eco,35.2,0,17.5,0,0,,,"as eco-5-0 with the patch's own cells repaired first, base cells untouchable; 60 moved and 175 resized (235)"
eco-5-b,uncommitted,eco,,,,,,,,"patch taken from the inputs of 23 base inverters with inverters of its own, patch cells first, give-back in each round: after routing -322.8 ps, worse than -262.8; stopped in round 2 when a cell given back a wider master overlapped its neighbour"
eco-5-c,9e60b6a,eco,35.0,0,16.9,0,0,,,"patch cells first and give-back of base masters in each round before legalization, no wider master; 56 moved and 152 resized (208)"
eco-5-e,uncommitted,eco,35.0,0,16.9,0,0,,,"as eco-5-c, base cells with their own masters put back in their base places where four sites either side are clear: none qualified; 208"
eco-5-f,uncommitted,eco,,,,,,,,"put back with no clearance and the cells put back locked: legalization stopped on overlaps in round 2 (DPL-0033); the same with -skip_cell_moves: the repair had moved no cell"
eco-5-g,uncommitted,eco,36.0,0,14.0,0,0,,,"put back with no clearance, cells put back left to the legalizer: 58 moved and 135 resized (193), but 4 slew violations: rebuffer710 given back INVxp33 drove 352 ps against 320"
eco-5-h,uncommitted,eco,35.0,0,16.9,0,0,,,"put back where two sites either side are clear: none qualified; 208"
eco-5-i,uncommitted,eco,,,,,,,,"threshold swaps alone before sizing of base cells: 48 moved and 167 resized (215)"
eco-5-j,uncommitted,eco,35.1,0,14.0,0,0,,,"as eco-5-g with no master given back that breaks a slew or capacitance limit, and repair_design after putting back: 58 moved and 134 resized (192), 0 slew and capacitance violations; the flow at the next commit"
record-1.1-base,858cd0d,signoff,43.5,0,3.1,0,0,13087.1,74254,"whole sign-off of the base level with --record in the working build: SIGNOFF PASS (28 checks); 4,255 hold buffers; worst hold an SRAM data input (u_grid_writer.issue_data_q[56] to g_bank[8] wd_in[56]) at FF; power 60.373 mW, own idle power 0.668 mW; floorplan check and own checks pass"
record-1.1-eco,858cd0d,signoff,43.5,0,13.2,0,0,13126.3,,"figure checks of the guarded level with --record in the working build: 17 passed (frozen, goals, slack, clocks, electrical among them), SIGNOFF PARTIAL; 58 moved and 134 resized (192); 4,268 hold buffers; power 60.431 mW; floorplan check passes"
release-1.1,e07303b,signoff,43.5,0,3.1,0,0,13087.1,74254,"make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8 in a clean clone: SIGNOFF PASS redm (29 checks) and redm_eco (30 checks, setup +43.5 ps, hold +13.2 ps, 192 moved or resized), record passes at both; floorplan check and own checks pass on both layouts (idle 7.6 / 7.7 %); both final DEFs equal the working build's; 196 minutes"
hold-order-location,71b2908,finish,52.9,0,16.6,0,0,,,"clock tree stage and on from build/pnr10/3_place.odb with the chains of global placement kept (release 1.0's order): final.def equals release 1.0's; 10,055 hold buffers, core_clk 1,214 (runs/hold_by_order.rst)"
hold-order-tree,71b2908,finish,36.5,0,10.8,0,0,,,"the same start with the chains stitched on the tree: final.def equals release 1.1's; 4,255 hold buffers, core_clk 2,023 (runs/hold_by_order.rst)"
hold-order-fix,71b2908,finish,83.2,0,15.6,0,0,,,"tree order with the clock tree and global-route hold repairs buffering only ends that miss 5 ps: 3,599 hold buffers, core_clk 1,417; flow figures, not signed off (runs/hold_by_order.rst)"
spares-flow-1,8a080fd,finish,43.7,0,17.5,0,0,,,"base with 862 spare cells, the sign-off's extractor in the flow and the hold repair repeated on routed wires (build/pnr16); 4,902 hold buffers; sign-off stopped on a tie net named like its tie cell (runs/spare_cells.rst)"
spares-base,8c6ec42,signoff,47.4,0,17.5,0,0,13272.2,75159,"the same base with the tie nets renamed (build/pnr17): 28 sign-off checks passed, record failed on the wire length (718,658 against 704,300 um); power 60.530 mW; port-register skew 19.2 ps; floorplan check and scan shift pass; flow-vs-signoff hold mean +0.66 ps, worst -4.91 ps"
spares-eco,8c6ec42,finish,35.4,0,19.1,0,0,,,"ECO stage on spares-base (build/eco17): 29 moved and 149 resized (178 of 200); arbiter loop +58.2 ps against the 100 ps reserve; netlist checks 0 differences"
meco-1,c37e475,finish,19.6,0,19.2,0,0,,,"flag mask on spare cells of spares-eco (build/meco/pnr): 8 spare flops and 77 spare gates, 263 pins connected, 126 nets rerouted, 0 DRC, 0 slew violations; changed pins +19.6 ps setup SS, +19.2 ps hold FF; every cell kept its master and place; netlist check 0 differences (runs/metal_eco.rst)"
spares-eco-signoff,8c6ec42,signoff,35.7,0,19.0,0,0,13323.4,75777,"whole sign-off of the guarded revision on spares-base with --record (build/eco17): SIGNOFF PASS redm_eco (29 checks); 29 moved and 149 resized (178); frozen clock tree and placement; power 60.591 mW; both steps of make eco-equiv complete (2,511 and 46,597 points); floorplan check and own checks pass (SLVT 6.4 %, idle 0.705 of 8.889 mW, 7.9 %)"
spares-flow-2,b84c52a,finish,40.6,0,19.1,0,0,,,"the committed flow with the spare flops' scan inputs tied low until the tree stage (build/pnr18): flow figures only, 5,559 hold buffers (over the 5,000 limit); placement gate, floorplan check on the placed layout, equivalence of the placed netlist and the early sign-off pass; not signed off"
meco-2,34f044b,finish,29.2,0,18.6,0,0,,,"flag mask with anchors from one tree of buffers and inverters and the used spare flops named after their registers (build/meco/pnr): 77 spare gates and 8 spare flops, 126 nets rerouted, 0 DRC, 0 slew violations, every cell kept; netlist check 0 differences; strict register-by-register proof against the synthesized patched RTL complete"
meco-signoff-2,34f044b,signoff,29.8,0,18.6,0,0,13323.4,75777,"whole sign-off of meco-2: 28 checks passed (equiv, rtl, gatesim, frozen, slack, drc, lvs, mutants among them), failed only the own goal of no changed cell (8 renamed spare flops counted as 8 added and 8 removed); goals restated and passed in --only frozen,goals; not signed off in one run"
hold-missed-est,b4cbc4c,finish,39.8,0,17.6,0,0,,,"the hold option on estimated wires only, from the placed database of spares-flow-2 (build/pnr19a): 4,590 hold buffers, extracted repair 3,531; sign-off timing alone +40.6 ps setup SS, +17.7 ps hold FF (runs/hold_missed.rst)"
hold-missed,b4cbc4c,finish,40.0,0,17.0,0,0,,,"every hold repair buffers only missed ends (build/pnr19b): 2,307 hold buffers (core_clk 537), against 5,559 for spares-flow-2"
hold-missed-signoff,6e7efff,signoff,40.8,0,16.7,0,0,13083.3,73148,"whole sign-off of hold-missed with --record: SIGNOFF PASS redm (28 checks); port-register skew 9.7 ps; power 60.326 mW; floorplan check and own checks pass (SLVT 5.6 %, idle 9.4 %)"
eco-hold-missed-signoff,6e7efff,signoff,38.1,0,16.7,0,0,13120.1,73528,"guarded revision on hold-missed (build/eco19) with --record: SIGNOFF PASS redm_eco (29 checks); 8 moved, 27 resized (35); eco-equiv both steps complete; own checks pass (SLVT 5.7 %, idle 9.4 %)"
clone-build,6e7efff,finish,,,,,,,,"clean clone, make of the three layouts (75 minutes at four threads): base, guarded and metal-only final DEFs byte-identical to build/pnr19b, build/eco19/pnr and build/meco19/pnr"
meco-3,6e7efff,finish,5.9,0,17.0,0,0,,,"flag mask as next state ANDed with an enable, last gates written out (build/meco19): 8 spare flops, 83 spare gates, 139 nets rerouted, 0 DRC, 0 slew; netlist check 0 differences; strict proof complete (46,613 points); own checks pass (idle 9.4 %)"
meco-3-signoff,6e7efff,signoff,13.6,0,16.7,0,0,13120.1,73528,"whole sign-off of meco-3 with --record: SIGNOFF PASS redm_meco (29 checks); goals 0 moved or resized, 16 added or removed (the renamed spare flops); power 60.380 mW; floorplan check and own checks pass (idle 9.4 %); hand-off views written and read back"
release-1.2-trial,1eb2cc6,signoff,40.8,0,16.7,0,0,13083.3,73148,"clean clone under /var/cache, make signoff SIGNOFF_LEVELS=redm SIGNOFF_ARGS=--release: SIGNOFF PASS redm (28 checks, record 16 of 16, lock N/A outside the workspace), floorplan check and own checks pass, 83 minutes; final DEF identical to build/pnr19b (runs/release_1_2.rst)"
release-1.2-trial-eco,1eb2cc6,signoff,38.1,0,16.7,0,0,13120.1,73528,"same clone, make signoff SIGNOFF_LEVELS=redm_eco SIGNOFF_ARGS=--release: SIGNOFF PASS redm_eco (29 checks, record 17 of 17, lock N/A), eco-equiv complete, floorplan check and own checks pass, 52 minutes; final DEF identical to build/eco19/pnr"
release-1.2-trial-meco,66d64f9,signoff,13.6,0,16.7,0,0,13120.1,73528,"same clone moved forward by records alone, make signoff SIGNOFF_LEVELS=redm_meco SIGNOFF_ARGS=--release: SIGNOFF PASS redm_meco (29 checks, record 18 of 18, lock N/A); floorplan check and own checks pass (idle 9.4 %), 50 minutes; final DEF identical to build/meco19/pnr"
release-1.2,37fc391,signoff,40.8,0,16.7,0,0,13083.3,73148,"clone next to the locked files, make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14: SIGNOFF PASS redm (29 checks, lock 3 of 3, record 16 of 16), floorplan check and own checks pass; final DEF identical to build/pnr19b (runs/release_1_2.rst)"
release-1.2-eco,37fc391,signoff,38.1,0,16.7,0,0,13120.1,73528,"same run: SIGNOFF PASS redm_eco (30 checks, record 17 of 17), both ECO proofs complete, 8 moved and 27 resized, floorplan check and own checks pass; final DEF identical to build/eco19/pnr"
release-1.2-meco,37fc391,signoff,13.6,0,16.7,0,0,13120.1,73528,"same run: SIGNOFF PASS redm_meco (30 checks, record 18 of 18), 0 moved or resized, floorplan check and own checks pass; final DEF identical to build/meco19/pnr"
port-faults-trial,5efe081,finish,36.8,0,16.9,0,0,,,"first layout of the mended RTL with the 2.16 um margins: die 290.304 x 181.440 um (52673 um2) over the outline goal of 51430 um2; not signed off (runs/port_faults.rst)"
port-faults-margins,7edac19,finish,49.2,0,16.8,0,0,,,"margins of 1.08 um without the macro grid change (uncommitted tree): every macro 24 nm off the row grid, 20 bank port cells outside their channel (floorplan check)"
port-faults,7edac19,finish,45.1,0,17.0,0,0,13663.4,75551,"margins of 1.08 um, macro origins on the die's grid: die 286.848 x 179.280 um, utilization 53.0 %, arbiter loop +243.0 ps, floorplan check passes"
port-faults-signoff,9e0cc40,signoff,47.1,0,17.0,0,0,13663.4,75551,"make signoff-redm with --record: SIGNOFF PASS redm (28 checks); port-register skew 12.1 ps at SS; power 60.552 mW; IR drop 1.05 %; floorplan check and own checks pass (SLVT 4.9 %, idle 9.3 %, 16 chains)"
port-faults-eco,7edac19,finish,35.3,0,17.0,0,0,13711.8,76056,"ECO stage on the port-faults base: 67 moved and 54 resized base cells (121 in the goal, 110 distinct), 16 removed; arbiter loop +80.7 ps; both proofs complete (2535 and 48957 points)"
port-faults-eco-signoff,d2b62e8,signoff,36.8,0,17.0,0,0,13711.8,76056,"make signoff-redm_eco with --record: SIGNOFF PASS redm_eco (29 checks); goal 121 of 200 moved or resized; port-register skew 12.1 ps; power 60.611 mW; floorplan check and own checks pass (SLVT 5.4 %, idle 9.3 %, 16 chains)"
meco-new-1,d2c209d,finish,-497.6,-4730.3,17.0,0,0,,,"flag mask on the port-faults guarded layout: 135 spare gates, the mask decode's twenty-bit zero test built from the registers; 16 setup misses, 31 slew misses (runs/port_faults.rst)"
meco-new-2,d2b62e8,finish,-307.4,-575.1,17.0,0,0,,,"uncommitted tree before fd9508c: the clear's decode inputs shared (AND5 with ~w0_q[28] alone): 84 gates; the generic enable reads the clear's write through five spare gates (2 misses)"
meco-new-3,fd9508c,finish,11.4,0,16.9,0,0,13711.8,76056,"six flags masked at their OA331 event input: 66 gates and 8 spare flops, 0 slew misses, netlist check 0 differing endpoints"
meco-new-3-signoff,1f9deff,signoff,14.7,0,16.9,0,0,13712,76056,"make signoff-redm_meco with --record: SIGNOFF FAIL redm_meco (27 passed; equiv and rtl failed, six flags' next states differ); the patch held one of the two event inputs of each OA331"
meco-new-4,8f63518,finish,11.6,0,16.9,0,0,13711.8,76056,"every input on a flag's event net held: 66 spare gates; strict paired proof of the final netlist against the synthesized patched RTL complete"
port-faults-meco-signoff,8f63518,signoff,14.8,0,16.8,0,0,13711.8,76056,"make signoff-redm_meco with --record: SIGNOFF PASS redm_meco (29 checks); 0 moved or resized, 16 added or removed (the renamed spare flops); port-register skew 12.2 ps; power 60.611 mW; floorplan check and own checks pass (SLVT 5.4 %, idle 9.3 %, 16 chains)"
block-start,15caa83,finish,64.2,0,16.8,0,0,13793.4,77849,"RTL whose block's REs follow its block start (runs/block_start.rst): 67,818 synthesized cells, core and die unchanged, netlist at 51.3% of the core, routed at 53.2%; arbiter loop +305.8 ps"
block-start-signoff,568c757,signoff,67.6,0,16.8,0,0,13793.4,77849,"make signoff-redm with --record: SIGNOFF PASS redm (28 checks); port-register skew 11.4 ps; power 60.905 mW; IR 1.05 %; floorplan check and own checks pass (SLVT 7.5 %, idle 8.8 %, 16 chains); 1,872 hold buffers"
block-start-eco,15caa83,finish,35.2,0,17.1,0,0,13834,78254,"ECO stage on the block-start base: 20 moved and 45 resized base cells (65 in the goal), 8 removed; both proofs complete (2,535 and 48,972 points); arbiter loop +90.0 ps"
block-start-eco-signoff,5717cbf,signoff,37.2,0,16.8,0,0,13834,78254,"make signoff-redm_eco with --record: SIGNOFF PASS redm_eco (29 checks); 65 moved or resized; power 60.961 mW; floorplan check and own checks pass (SLVT 7.6 %, idle 8.8 %, 16 chains); 1,878 hold buffers"
meco-bs-1,5717cbf,finish,-522.3,-4094.0,16.9,0,0,,,"flag mask on the block-start guarded layout: the clear's write an AND4 whose ~w0_q[28] input carries other terms, so the decode was built from the registers; 10 misses"
meco-bs-2,(note),finish,-344.7,-401.2,17.1,0,0,,,"uncommitted tree: decode from four nets of the clear's cone; flag 7's AND2 late input rebuilt through four spare gates; flag 2 -40.8, two mask flops -9.8 and -5.9"
meco-bs-3,(note),finish,-37.3,-44.3,,0,0,,,"uncommitted tree: flag 7's mask folded into its reset input; flag 2 and two mask flops short"
meco-bs-4,a296b32,finish,5.8,0,,0,0,,,"flag 2 an OAI21 of the mask write; strict paired proof NOT EQUIVALENT at flags_q[7] (a set and a clear of the masked flag in one cycle)"
meco-bs-5,(note),finish,-102.3,-138.0,,0,0,,,"uncommitted tree: flag 7's set input held one gate earlier; mapped mask multiplexers one gate deeper (2 misses)"
meco-bs-6,(note),finish,-42.5,-73.9,,0,0,,,"uncommitted tree: mask multiplexers and five copies of the mask write built by hand, 90 spare gates up to 74 um apart (3 misses); taken out again"
meco-bs-7,e2a1dee,finish,35.2,0,17.1,0,0,13834,78254,"mapped multiplexers, spare gates moved to shorter wires: 68 spare gates and 8 spare flops, 0 slew misses, netlist check 0 differing endpoints; strict paired proof EQUIVALENT"
block-start-meco-signoff,7738865,signoff,37.2,0,17.0,0,0,13834,78254,"make signoff-redm_meco with --record: SIGNOFF PASS redm_meco (29 checks); 0 moved or resized, 16 added or removed (the renamed spare flops); worst setup the guarded gather path, the mask paths +35.2 ps in the flow; port-register skew 11.5 ps; power 60.961 mW; floorplan check and own checks pass (SLVT 7.6 %, idle 8.8 %, 16 chains)"
release-1.3,a742486,signoff,67.6,0,16.8,0,0,13793.4,77849,"clone next to the locked files with an empty HOME, make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14: SIGNOFF PASS redm (29 checks, lock 3 of 3, record 16 of 16, mutants by the own bench 27 of 30 and 16 of 20), floorplan check and own checks pass (idle 8.8 %); final DEF identical to the working build of block-start-signoff (runs/release_1_3.rst)"
release-1.3-eco,a742486,signoff,37.2,0,16.8,0,0,13834,78254,"same run: SIGNOFF PASS redm_eco (30 checks, record 17 of 17, mutants 26 of 30 and 17 of 20), both ECO proofs complete (2,535 and 48,972 points), 20 moved and 45 resized, floorplan check and own checks pass; final DEF identical to block-start-eco-signoff's"
release-1.3-meco,a742486,signoff,37.2,0,17.0,0,0,13834,78254,"same run: SIGNOFF PASS redm_meco (30 checks, record 18 of 18, mutants 28 of 30 and 17 of 20), 0 moved or resized, floorplan check and own checks pass; final DEF identical to block-start-meco-signoff's; whole target 2 h 33 min"
