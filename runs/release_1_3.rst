Release 1.3
===========

Release 1.3 is commit a742486: the RTL of 15caa83 (block starts that no
longer hold the block's first RE) and its three layouts, with the
documents of that commit. We cloned it into ``/work/release13``, next to
the locked files, with an empty build folder and an empty ``HOME``, and ran
(run release-1.3)::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14

It rebuilt the base from synthesis to GDS, the guarded revision by the ECO
stage with both proofs, and the metal-only revision by its metal stage, and
gave SIGNOFF PASS with the release bars at all three levels, each followed
by the floorplan check and the own checks. The whole target ended with
status 0 after 2 hours 33 minutes. Each level's lock check compared the
locked files, and each record check compared the level with the figures in
``runs/signoff.csv``. All three final DEFs are byte-identical to those of
the working build of runs block-start-signoff, block-start-eco-signoff and
block-start-meco-signoff (``build/pnr``, ``build/eco/pnr``,
``build/meco/pnr``), so the layout picture of ``runs/block_start.rst``
(``runs/routed_block_start.png``) is this release's. ``make handoff`` then
ran in the same clone.

======================== =============== =============== ===============
figure (sign-off report) ``redm``        ``redm_eco``    ``redm_meco``
======================== =============== =============== ===============
verdict                  PASS, 29 checks PASS, 30 checks PASS, 30 checks
setup, SS, func          +67.6 ps        +37.2 ps        +37.2 ps
hold, FF, func and shift +16.8 ps        +16.8 ps        +17.0 ps
setup, SS, shift         +3.597 ns       +3.509 ns       +3.508 ns
port registers, func SS  11.4 ps         11.4 ps         11.5 ps
power at the workload    60.905 mW       60.961 mW       60.961 mW
static IR drop           1.05 %          1.05 %          1.05 %
placed cells             77,849          78,254          78,254
moved / resized          --              20 / 45         0 / 0
record check             16 of 16        17 of 17        18 of 18
mutants, all (bench)     27 of 30        26 of 30        28 of 30
mutants, control (bench) 16 of 20        17 of 20        17 of 20
idle power (own check)   8.8 %           8.8 %           8.8 %
SLVT share (own check)   7.5 %           7.6 %           7.6 %
======================== =============== =============== ===============

The port-register figure is the clocks check's item
``port_skew/func/SS/core_clk`` (limit 50.9 ps). The mutant rows count the
design's own bench alone, which is what a release judges (bars 26 of 30 and
14 of 20); the guarded level meets the first bar with no mutant to spare.
The metal-only level counts its 8 renamed spare flops as 8 cells added and
8 removed.

Base level
----------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  slack        36 of 36 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1083 s
    PASS  clocks       16 of 16 items passed, 1299 s
    PASS  ir           2 of 2 items passed, 1454 s
    PASS  routing      6 of 6 items passed, 1500 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS redm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-vt: PASS SLVT share 7.5% against at most 35%
    check-idle-power: PASS idle standard-cell power 8.8% of full load, against at most 15%

Guarded level
-------------

::

    equivalence complete: 2535 of 2535 compare points proved (539 outputs, 1930 macro pins, 66 sequential inputs), wall 43 s at 4 threads
    equivalence complete: 48972 of 48972 compare points proved (539 outputs, 1930 macro pins, 46503 sequential inputs), wall 4 s at 4 threads
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  frozen       5 of 5 items passed, 546 s
    PASS  mutants      2 of 2 items passed, 546 s
    PASS  slack        36 of 36 items passed, 824 s
    PASS  drc          3 of 3 items passed, 1382 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS redm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-vt: PASS SLVT share 7.6% against at most 35%
    check-idle-power: PASS idle standard-cell power 8.8% of full load, against at most 15%

Metal-only level
----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 435 s
    PASS  frozen       6 of 6 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 561 s
    PASS  slack        36 of 36 items passed, 899 s
    PASS  drc          3 of 3 items passed, 1351 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS redm_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-vt: PASS SLVT share 7.6% against at most 35%
    check-idle-power: PASS idle standard-cell power 8.8% of full load, against at most 15%

The strict paired proof of the metal-only netlist against its synthesized
RTL is not a step of ``make signoff`` and was not run in this clone; it ran
on the same layout in the working build (``runs/block_start.rst``).

Hand-off
--------

``make handoff`` in the same clone ended with status 0 after 7 minutes. It
wrote GDS, LEF, a Liberty view and a SPEF for each corner, the logical and
supply netlists, both SDCs and a checksum list for each revision, each
corner's timing view in a session of its own from constraints without
``set_driving_cell``, and read them back::

    check_lef: redm.lef is 286.848 x 179.280 um with 759 signal pins equal to the ports of redm.v and supplies VDD and VSS; both SDCs read without a warning
    check_corner SS: redm_ss.spef annotates all 80177 nets with a load (83 nets without a load and 752 open outputs have no wire); redm_ss.lib has all 759 ports with their directions
    check_corner SS: redm_ss.spef annotates all 80582 nets with a load (83 nets without a load and 752 open outputs have no wire); redm_ss.lib has all 759 ports with their directions
    check_corner SS: redm_ss.spef annotates all 80650 nets with a load (83 nets without a load and 684 open outputs have no wire); redm_ss.lib has all 759 ports with their directions

The three SS lines are the base, guarded and metal-only revisions; TT and
FF read the same counts. Every Liberty view and LEF of the clone is
byte-identical to the working build's. The GDS files differ from the working
build's only in the time stamps of their library and cell records (a record
by record comparison with those two record types masked, run by hand on the
base's and metal-only revision's final GDS and the base's hand-off GDS).
``make view-compare`` in the clone printed the same differences between the
revisions as the integration notes give.

Mutant survivors
----------------

At a release only the design's own bench counts. Its survivors were:

========== ============================== ======================
level      all (30 drawn)                 control (20 drawn)
========== ============================== ======================
base       12, 14, 17                     96, 97, 98, 103
guarded    2, 12, 14, 17                  96, 98, 103
metal-only 12, 17                         96, 98, 103
========== ============================== ======================

- 12 (``rtl/redm.v:127``, ``gather_hold_q - 2'd1`` with a constant bit
  inverted): the hold count never runs down, so the gather and reorder
  buffer clock gates stay open. Only the bound check of clock gates at rest
  sees it, which is an extra bench (``runs/equivalence.rst``, where it was
  survivor 11).
- 14, 96, 97, 98 and 103 are killed by tests of ``make fault-bench`` and
  ``make restart-bench``, which are not sign-off benches
  (``runs/mutant_tests.rst``).
- 17 changes no grid writer output under two input rules that are proved on
  their drivers; the two proofs are not joined at the top (README, Open).
- 2 (the reset value of ``u_grid_writer.last_started_q`` inverted) is
  unreachable by reasoning, since an arming sets the register before any
  read of it (``runs/port_faults.rst``, where it was survivor 1). No proof
  of it was run.
