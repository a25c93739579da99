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
It simulates both on 4,096 random patterns with registers, macro outputs and
inputs drawn by name, and finds the 502 registers whose next state changed
(the arbiter's pointers and bank registers, and the engines' window and
request registers through the grants) and the ten new ones. The kept patch
puts one gate after each of the 72 request nets that the guard masks, with
its side inputs copied from the guarded netlist, and copies the count flops'
own logic. Six base gates became dead and were removed. A re-simulation of the
patched netlist against the guarded netlist must find no difference on any
register, macro input or output, or the stage stops; it found none.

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
(specification, late change). Each count flop takes the leaf of the nearest
scan flop on that gate's tree (``clknet_leaf_141__09850_``,
``clknet_leaf_151__09850_`` and ``clknet_leaf_154__09850_``) and is placed in
front of that flop in its chain: chain 1 grows from 1,367 to 1,373 flops and
chain 11 to 1,371. The equivalence of the clocking is part of the sign-off's
equiv check, which proves clock gates as enables.

Layout
------

The stage removes the fill, inserts the patch, places the new cells beside
the arbiter and routes the touched nets again (``2_route``). Repair on
extracted wires then runs in rounds (``3_repair``), with every cell whose
width does not change locked during legalization, and gives back threshold
swaps of base cells wherever the slack allows (27 given back, 32 kept).
Fill and the final views follow (``4_finish``). Each stage saves its
database. The whole stage takes about 3 minutes at 4 threads, and a second
build gave a byte-identical netlist.

=========================== ============= ============== =============
figure (flow's report)      base          after routing  ECO final
=========================== ============= ============== =============
setup WNS, SS, func         +52.9 ps      -158.1 ps      +36.7 ps
setup TNS, SS, func         0             -13,179 ps     0
hold WNS, FF, both modes    +16.6 ps      +16.3 ps       +16.3 ps
arbiter loop slack, SS      +244.4 ps     +24.6 ps       +59.3 ps
slew violations             0             0              0
DRC markers, antennas       0, 0          0, 0           0, 0
=========================== ============= ============== =============

The worst setup path after repair runs from
``u_grid_writer.out_bank_q[3]`` through the mask and the round-robin search
to ``g_engine[2].u_gather_engine.done`` (+36.7 ps in the flow). The arbiter
loop keeps +59.3 ps of the 100 ps that the base reserved for the change.

============================ ===================
change against the base      count
============================ ===================
cells added                  594 (358 patch, 236 repair)
cells removed                6
cells moved                  23
cells resized                88
moved or resized (sign-off)  111 (limit 200)
nets rerouted                793 (1,389 by the sign-off's count)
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

Whole sign-off: FAIL
--------------------

``signoff run signoff/redm_eco.toml -j 4`` on this layout (run
signoff-eco-1, commit d174d86, 64 minutes) failed three checks::

  PASS  frozen       5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  goals        3 of 3 items passed
  FAIL  equiv        5 of 6 items passed
        fail registers: 642 of 20590 registers' next states differ from the synthesised netlist: g_engine[0].u_gather_engine.active, ...
  FAIL  rtl          5 of 6 items passed
        fail registers: 640 of 20588 registers' next states differ from the RTL: g_engine[0].u_gather_engine.active, ...
  FAIL  gatesim      23 of 24 items passed
        fail final/test=guard: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: lane 0 beat 111: 115 cycles after the first beat, expected 118
  SIGNOFF FAIL redm_eco (not signed off): 26 passed; failed: gatesim, equiv, rtl

Setup +50.3 ps at SS, hold +15.4 ps at FF in both modes, 111 cells moved
or resized, gather throughput 3.436 REs a cycle on the patched RTL, DRC,
LVS, IR drop and power passed. The guarded synthesized netlist passed the
guard run in gate-level simulation; the final netlist fails it exactly as
the base RTL does. So the layout does not carry the guard, although the
patch tool's re-simulation of its own patched netlist against the guarded
netlist found no difference. The fault therefore lies between the patch
file and the database (the way ``eco/1_patch.tcl`` applies it) or in a later
stage, and has not been found. The misses stand in ``signoff/pending``.

Equivalence
-----------

- The guarded synthesized netlist is proved equal to the patched RTL in full
  (``make equiv-synth`` on it: 2,511 of 2,511 compare points, 39 s at 4
  threads).
- The direct proof of the ECO netlist against the patched RTL (``make
  eco-equiv``) ended INCONCLUSIVE three times: with the base's synthesis
  hints, with the guarded synthesis's, and with both, each time with the
  search for a register relation out of budget at about 1,500 s and 12,585
  registers without a partner. Every clock gate of the ECO netlist clocks
  the same registers as its namesake in the guarded netlist, so the gates'
  names are not the cause. Given the sign-off's result above, the proof
  could not have succeeded on this layout.

Not done: the own checks and the hand-off views were not judged as the
guarded revision's, since its layout does not sign off. The views were built
and read back (``build/eco/handoff``) and compared with the base's in the
integration notes.
