Release 1.2 trial in a clean clone
==================================

Release 1.2 is not yet released. This record holds the runs of its bars in
a clean clone that were made so far, level by level.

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

- ``make handoff`` for the three revisions in one target. The metal-only
  revision's views were written and read back in the working build
  (``runs/metal_eco.rst``).
- One ``make signoff SIGNOFF_ARGS=--release`` of all three levels, about
  four hours.
