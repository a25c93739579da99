Scan chains stitched on the clock tree
======================================

Release 1.0 stitched the chains by location after global placement, before
the clock tree existed. Three quarters of its 10,055 hold buffers served scan
links, and they made up for skew between clock leaves, not for wire
(runs/hold_buffers.rst). Release 1.1 stitches the chains again once the tree
is built, from the tree's own leaves, and gives most of those buffers back.
The function, RTL, constraints, repair margins, die, floorplan, macros and
the clock tree are those of release 1.0; the tree is built on the same
placement and is the same tree.

The chain order
---------------

``flow/scan_order.tcl``, sourced by the clock tree stage after the tree is
built and both modes' constraints are read, and before any repair:

- Each clock's scan flops are ordered by a walk down its tree. At every clock
  net the walk goes to the nearest of the net's own flops and subtrees (a
  subtree by its centroid), from where it stands; it leaves a subtree at the
  subtree's last flop. Consecutive flops therefore share a leaf wherever they
  can, a chain that leaves a leaf goes to the nearest leaf below the same
  buffer, and leaves that meet only near the root follow each other only
  where a branch is used up. The walk starts at the north-west corner of the
  core, beside the scan ports.
- The walk is cut into the clock's chains at the even split, as before
  (14 ``core_clk`` chains of 1,367 flops, 2 ``fft_clk`` chains of 720). The
  chains take their clock's ports west to east by the mean x of their flops.
  No chain ends on a synchronizer's first stage.
- The ``u_cg_gather`` tree is walked on its own and cut over all 14
  ``core_clk`` chains, each of which ends on its share (about 177 flops). The
  guarded revision adds ten count flops on that gate's leaves, each ahead of a
  flop of that tree in a chain with room, and each chain can take only one
  more flop within the even split (1,368). A walk that kept the tree whole put
  it in two chains, and the ECO stage stopped: "no chain of core_clk has room
  for u_bank_arbiter.refusals[2][0]" (trial run tree-order-1).
- The chains of global placement stay in ``scan_chains_placed.txt`` and serve
  the placer only. ``scan_chains.txt`` is written by the clock tree stage and
  lists the lockup latches on lines of their own.

Lockup latches
--------------

Links within one leaf and between sibling leaves need none: at the tree stage,
before repair, the 1,548 links between leaves of the final order had a median
hold slack of +23.7 ps, and only the links launched by the root gates'
enable flops were far short (-71.8, -18.3 and -18.4 ps). An enable flop is
clocked from its gate's input, about 145 ps before the leaves. The runs tried
three ways to give those links a lockup element, and none served:

- A DLLx1 on the launch flop's leaf, the usual lockup latch (tree-order-1):
  on an enable flop its clock is ungated and runs in idle. With ten such
  latches, four of them after enable flops, the own idle power check read
  0.676 mW against 0.670 mW for release 1.0, the rise being in the
  registers' share (0.247 against 0.241 mW).
- The enable flop at a chain's end (tree-order-3): it then drives a scan
  output and counts as a port register. The release run of that commit
  (d5b79f5, run release-1.1-try) failed the sign-off's port skew: the six
  enable flops stood 247.7 ps at SS from the mean arrival of the port
  registers, against 50.9 ps.
- A DHLx1, transparent while the clock is high, on the capture flop's leaf
  (tree-order-4): at SS the enable flop is clocked at about 111 ps and its
  loaded output reaches the latch at 300.9 ps, after the capture leaf has
  opened it at 279.1 ps (``u_cg_cand.en_q``). The latch borrows 34 ps, and
  the timer reads a setup slack of zero at it in every scene. The repair then
  works on those endpoints, and the ECO stage's rounds never reach their aim:
  that run's guarded revision moved 38 and resized 193 base cells, 231
  against the goal of 200.

The flow therefore inserts no latch (``scan_lockup_after_enable`` is 0) and
the hold repair buffers those few links, as before. The latch code, the chain
file's ``lockup`` lines and the checks that trace latches stay, and were seen
to work in tree-order-1 and tree-order-4 (floorplan check, scan shift with
latches, and scan shift failing on a cut latch input).

The runs that decided it
------------------------

All runs are from the same synthesized netlist and placement as release 1.0,
at four threads, in the working build. Hold buffers are the repair's
``RSZ-0032`` counts per stage and ``make hold-buffers`` on the final layout.

