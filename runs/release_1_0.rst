Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit
c17e9a1 with an empty build folder. It built the base from synthesis to GDS,
the guarded revision by the ECO stage (both final DEFs byte-identical to the
working build), proved the ECO netlist (``make eco-equiv``), and ran each
level's whole sign-off with the release bars, the floorplan check and the own
checks::

  SIGNOFF PASS redm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  check_floorplan: all passed
  check-scan-shift: PASS 16 chains
  check-vt: PASS SLVT share 4.6% against at most 35%
  check-idle-power: PASS idle standard-cell power 7.6% of full load, against at most 15%
  SIGNOFF PASS redm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  check_floorplan: all passed
  check-scan-shift: PASS 16 chains
  check-reset-x: PASS rtl and synth
  check-vt: PASS SLVT share 4.8% against at most 35%
  check-idle-power: PASS idle standard-cell power 7.7% of full load, against at most 15%

The guarded revision's release run: setup +47.9 ps at SS, hold +14.0 ps at
FF in both modes, IR drop 1.13 %, 54 cells moved and 125 resized (goal 179
of 200), frozen, equiv, rtl and gatesim (with the guard run) pass. The
``record`` check compared both levels with ``runs/signoff.csv``; the
guarded revision's rows were written by run record-eco-3, because a release
run cannot record.

Not done in this run: the hand-off views were built from the same layouts in
the working build, not in the clone. The mutant survivors are listed in the
README.
