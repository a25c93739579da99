Release 1.2
===========

Release 1.2 is commit 37fc391. We cloned it into ``/work/release12``, next
to the locked files, with an empty build folder and an empty ``HOME``, and
ran (run release-1.2)::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=14

It rebuilt the base from synthesis to GDS, the guarded revision by the ECO
stage with both proofs, and the metal-only revision by its metal stage, and
gave SIGNOFF PASS with the release bars at all three levels, each followed
by the floorplan check and the own checks. Each level's lock check compared
the locked files, and each record check compared the level with the
figures in ``runs/signoff.csv``. All three final DEFs are byte-identical to
those of the working builds of runs hold-missed-signoff,
eco-hold-missed-signoff and meco-3-signoff (``build/pnr19b``,
``build/eco19/pnr``, ``build/meco19/pnr``). ``make handoff`` then ran in the
same clone.

======================== =============== =============== ===============
figure (sign-off report) ``redm``        ``redm_eco``    ``redm_meco``
======================== =============== =============== ===============
verdict                  PASS, 29 checks PASS, 30 checks PASS, 30 checks
setup, SS, func          +40.8 ps        +38.1 ps        +13.6 ps
hold, FF, func and shift +16.7 ps        +16.7 ps        +16.7 ps
setup, SS, shift         +3.446 ns       +3.446 ns       +3.446 ns
port registers, func SS  9.7 ps          9.7 ps          9.7 ps
power at the workload    60.326 mW       60.379 mW       60.380 mW
placed cells             73,148          73,528          73,528
moved / resized          --              8 / 27          0 / 0
record check             16 of 16        17 of 17        18 of 18
idle power (own check)   9.4 %           9.4 %           9.4 %
SLVT share (own check)   5.6 %           5.7 %           5.7 %
======================== =============== =============== ===============

The port-register figure is the clocks check's item
``port_skew/func/SS/core_clk`` (limit 50.9 ps). The metal-only level counts
its 8 renamed spare flops as 8 cells added and 8 removed.

Base level
----------

The base's sign-off took 35 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 501 s
    PASS  slack        36 of 36 items passed, 1035 s
    PASS  mutants      2 of 2 items passed, 1769 s
    PASS  drc          3 of 3 items passed, 1910 s
    PASS  clocks       16 of 16 items passed, 1967 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS redm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-vt: PASS SLVT share 5.6% against at most 35%
    check-idle-power: PASS idle standard-cell power 9.4% of full load, against at most 15%

Guarded level
-------------

::

    equivalence complete: 2511 of 2511 compare points proved (539 outputs, 1930 macro pins, 42 sequential inputs)
    equivalence complete: 46597 of 46597 compare points proved (539 outputs, 1930 macro pins, 44128 sequential inputs)
    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 635 s
    PASS  frozen       5 of 5 items passed, 866 s
    PASS  slack        36 of 36 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1727 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS redm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-vt: PASS SLVT share 5.7% against at most 35%
    check-idle-power: PASS idle standard-cell power 9.4% of full load, against at most 15%

Metal-only level
----------------

::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 518 s
    PASS  frozen       6 of 6 items passed, 669 s
    PASS  slack        36 of 36 items passed, 838 s
    PASS  mutants      2 of 2 items passed, 1658 s
    PASS  drc          3 of 3 items passed, 1696 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS redm_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-vt: PASS SLVT share 5.7% against at most 35%
    check-idle-power: PASS idle standard-cell power 9.4% of full load, against at most 15%

The whole target ended with status 0 after 3 hours 18 minutes.

Hand-off
--------

