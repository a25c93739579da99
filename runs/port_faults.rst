Five faults at the ports and the layout that follows them
=========================================================

Five rules of the interface specification were seen broken at the ports in
the RTL of commit 2dc6f39, the RTL of release 1.2, so every revision carried
them. ``make fault-bench`` holds a failing test for each
(``runs/fault_tests.rst``). The mends are in commits 5efe081 and abb6c2c,
and the three revisions were laid out again from them.

Causes and mends
----------------

======================================= ======================================== ==========================================
fault                                   cause                                    mend
======================================= ======================================== ==========================================
REs lost at one RE per ``fft_clk``      the classifier holds a block's first RE  16 FIFO entries. The hold is at most 19
cycle while a block start waits         for 7 to 19 core cycles, and 8 entries   core cycles, which fills 15 of the 16
                                        with two-flop pointer synchronizers      (specification, Sizes and margins).
                                        absorb only 3 to 4 ``fft_clk`` cycles
one owner of shared REs loses the rest  ``served_q`` was cleared only when the   ``served_q`` is cleared whenever the
of a block when the other closes        head was served to its last owner, so a  head is popped.
                                        head dropped after the other owner
                                        closed left the first owner masked
a block that ends one or two REs into   the bundle lookahead in flight when a    a block start's load, and a context
an RB leaves the lookahead stale        block start loads the first bundle       fill, drop the lookahead in flight.
                                        overwrote that bundle's slot and used
                                        bit
ring room freed by a drop at a block    the release lands a cycle after closing  arming waits while a release is under
start is not counted for an arming      and the first arming was judged before   way.
there                                   it, and releases go one a cycle
REs sent more than 4 ``fft_clk`` cycles the core's copy of the FFT reset         the FFT reset keeps both pointers and
before an FFT reset are lost            emptied the FIFO's read side and the     writes a cut entry behind the REs
                                        classifier's stages, which held them     already written. The classifier hands
                                        during a block-start wait                the cut to the writer, which aborts
                                                                                 once every earlier RE is written.
======================================= ======================================== ==========================================

The review of the changed plan (design review, PF-1 to PF-11) found two more
faults of the first mend, which abb6c2c answers:

- After a 19-cycle hold the FIFO drains at one RE a cycle, so 17 PDSCH REs
  could reach an empty buffer during and just after a 16-cycle
  ``pdsch_ready`` stall. The classifier now holds every 17th PDSCH RE in a
  row for one cycle.
- A cut entry that found the FIFO full could fall behind an RE sent after the
  reset. A pending cut now goes ahead of every later RE.

Reading the classifier for the pace showed a third: a stage-3 RE that is
both CORESET data and PDSCH was offered to the compactor in every cycle of a
writer-queue stall. Both of its outputs now leave only in the cycle in which
stage 3 moves on.

Tests
-----

``make fault-bench`` on the RTL of 2dc6f39 and of abb6c2c (benches of
9ec5f85, 4 threads)::

    2dc6f39                                     abb6c2c
    FAIL  fifo_hold            locked bench     PASS  fifo_hold            locked bench
    PASS  fifo_pair            locked bench     PASS  fifo_pair            locked bench
    FAIL  fifo_rb              locked bench     PASS  fifo_rb              locked bench
    PASS  shared_close         locked bench     PASS  shared_close         locked bench
    FAIL  bundle_tail          locked bench     PASS  bundle_tail          locked bench
    FAIL  ring_release         locked bench     PASS  ring_release         locked bench
    FAIL  fifo_pair_phase      16 seeds         PASS  fifo_pair_phase      16 seeds
    FAIL  shared_close_phase   24 seeds         PASS  shared_close_phase   24 seeds
    FAIL  reset_cut            seeds 1 2 3      PASS  reset_cut            seeds 1 2 3

