Late change: the starvation guard as an ECO
===========================================

The guarded revision is built from the base revision's routed database
(layout of commit 2f59c75, run closure-signoff) by the ECO stage in
``eco/`` and ``tools/eco.mk``. The patched RTL differs from the base only in
``rtl/bank_arbiter.v`` (``eco/rtl.patch``): ten count flops and a mask of
starved requests ahead of each bank's round-robin search.

Functional patch
----------------

No tool computes the patch, so ``eco/functional_patch.py`` works it out from
the base's final netlist and the netlist synthesized from the patched RTL.
It simulates both on 262,144 random patterns with registers, macro outputs and
inputs drawn by name, and finds the 647 registers whose next state changed
(the arbiter's pointers and bank registers, and the engines' window and
request registers through the grants) and the ten new ones. The kept patch
puts one gate after each of the 74 request nets that the guard masks, with
its side inputs copied from the guarded netlist, and copies the count flops'
own logic. Six base gates became dead and are removed. The patch file gives
each changed pin its final net, so ``eco/1_patch.tcl`` applies it in any
order. The patched netlist is then simulated again on four fresh sets of
4,096 patterns, and the script fails on any register, macro input or output
that differs from the guarded netlist.

Six ways of cutting the patch were tried on a development copy of the base
(layout of run route-die16):

===== ============================================= ============== =====================================
try   cut                                           cells added /  result
                                                    removed
===== ============================================= ============== =====================================
A     at the earliest changed nets                  711 / 140      re-simulation: 321 endpoints differ
B     only where the base logic misses the new      777 / 272      passes, too large
      function
C     as B, also moving the masked requests' loads  315 / 105      passes, the flops' logic cost 743
D     one gate after each masked request net        409 / 6        setup -245 ps, masks in series
E     side nets rebuilt as sums of products         556 / 6        setup -776 ps, request fanout
F     only the first masked net on each path        358 / 6        kept
===== ============================================= ============== =====================================

Count flops
-----------

The RTL clocks the arbiter from ``gather_clk``, the output of
``u_cg_gather``. Its enable holds every engine's ``busy``, which is set while
a window holds an RE, and a three-cycle hold after the last activity, so the
gate is open in every cycle in which a count must count or clear
(specification, late change). Each count flop takes its clock from the nearest
flop on that gate's leaves (``clknet_leaf_141__09850_``,
``clknet_leaf_143__09850_``, ``clknet_leaf_151__09850_`` and
``clknet_leaf_154__09850_``) and its scan place in front of the nearest flop
whose chain still has room. No ``core_clk`` chain may grow past an even split
of the clock's flops (19,148 over 14 chains, 1,368), so ten chains take one
count flop each. The scan links run up to 80 um, which the shift mode's
10 ns period absorbs. The equivalence of the clocking is part of the
sign-off's equiv check, which proves clock gates as enables.

Run eco-2 took the nearest scan flop for both, which put the ten flops into
chains 0, 1 and 11 (1,370, 1,372 and 1,369 flops). The floorplan check, which
holds the longest chain to the even split, failed on its final DEF::

  FAIL chains of 720 to 1372 flops, best split by clock gives 1368

With the balance rule (commit c0c4599) it passes on the layout of run eco-3::

  PASS chains of 720 to 1368 flops, best split by clock gives 1368

Layout
------

The stage removes the fill, inserts the patch, places the new cells beside
the arbiter and routes the touched nets again (``2_route``). Repair on
extracted wires then runs in rounds (``3_repair``), with every cell whose
width does not change locked during legalization, and gives back threshold
swaps of base cells wherever the slack allows (57 given back, 33 kept).
Fill and the final views follow (``4_finish``). Each stage saves its
database, and the netlists written after ``1_patch`` and after finishing are
compared with the guarded synthesized netlist (``eco/check_netlist.py``, 65,536
patterns of another seed); on a difference the database is removed and the
stage stops. The whole stage takes about 5 minutes at 4 threads.

The figures below are from run eco-3 (commit c0c4599), the layout that the
release runs judge. Run eco-2 (commit 3573890) differed in the scan
stitching and three clock leaves, and gave +35.2 ps setup, +15.2 ps hold,
+49.3 ps on the arbiter loop and 131 cells moved or resized. The repair's
choices follow from the changed nets, so small changes upstream move these
figures by tens of picoseconds on single paths.