``make handoff`` in the same clone ended with status 0 after 12 minutes. It
wrote GDS, LEF, a Liberty view and a SPEF for each corner, the logical and
supply netlists, both SDCs and a checksum list for each revision, each
corner's view in a session of its own, and read them back::

    check_lef: redm.lef is 286.848 x 179.280 um with 759 signal pins equal to the ports of redm.v and supplies VDD and VSS; both SDCs read without a warning
    check_corner SS: redm_ss.spef annotates all 75569 nets with a load (66 nets without a load and 746 open outputs have no wire); redm_ss.lib has all 759 ports with their directions
    check_corner SS: redm_ss.spef annotates all 75949 nets with a load (67 nets without a load and 746 open outputs have no wire); redm_ss.lib has all 759 ports with their directions
    check_corner SS: redm_ss.spef annotates all 76031 nets with a load (68 nets without a load and 663 open outputs have no wire); redm_ss.lib has all 759 ports with their directions

The three SS lines are the base, guarded and metal-only revisions. TT and FF
read the same counts, and the LEF check gave the same line for each
revision. The metal-only revision has 83 fewer open outputs, one for each
spare gate that it uses; its spare flops already drove the scan chains.

Trial in a clone under ``/var/cache``
=====================================

Before the release run, each level was run alone with the release bars in
a clone outside the workspace, where the lock check had nothing to compare.

Clone
-----

We cloned commit 1eb2cc6 into an empty folder under ``/var/cache`` with an
empty build folder and an empty ``HOME`` (run release-1.2-trial). Its
differences from the release candidate are records and documents alone.
The clone lies outside the project's workspace, so the sign-off's lock check
found no locked files to compare and reported N/A. ``signoff lock`` in the
working tree passed ("0 of 223 locked files are missing or changed"). A
release run proper must be made from a clone whose parent folder holds the
locked files, as release 1.1's was.

Base level
----------

``make signoff SIGNOFF_LEVELS=redm SIGNOFF_ARGS=--release SIGNOFF_JOBS=12``
built the base from synthesis to GDS, ran the whole sign-off with the
release bars, the floorplan check and the own checks. It ended with status
0 after 83 minutes. The base's final DEF is byte-identical to the working
build's (``build/pnr19b``)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  coverage     3 of 3 items passed, 377 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  slack        36 of 36 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 2128 s
    PASS  mutants      2 of 2 items passed, 2236 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS redm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-vt: PASS SLVT share 5.6% against at most 35%
    check-idle-power: PASS idle standard-cell power 9.4% of full load, against at most 15%

The record check compared the base with the figures of run
hold-missed-signoff and found all 16 within their bounds.

Guarded level
-------------

In the same clone, ``make eco-gds eco-equiv`` rebuilt the guarded layout
byte-identical to the working build's (``build/eco19/pnr``) and completed
both proofs (2,511 and 46,597 compare points). ``make signoff
SIGNOFF_LEVELS=redm_eco SIGNOFF_ARGS=--release SIGNOFF_JOBS=14`` then ended
with status 0 after 52 minutes::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  equiv        6 of 6 items passed, 531 s
    PASS  frozen       5 of 5 items passed, 722 s
    PASS  slack        36 of 36 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 1676 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS redm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-vt: PASS SLVT share 5.7% against at most 35%
    check-idle-power: PASS idle standard-cell power 9.4% of full load, against at most 15%

Metal-only level
----------------

The clone was then moved forward to 66d64f9, whose differences from 1eb2cc6
lie in ``runs/``, ``doc/`` and the README alone, so that the record check
reads the metal-only revision's record. ``make meco-gds`` rebuilt the
metal-only layout byte-identical to the working build's
(``build/meco19/pnr``), with the committed frozen table.

``make signoff SIGNOFF_LEVELS=redm_meco SIGNOFF_ARGS=--release
SIGNOFF_JOBS=15`` ended with status 0 after 50 minutes::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  equiv        6 of 6 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 738 s
    PASS  frozen       6 of 6 items passed, 840 s
    PASS  slack        36 of 36 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1919 s
    PASS  clocks       16 of 16 items passed, 2079 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS redm_meco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    check_floorplan: all passed
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-vt: PASS SLVT share 5.7% against at most 35%
    check-idle-power: PASS idle standard-cell power 9.4% of full load, against at most 15%

Not run
-------

- The strict register-by-register proof of the metal-only revision is not a
  make target of the release. It was run by hand on the working build
  (``runs/metal_eco.rst``).
