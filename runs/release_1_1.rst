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

Running when this record was written.