The locked bench passes its eleven runs on abb6c2c, with the bound checks.
``make proof-grid-writer`` and ``make proof-writer-rules`` pass on the new
writer and classifier, and ``make restart-bench`` passes with the late-mask
bad input moved from 52 to 200 cycles, since two-RE blocks now first overflow
the 16 entries about 100 core cycles after a release (dc37b58).

The sign-off's mutant draw on abb6c2c (``signoff run --only
coverage,mutants``) passed at 90.0% of all drawn mutants and 85.0% of the
control draw. Survivor 1 (the reset value of ``last_started_q`` inverted) is
equivalent, because arming sets the register before any read of it.
Survivors 96, 97 and 102 get tests of their own in ``make fault-bench``
(``runs/mutant_tests.rst``), which are extra benches and do not count in the
sign-off's draw. Survivor 17 stays as before.

Layout
------

The RTL change adds about 1,150 flops (16 FIFO entries of 142 bits against 8
of 141), so the three revisions were laid out again from synthesis, at the
flow's default four threads.

============================== ========= ============== ======== ======= ============================================
run                            commit    setup SS, flow hold FF   DRC     result
============================== ========= ============== ======== ======= ============================================
port-faults-trial              5efe081   +36.8 ps       +16.9 ps 0       die 290.304 x 181.440 um (52,673 um2), over
                                                                         the outline goal of 51,430 um2
port-faults-margins            (note)    +49.2 ps       +16.8 ps 0       margins of 1.08 um: every macro 24 nm off the
                                                                         row grid, 20 bank port cells outside their
                                                                         channel (floorplan check)
port-faults                    7edac19   +45.1 ps       +17.0 ps 0       die 286.848 x 179.280 um, floorplan check
                                                                         passes
============================== ========= ============== ======== ======= ============================================

Run port-faults-margins used the margins of 7edac19 without its macro
grid change, from an uncommitted working tree.

The first layout sized the core at 52% after the scan swap, as the flow
does, and grew the die past the outline goal of the specification, which was
fixed at RTL freeze. The core now grows into the margins instead: 1.08 um
north and south and 1.728 um west and east, against 2.16 and 3.456 um, so the
die is the one of the RTL freeze. With the core's edge at 1.08 um the placer
moved every macro by 24 nm to reach the M4 track grid, which put it off the
row grid and out of its channel fence. Macro origins now stand on the die's
2.16 um grid, which with the old margins is the same place as before::

    PASS utilization 53.0% of the core with cells, taps and macros, target 52% within 2 points
    PASS core one 2.16 um step lower would hold the design at 54.3%, over the 52% target
    PASS bank rows lie along the south and north core edges, gaps 1.08 0.12 um
    PASS 0 of 589 bank port and wrapper cells outside their bank's channel
    PASS chains of 1299 to 1372 flops, best split by clock gives 1372

Guarded and metal-only revisions
--------------------------------

The ECO stage on the new base moved 67 and resized 54 base cells (121 in the
sign-off's goal, which counts a cell both moved and resized twice, against at
most 200; 110 distinct cells) and removed 16. Both steps of
the proof are complete::

    equivalence complete: 2535 of 2535 compare points proved (539 outputs, 1930 macro pins, 66 sequential inputs)
    equivalence complete: 48957 of 48957 compare points proved (539 outputs, 1930 macro pins, 46488 sequential inputs)

The metal-only stage first missed setup badly, because the guarded netlist
of the new base is built differently around the configuration decoder:

============== ========== ============ ========================================================
run            gates      setup SS     cause and change
============== ========== ============ ========================================================
meco-new-1     135        -497.6 ps    the clear's write is an AND5 with ``~w0_q[28]`` as an
                                       input of its own, which the patch did not recognise, so
                                       it built the twenty-bit zero test from the registers on
                                       spares up to 92 um away (16 endpoints, 31 slew misses)
meco-new-2     84         -307.4 ps    the decode shared. The generic enable of six flags read
                                       the clear's write through five spare gates after that
                                       AND5 had gained eight loads (310 ps slew)