.. csv-table:: Trial runs
   :header: run, order and latches, latches, links within one leaf, hold buffers at the tree stage, at global route, after routing, final (make hold-buffers)

   release 1.0, "by location, none", 0, "5,613", "3,200", "2,807", "4,088", "10,055"
   tree-order-1, "walk; DLLx1 on the launch leaf below 0 ps, between root gates' trees and after enable flops", 10, "19,027", "1,324", "2,041", "1,018", "4,345"
   tree-order-2, "as 1 with the gather tree cut over all chains", 23, "19,014", "-", "-", "-", "stopped at routing"
   tree-order-3, "as 2; enable flops end chains; latch below 0 ps, or below 15 ps between root gates' trees", 1, "19,012", "1,057", "2,328", "1,045", "4,390"
   tree-order-4, "as 3 with enable flops inside chains; DHLx1 on the capture leaf", 6, "19,014", "1,037", "2,384", "1,008", "4,431"
   tree-order-5, "as 4 with no latch (the flow at commit 2091693)", 0, "19,014", "1,055", "2,035", "1,164", "4,255"

- tree-order-1 showed the gain: 19,027 of 20,562 links within one leaf, and
  the scan class of hold buffers fell from 7,710 to 738. Its ECO stage
  stopped on the chain balance: the gather tree lay in two chains, and
  "no chain of core_clk has room" for the ten count flops.
- tree-order-2 cut the gather tree over all chains. Its rule put a latch in
  every link between root gates' trees, 22 of them, most with ample slack
  (up to +344 ps), and was stopped at routing.
- tree-order-3 is the layout of commit d5b79f5. Its ECO stage passed with 37
  moved and 163 resized base cells (200 by the sign-off's goal, at its
  limit), and its own checks passed (scan shift on 16 chains, reset-x,
  SLVT 4.7 %, idle power 0.669 mW). Run release-1.1-try, ``make signoff
  SIGNOFF_ARGS=--release`` in a clean clone of d5b79f5, passed 27 checks of
  the base level and failed two: clocks (port skew, above) and record, since
  the cell area and wire length moved beyond the recorded figures. The run
  was stopped in the guarded level.
- tree-order-4: above.
- tree-order-5 is the flow at commit 2091693, and the base of release 1.1:
  the base layout of commits 858cd0d and e07303b is the same. ``make
  hold-buffers`` counts 4,255 hold buffers (269.9 um2): 743 on scan links,
  2,023 on core_clk registers, 63 on fft_clk registers, 892 on SRAM inputs
  and 534 on input ports. Of its 20,594 scan links, 19,014 join flops on one
  leaf (402 with a hold buffer) and 1,548 join two leaves (317). The enable
  flops' links carry buffer chains (``u_cg_writer.en_q``: four buffers,
  139.3 ps). The flow's timing after the post-route repair: setup +36.5 ps at
  SS, hold +10.8 ps at FF, short of the 15 ps repair margin on an SRAM data
  input (below); the arbiter loop keeps +214.8 ps. Its whole sign-off with
  ``--record`` in the working build (run record-1.1-base) gave SIGNOFF PASS,
  port skew included, since no chain now ends on an enable flop.

Before and after
----------------

Sign-off figures. Release 1.0 and tree-order-3: ``signoff run
signoff/redm.toml --only placement,routing,slack,power`` on each base layout
in the working build (the tree-order-3 figures equal those of run
release-1.1-try). Release 1.1: run record-1.1-base, the whole sign-off of the
base level with ``--record`` in the working build at commit 858cd0d (SIGNOFF
PASS, 28 checks). Hold buffers from ``make hold-buffers``, idle power from
``make check-idle-power`` (TT, the own check). Shift-mode setup is the worst
of register and output setup.

.. csv-table:: Base revision
   :header: figure, release 1.0 (c17e9a1), tree-order-3 (d5b79f5), release 1.1 (858cd0d)

   hold buffers, "10,055 (615.6 um2)", "4,390 (278.2 um2)", "4,255 (269.9 um2)"
   on scan links, "7,710 (458.7 um2)", "720 (42.0 um2)", "743 (43.7 um2)"
   on core_clk registers, "1,214 (71.2 um2)", "2,221 (130.0 um2)", "2,023 (118.5 um2)"
   on fft_clk registers, "11 (0.6 um2)", "63 (3.7 um2)", "63 (3.7 um2)"
   on SRAM inputs, "767 (61.5 um2)", "873 (69.4 um2)", "892 (70.3 um2)"
   on input ports, "353 (23.6 um2)", "495 (31.5 um2)", "534 (33.8 um2)"
   on output ports, "0", "18 (1.6 um2)", "0"
   placed cells, "80,089", "74,435", "74,254"
   cell area, "13,428.0 um2", "13,099.8 um2", "13,087.1 um2"
   wire length, "723,457 um", "705,698 um", "704,296 um"
   setup slack, func, SS, "+60.5 ps", "+48.2 ps", "+43.5 ps"
   hold slack, func, FF, "+15.4 ps", "+12.5 ps", "+3.1 ps"
   setup slack, shift, SS, "+3.490 ns", "+3.410 ns", "+3.436 ns"
   hold slack, shift, FF, "+15.4 ps", "+12.5 ps", "+3.1 ps"
   power at the workload, "60.387 mW", "60.373 mW", "60.373 mW"
   idle standard-cell power (own check, TT), "0.670 mW", "0.669 mW", "0.668 mW"

