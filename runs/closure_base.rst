Closure of the base revision
===================== ============= ============= =============
ps                    flow before   flow after    sign-off
===================== ============= ============= =============
func SS setup / hold  35.8 / 19.9   35.8 / 19.9   55.1 / 20.8
func FF setup / hold  248.0 / 5.6   248.0 / 5.6   247.7 / 5.4
shift SS setup / hold 3721.7 / -30  3419.4 / 19.9 3477.3 / 20.8
shift FF setup / hold 3843.9 / -23  3682.4 / 5.6  3710.5 / 5.4
===================== ============= ============= =============

The base revision signed off once on the die of the earlier outline (run
signoff-pass2). This pass moves it to the 1.6:1 die of the outline goal,
makes the flow's own timing agree with the sign-off's, keeps hold and setup
margins for the late change, and rebuilds and judges the block through
``make signoff`` from a clean clone. The RTL is unchanged (frozen from commit
60ed3b8).

Outline
-------

The locked limits now hold the die as a goal of at most 51,430 um2. The core
stays 279.936 x 174.960 um. The west and east core margins grow from 2.16 to
3.456 um, so the die is 286.848 x 179.280 um (1.6000:1, 51,426 um2). Macros,
pins, the supply mesh and the bump sites moved with the core. The floorplan
check now fails on a die that is not 1.6:1 and on a core one grid step larger
than the design needs, shown on bad inputs in
``tests/cases/check_floorplan``.

Repeatable layout
-----------------

``make gds`` at 4 and at 8 threads, from the same netlist, wrote
byte-identical ``final.def`` files (build folders ``pnr_t4`` and ``pnr_t8``,
flow of commit afba9a9). With the final flow, the clean clone of commit
2f59c75 built synthesis and layout at 4 threads, and the working tree at 8;
the synthesized netlists and the final DEFs were again byte-identical. So no
thread count is pinned, and every figure in this record holds for either
count.

Slew on the scan_en tree
------------------------

The first sign-off run on the new die (slack, clocks and electrical only)
failed electrical::

  fail slew/func/SS: 34 pins over; worst rebuffer7535/A 0.6954 ns (at most 0.32)

The pins are on a branch of the ``scan_en`` tree that timing repair had
rebuilt from small inverters. Case analysis holds ``scan_en`` and
``scan_mode`` in both modes, and the layout tool then computes no slew on
those nets (43 ps at ``rebuffer7535/A`` with the case held, 738 ps with it
lifted), so its design-rule repair never saw them. The sign-off's timer
computes slews on constant nets too. Every design-rule repair and the stage
reports now lift the case values on those two ports first.

Flow timing against sign-off timing
-----------------------------------

The flow read the extracted SPEF with ``read_spef -corner`` for the slow and
the fast corner. In the layout tool that option names a scene, so the file
reached only the two functional scenes, and the shift scenes were timed with
no wires at all. That made the scan links at the chain heads look 23 ps short.
On the layout of run signoff-pass2:

===================== ============= ============= =============
ps                    flow before   flow after    sign-off
===================== ============= ============= =============
func SS setup / hold  35.8 / 19.9   35.8 / 19.9   55.1 / 20.8
func FF setup / hold  248.0 / 5.6   248.0 / 5.6   247.7 / 5.4
shift SS setup / hold 3721.7 / -30  3419.4 / 19.9 3477.3 / 20.8
shift FF setup / hold 3843.9 / -23  3682.4 / 5.6  3710.5 / 5.4
===================== ============= ============= =============

Worst shift hold path before the fix, flow: ``scan_in[5]`` to
``u_grid_writer.queue_q[2][2]/SI``, -23.1 ps, which the sign-off times at
+51.8 ps. After it the flow's worst is ``scan_in[13]`` to a chain head at
+5.6 ps and the sign-off reads +6.5 ps on that path.

Hold now agrees within 1 ps in both modes at both corners. Setup at SS still
reads 19 ps worse in the flow (about 9% more wire capacitance from the
layout tool's extractor, and about 10 ps on two OA331 stages of the worst
path), and shift setup 28 to 58 ps worse, where the two timers take port
budgets from opposite sides of the reference register's arrival. Each of
these makes the flow more pessimistic. One difference goes the other way:
the layout tool drops one XOR2/XNOR2 arc at FF, which leaves it up to 5 ps
optimistic on hold there, inside the hold margin.

