Release 1.1
===========

We ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` in a clean
clone of commit e07303b with an empty build folder, followed by ``make
handoff``. The run built the base from synthesis to GDS, ran the base level's
whole sign-off with the release bars, the floorplan check and the own
checks, then the guarded revision by the ECO stage, its proof, its sign-off
and its checks. The base's final DEF is byte-identical to the working
build's at 858cd0d.

Base level
----------

::

  SIGNOFF PASS redm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       16 of 16 items passed
  check_floorplan: all passed
  check-scan-shift: PASS 16 chains
  check-reset-x: PASS rtl and synth
  check-vt: PASS SLVT share 4.5% against at most 35%
  check-idle-power: PASS idle standard-cell power 7.6% of full load, against at most 15%

The figures equal those of run record-1.1-base: setup +43.5 ps at SS, hold
+3.1 ps at FF (an SRAM data input, see the README), power 60.373 mW, cell
area 13,087 um2, 704,296 um of wire. The DRC deck ran on 105 of the die's
522 windows, as the sign-off samples them. The whole base level, from an
empty build folder to the end of its own checks, took 104 minutes at eight
sign-off jobs.

Guarded level
-------------

The ECO stage rebuilt the guarded layout byte-identical to the working
build's (58 cells moved, 134 resized, 160 distinct), and ``make eco-equiv``
completed both proofs. Then::

  SIGNOFF PASS redm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  frozen       5 of 5 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       17 of 17 items passed
  check_floorplan: all passed
  check-scan-shift: PASS 16 chains
  check-reset-x: PASS rtl and synth
  check-vt: PASS SLVT share 4.8% against at most 35%
  check-idle-power: PASS idle standard-cell power 7.7% of full load, against at most 15%

The figures equal those of run record-1.1-eco: setup +43.5 ps at SS, hold
+13.2 ps at FF in both modes, power 60.431 mW, 192 moved or resized against
the goal of 200. Every check that record-1.1-eco left out (function,
proofs, crossings, grid, IR drop, DRC, LVS) passed here.

``make signoff`` ended with status 0 after 196 minutes (18:17 to 21:33 on
one machine, eight sign-off jobs, nothing else running after the first half
hour). ``make handoff`` followed in the same clone and ended with status 0 after
11 minutes. It wrote GDS, LEF, Liberty and SPEF for SS, TT and FF, the
netlists and both SDCs of each revision, and read them back::

  check_lef: redm.lef is 286.848 x 179.280 um with 759 signal pins equal to the ports of redm.v and supplies VDD and VSS; both SDCs read without a warning
  check_corner SS: redm_ss.spef annotates all 77412 nets with a load (60 nets without a load ...)   base
  check_corner SS: redm_ss.spef annotates all 77794 nets with a load (61 nets without a load ...)   guarded

The TT and FF lines of both revisions read the same.