The functional classes gained buffers: core_clk registers from 1,214 to
2,023 in release 1.1, most of them placed at the tree stage and at global
route, in deeper trees (576 of depth two against 263). Their median slack
without the chain on extracted wires is +15.9 ps, so half of them would meet
the 15 ps margin without their buffers: the repair on estimated wires
overshot on them. The clock tree is the same tree as release 1.0's (same
buffer count and sinks in the tree report); why the new order moves these
functional paths was not found.

The worst hold path at FF is an SRAM data input:
``u_grid_writer.issue_data_q[56]`` to ``g_bank[8].u_grid_bank.u_ram/wd_in[56]``,
+3.1 ps at sign-off, and the same net into ``g_bank[9]``, +6.0 ps. The
post-route repair met its 15 ps margin on the wires it estimated for the
three hold buffers it put there. Once those nets were routed the path stood
at +10.8 ps in the flow, and the sign-off reads it 7.7 ps worse: the data
path is 3.9 ps faster and the SRAM's clock, through ``sram_clock6669``,
3.8 ps later. The path has 447 ps of setup slack. Release 1.0 held +15.4 ps.
Hold passes in every mode and corner, but this margin is thin and is listed
as open.

Worst SI hold paths
-------------------

The sign-off's shift mode at FF, read with ``scripts/si_hold.py`` from each
run's timing output:

.. csv-table:: Hold slack at the scan inputs, shift mode, FF
   :header: link, release 1.0 links, min, median, tree-order-3 links, min, median, release 1.1 links, min, median

   within one leaf, "5,613", +16.4 ps, +25.5 ps, "19,012", +15.2 ps, +25.0 ps, "19,014", +16.7 ps, +25.0 ps
   between leaves, "14,949", +15.4 ps, +25.1 ps, "1,549", +17.5 ps, +26.7 ps, "1,548", +17.4 ps, +26.9 ps
   from a scan_in port, 16, +21.7 ps, +32.5 ps, 16, +25.5 ps, +33.5 ps, 16, +24.8 ps, +40.3 ps

Worst before: ``u_pdsch_compactor.entry_q[11][109]`` to ``entry_q[6][109]/SI``,
+15.4 ps, between leaves. Worst after:
``g_bank[0].u_bank_port.read_engine[2]`` to ``read_engine[0]/SI``, +15.2 ps,
within one leaf. Both are held by the repair's 15 ps margin. The links within
one leaf now carry about 400 of the scan buffers. In release 1.1 (run
record-1.1-base) the worst is ``u_grid_writer.shift_q[0][1]`` to
``shift_q[0][2]/SI``, +16.7 ps, within one leaf. On its guarded layout
(record-1.1-eco) the worst is ``u_grid_writer.bundle_q[2][2]`` to
``num_cand_q[2][3]/SI``, +13.2 ps, between leaves.

Guarded revision
----------------

The ECO stage on the tree-order-5 base first broke the goal of at most 200
base cells moved or resized: the patch starts from -262.8 ps at SS after
routing (release 1.0: -206.7 ps; tree-order-3: -238.8 ps), and the repair,
aiming at 50 ps as before, moved 64 and resized 222 base cells (286 by the
goal, which adds the two counts). The worst path at the start ran from
``g_engine[4].u_gather_engine.win[0][3]`` through ``rebuffer1763``, an
INVxp33 that the base repair had sized for its own loads, which gave 115 ps
to the path once the patch's eight cells hung on it. A reading of the cones
showed that 271 of the 286 changes lay on paths through the patch, so the
repair was not spending its changes on base paths: the base had only 17
endpoints under 50 ps.

The stage at commit 858cd0d makes three changes to ``eco/3_repair.tcl``, and
keeps every aim and margin:

- The patch's own cells are repaired first, with every base cell marked
  untouchable; only what that leaves short may change base cells. The patch
  cells alone took the start from -262.8 to -188.1 ps.