meco-new-3     66         +11.4 ps     six flags masked at their OA331's event input, which
                                       the mask holds at 0 through two spare gates
============== ========== ============ ========================================================

The worst path of meco-new-2::

    u_cfg_decoder.w0_q[27]$_DFFE_PP_/QN ... u_cfg_decoder._05566_/Y (AND5x1, fanout 12, slew 310 ps)  893.9
    spare_42_nand2x1_1 / spare_44_aoi21x1_1 / spare_0_invx1_1 / spare_50_nand2x1_1 / spare_0_invx1_0 1551.1
    u_cfg_decoder.flags_q[6]$_DFF_P_/D                                      slack -307.4 (VIOLATED)

In meco-new-3 the patch finds, by simulation, an input of each flag's
next-state gate at which a held value gives the masked next state (the flag
kept, its clear and the reset still acting). The netlist check finds no
differing endpoint over 65,536 patterns, and the sign-off's equivalence check
proves the revision against its RTL.

The first sign-off of the metal-only revision, with meco-new-3's patch
(fd9508c), failed two checks::

    FAIL  equiv        5 of 6 items passed
        fail registers: 6 of 21806 registers' next states differ from the synthesised netlist: u_cfg_decoder.flags_q[0], u_cfg_decoder.flags_q[1], u_cfg_decoder.flags_q[4], u_cfg_decoder.flags_q[5], u_cfg_decoder.flags_q[6] and 1 more
    FAIL  rtl          5 of 6 items passed
    SIGNOFF FAIL redm_meco (not signed off): 27 passed; failed: equiv, rtl

The OA331 of each of those flags reads the event on A1 and on B1, and the
patch held A1 alone. Its search on random patterns took that as enough,
because the state in which the two differ (an event in the cycle of the
flag's clear, with the flag set) is rare among them, and so is the netlist
check's. Run meco-new-4 (8f63518) holds every input on the event's net:
66 spare gates, setup +11.6 ps at SS in the flow. A strict proof of its
final netlist against the synthesized patched RTL, registers paired by name
and the unused spare cells left out as in the guarded revision's second
step, is complete::

    drop_spares: 773 spare cells left out of final_ports.v, each driving only spare cells or scan inputs, and 41 of their nets tied low
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

Sign-off
--------

Each level ran ``make signoff-<level> SIGNOFF_ARGS=--record`` in the working
build, which runs the floorplan check and the own checks after the
sign-off::

    SIGNOFF PASS redm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS redm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS redm_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-idle-power: PASS idle standard-cell power 9.3% of full load, against at most 15%

============================== ============== ============== ============== ==============
figure                         1.2 base       base           1.2 guarded    guarded
============================== ============== ============== ============== ==============
setup, SS                      +40.8 ps       +47.1 ps       +38.1 ps       +36.8 ps
hold, FF                       +16.7 ps       +17.0 ps       +16.7 ps       +17.0 ps
cell area                      13,083.3 um2   13,663.4 um2   13,120.1 um2   13,711.8 um2
placed cells                   73,148         75,551         73,528         76,056
power at the workload          60.326 mW      60.552 mW      60.379 mW      60.611 mW
idle standard-cell power       9.4 %          9.3 %          9.4 %          9.3 %
hold buffers                   2,307          1,897          2,318          1,903
moved or resized (goal 200)                                  35             121
============================== ============== ============== ============== ==============

The metal-only revision (run port-faults-meco-signoff, 8f63518) signs off
with setup +14.8 ps at SS against release 1.2's +13.6 ps, hold +16.8 ps at
FF, 0 cells moved or resized, power 60.611 mW, SLVT 5.4 % and idle power
9.3 % (0.833 of 8.914 mW).

Not run: a release run from a clean clone (``--release``), and the doubled
flag-mask trial (``make meco-trial``) on the new layout. The sign-offs ran
with other runs beside them on the same machine.