Margins for the late change
---------------------------

A new stage, ``5_repair``, extracts the routed block, repairs slew, setup and
hold on the extracted wires and routes only the nets it touched. Hold is
repaired to +15 ps at FF there. Two trials set the margin before routing:

=========================== ============ ============ ============
trial                       repair-15-15 repair-5-15  final
=========================== ============ ============ ============
hold margin before routing  15 ps        5 ps         5 ps
hold margin after routing   15 ps        15 ps        15 ps
flow setup, SS              +52.9 ps     +52.9 ps     +52.9 ps
flow hold, func FF          +16.6 ps     +16.0 ps     +16.6 ps
placed cells                84,055       83,043       80,089
=========================== ============ ============ ============

The final column adds the second design-rule pass after hold repair and
the parasitics in every scene. The trials still timed the shift scenes with
no wires, so their post-route repair also buffered about 3,000 scan links
that needed nothing. Trial cell counts are taken from the DEF without taps,
the final one from the sign-off. The hold margin costs cells: the layout has
10,095 hold buffers against about 5,600 at a 5 ps margin.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 2f59c75
built the block from synthesis to GDS in about 7 minutes at 4 threads, ran
the whole sign-off in 44 minutes at ``-j 4`` and then the own checks::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS redm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  check-scan-shift: PASS 16 chains
  check-reset-x: PASS rtl and synth
  check-vt: PASS SLVT share 4.6% against at most 35%
  check-idle-power: PASS idle standard-cell power 7.6% of full load, against at most 15%

Floorplan check on the placed DEF: all passed (utilization 51.8%). The
``fft_clk`` figures are the first path of its group in the sign-off's setup
and hold reports of the functional mode.

============================== ================= ========================
figure                         signoff-pass2     closure-signoff
============================== ================= ========================
die, um                        284.256 x 179.280 286.848 x 179.280
die area, um2 (goal 51,430)    50,961            51,426
setup slack, func, SS          +55.1 ps          +60.5 ps
hold slack, func and shift, FF +5.4 ps           +15.4 ps
setup slack, shift, SS         +3.477 ns         +3.490 ns
fft_clk setup, SS / hold, FF   met               +874.2 ps / +16.0 ps
clock slew at TT               26.5 ps           27.6 ps
core_clk latency               291 ps            286 ps
static IR drop, worst rail     1.13 %            1.13 %
power at the workload          60.1 mW           60.4 mW (50.5 mW macros)
placed cells                   75,642            80,089
utilization, routed            53.3 %            53.8 %
wire length                    718 mm            723 mm
arbiter loop, flow, SS         +214 ps           +244 ps
============================== ================= ========================

The run renewed ``runs/signoff.csv``. Notes the command printed:

- Equivalence with the RTL rests on random cycles for 10 of 64,205 compare
  points (the candidate generator's bit counter, ``u_cand_gen.bits_q``).
- The deck ran on 105 of the die's 522 windows.
- Macro timing and power rest on typical-only views and are estimates.
- ASAP7 has no antenna rules.

Equivalence proof
-----------------

The sign-off's rtl check leaves 10 compare points of ``u_cand_gen.bits_q``
to random cycles. The project's own proof covers them: ``make equiv-final``
proves the signed-off routed netlist equal to the RTL with the registers
free, at the outputs and macro pins, and fails unless every point is proved
and the certificate is checked::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
  equivalence complete: 2511 of 2511 compare points proved (539 outputs, 1930 macro pins, 42 sequential inputs), wall 34 s at 4 threads

Without the synthesis hints the same proof ran out of its 1,800 s budget,
and on a copy of the netlist with one gate's function changed it ended
without a proof and the rule failed, as it must.

A release run followed: ``signoff run signoff/redm.toml --release`` on the
same layout in the clean clone (commit 1f37918) gave ``SIGNOFF PASS redm: 29
passed``, with the record check passing against this run's figures.

.. image:: routed.png