=========================== ============= ============== =============
figure (flow's report)      base          after routing  ECO final
=========================== ============= ============== =============
setup WNS, SS, func         +52.9 ps      -206.7 ps      +35.0 ps
setup TNS, SS, func         0             -32,862 ps     0
                                          (529 paths)
hold WNS, FF, both modes    +16.6 ps      +16.5 ps       +14.2 ps
arbiter loop slack, SS      +244.4 ps     -61.7 ps       +67.5 ps
slew violations             0             17             0
DRC markers, antennas       0, 0          0, 0           0, 0
=========================== ============= ============== =============

The worst setup path after repair runs from ``u_grid_writer.out_valid_q``
through the copied side logic of the mask (``eco_cell_17551`` to
``eco_cell_17561``) and the mask gate ``eco_cell_gate_48`` into the round-robin
search and on to ``g_engine[1].u_gather_engine.fifo_count[1]`` (+35.0 ps in the
flow). The arbiter loop keeps +67.5 ps of the 100 ps that the base reserved
for the change. Repair needed three rounds (-206.7, +12.9 and +44.9 ps at
their starts), one more than on the layout of run eco-1, because the mask is
now really in the request path. Hold at FF ends at +14.2 ps in the flow,
0.8 ps under the repair margin of 15 ps and above zero.

``runs/routed_eco.png`` is the final layout of run eco-3, drawn by
``flow/picture.tcl`` (``build/eco/pnr/final.png``) and scaled to 700 pixels
with ImageMagick's ``convert``. The patch cells sit in the arbiter's region
between the bank rows, so the picture looks like the base's.

============================ ===================
change against the base      count
============================ ===================
cells added                  649 (375 patch, 274 repair)
cells removed                6
cells moved                  54
cells resized                125
moved or resized             140 distinct cells; 179 by the
                             sign-off's goal, which sums the
                             two rows above (limit 200)
nets rerouted                1,072
============================ ===================

A development run before the locking and the give-back moved or resized 240
cells, over the limit, which led to both.

Sign-off configuration
----------------------

``signoff/redm_eco.toml`` includes the same locked limits and bump sites, runs
the patched bench (twelve runs, with the guard run) and has a goal of at most
200 on cells moved plus resized. Its ``[frozen]`` table keeps the clock
tree, placement, pins and outline of the base DEF, and lists as exceptions
the 23 moved and 6 removed base cells and the ten count flops, which are new
clock-tree sinks. ``eco/frozen_table.py`` writes that table from the layout
comparison, and ``make signoff-redm_eco`` fails when the committed table is
not the layout's. A first version that kept placement without exceptions
failed, since any moved cell fails it::

  fail placement: 29 changes: _15563_ (was 213.462 55.62 MY, is 213.192 55.89 R180), ...

With the table: ``PASS frozen 5 of 5 items passed``.

First sign-off: FAIL
--------------------

``signoff run signoff/redm_eco.toml -j 4`` on the layout of run eco-1 (run
signoff-eco-1, commit d174d86, 64 minutes) failed three checks::

  FAIL  equiv        5 of 6 items passed
        fail registers: 642 of 20590 registers' next states differ from the synthesised netlist: g_engine[0].u_gather_engine.active, ...
  FAIL  rtl          5 of 6 items passed
  FAIL  gatesim      23 of 24 items passed
        fail final/test=guard: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: lane 0 beat 111: 115 cycles after the first beat, expected 118
  SIGNOFF FAIL redm_eco (not signed off): 26 passed; failed: gatesim, equiv, rtl

Cause
-----

We wrote the netlist of each ECO stage's database and compared it with the
guarded synthesized netlist on patterns of a new seed. The database of the
first stage already differed (221 registers on 4,096 patterns). Its netlist
matched the patch file pin for pin, applied as the patch script models it, so
neither the order of the lines nor the names were at fault. With the patch
script's own seed the comparison found no difference.

The patch was wrong where the random patterns could not show it. The script
pairs nets of the two netlists by their values on the patterns, and on 4,096
patterns two different functions that differ only on rare inputs look alike.
The count of changed registers grew with the pattern count (502 at 4,096, 630
at 32,768, 638 at 65,536 and 647 at 262,144), and the patch itself stopped
changing from 65,536 patterns on. The script's final check used the same
patterns as the search, so it could not catch this.

A second fault showed in the register-by-register proof of the next layout.
Both the patch and its check held ``scan_mode`` at 0 as well as ``scan_en``,
so the count flops' reset was taken from the reset synchronizer's output
instead of the reset after the test-mode bypass. The proof found the ten count
flops different in frame 1 with ``scan_mode`` high. Only ``scan_en`` is now
held.

Fixes (commits a0993de and 3573890):

- 262,144 patterns for the search, and four fresh pattern sets for the check.
- Only ``scan_en`` held, because ``scan_mode`` is a real input of both netlists.
- A patch file that gives every changed pin its final net.
- The database's own netlist checked after ``1_patch`` and after finishing.

The stage check was seen to stop on a bad patch. With one ``pin`` line
dropped (``pin _15762_ A eco_net_gate_1``), ``1_patch`` wrote its database,
the check failed and removed it::

  check: 171 endpoints of build/eco_bad/pnr/1_patch.v differ from build/eco/synth/redm.v over 65536 random patterns (20588 registers compared)
    differs: register g_engine[1].u_gather_engine.fifo_count[0]$_DFF_P_
  make: *** [tools/eco.mk:69: build/eco_bad/pnr/1_patch.odb] Error 1

On the layout of run eco-2 the sign-off's failing checks pass (run
eco-2-checks, ``--only equiv,rtl,gatesim,frozen,bench``)::

  PASS  bench        16 of 16 items passed, 55 s
  PASS  equiv        6 of 6 items passed, 248 s
  PASS  frozen       5 of 5 items passed, 258 s
  PASS  rtl          7 of 7 items passed, 752 s
  PASS  gatesim      24 of 24 items passed, 882 s

Equivalence
-----------

``make eco-equiv`` proves the ECO netlist equal to the patched RTL in two
complete steps on the layout of run eco-3 (the same on that of run eco-2):

- The guarded synthesized netlist against the patched RTL, with the guarded
  synthesis's hints: 2,511 of 2,511 compare points, 26 s at 4 threads.
- The ECO final netlist against the guarded synthesized netlist, every
  register paired by name, scan outputs left out and ``scan_en`` held at 0:
  46,597 of 46,597 compare points (539 outputs, 1,930 macro pins and 44,128
  register inputs), 6 s at 4 threads.

Each report must show every point proved with a checked certificate, or the
rule fails. The direct proof of the ECO netlist against the patched RTL ended
INCONCLUSIVE four times (three on the layout of run eco-1, once on an
intermediate layout), with the search for a register relation out of budget at
about 1,500 s and 12,585 registers without a partner. The layout's registers
follow the base's synthesis and the RTL's relation follows the guarded one's,
so the proof goes through the guarded netlist, where the names pair.