- In each round, before legalization and routing, each changed base cell is
  given its own master again where setup at SS stays at the round's floor
  (the 50 ps aim or the slack reached), hold at FF at its floor, and no slew
  or capacitance limit is newly broken; a master wider than the cell's
  present one is not given back. After the last routing only threshold
  swaps go back, as before.
- A base cell with its own master again that stands away from its base
  place goes back there where no cell stands, and the legalizer may shift
  it again. A cell that one round widened (so legalization moved it) and the
  next gave back counted as moved.

.. csv-table:: ECO trials on the tree-order-5 base (working build, four threads)
   :header: run, change, moved, resized, goal sum, setup SS, hold FF (flow)

   eco-5-0, "repair to the 50 ps aim, threshold give-back after routing (db48d87)", 64, 222, 286, +35.1 ps, +14.8 ps
   eco-5-a, "patch cells first", 60, 175, 235, +35.2 ps, +17.5 ps
   eco-5-b, "patch inverters in place of 23 base inverters", -, -, -, -, -
   eco-5-c, "patch cells first, give-back each round (9e60b6a)", 56, 152, 208, +35.0 ps, +16.9 ps
   eco-5-e/h, "as c, put back where four or two sites either side are clear", 56, 152, 208, +35.0 ps, +16.9 ps
   eco-5-f, "put back, cells put back locked", -, -, -, -, -
   eco-5-g, "put back, cells put back left to the legalizer", 58, 135, 193, +36.0 ps, +14.0 ps
   eco-5-i, "threshold swaps alone before sizing base cells", 48, 167, 215, -, -
   eco-5-j, "as g, no give-back that breaks a slew limit (858cd0d)", 58, 134, 192, +35.1 ps, +14.0 ps

- eco-5-b took the patch's loads off base inverters by inverters of its own
  from the inverters' inputs. The start fell to -322.8 ps, 60 ps worse, and
  the run stopped when a cell given back a wider master overlapped its
  neighbor; the patch change was dropped and wider masters are no longer
  given back.
- eco-5-f stopped in legalization (DPL-0033, overlaps among locked cells),
  so cells put back are left unlocked. The same run with
  ``-skip_cell_moves`` matched it step for step: the repair moves no cells.
- eco-5-g passed every timing figure but left four slew violations:
  ``rebuffer710``, given back its INVxp33, drove 352 ps against the 320 ps
  limit on routed wires. eco-5-j refuses such give-backs and runs
  ``repair_design`` after putting cells back; it has no slew or capacitance
  violation.

The stage at 858cd0d, built by ``make eco-gds eco-equiv``: 388 cells added,
6 removed, 58 moved and 134 resized (192 by the goal); both stage netlist
checks found 0 differing endpoints, and both equivalence proofs are complete
(46,597 of 46,597 points in the second step). Run record-1.1-eco, the figure
checks of the guarded level with ``--record`` (17 passed, frozen and goals
among them; SIGNOFF PARTIAL, since it left out the rest):

.. csv-table:: Guarded revision
   :header: figure, release 1.0 (c17e9a1), release 1.1 (858cd0d)

   hold buffers, "10,329 (631.5 um2)", "4,268 (270.6 um2)"
   on scan links, "-", "745 (43.8 um2)"
   base cells moved and resized (goal sum), "54 and 125 (179)", "58 and 134 (192)"
   cell area, "13,481.4 um2", "13,126.3 um2"
   wire length, "728,730 um", "709,749 um"
   setup slack, func, SS, "+47.9 ps", "+43.5 ps"
   hold slack, func and shift, FF, "+14.0 ps", "+13.2 ps"
   setup slack, shift, SS, "+3.490 ns", "+3.436 ns"
   power at the workload, "60.445 mW", "60.431 mW"

The guarded layout's worst hold is a scan link between leaves in the grid
writer (``bundle_q[2][2]`` to ``num_cand_q[2][3]/SI``, +13.2 ps); its SRAM
input ``wd_in[56]`` holds +20.0 ps there, against +3.1 ps on the base, though
the ECO did not touch that net's cells.

Pictures
--------

``runs/routed_release_1_1.png`` and ``runs/routed_eco_release_1_1.png`` are
the routed base and guarded layouts of release 1.1 (``make gds`` and ``make
eco-gds`` in the working build at 858cd0d), reduced to 64 colors.
``runs/routed_tree_order_3.png`` is the routed base of tree-order-3. The
floorplan, macros and clock tree are those of release 1.0.
