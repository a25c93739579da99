Hand-off views
==============

``make handoff`` writes the views that chip integration takes into
``build/handoff`` and reads each of them back. We ran it on the final database
of the layout at commit 2f59c75 (the layout that signed off in run
closure-signoff, with the 1.6:1 die), with 4 threads. The whole target took
about 2 minutes. The first run of this target, on the layout of commit
2cffa9d, gave the same checks on the earlier outline.
The make rules are in ``tools/handoff.mk`` and the scripts in
``flow/handoff_*.tcl``.

Views
-----

===================  ===========  ==================================================
File                 Bytes        Content
===================  ===========  ==================================================
``redm.gds``         163,620,894  Copy of the merged GDS, compared byte for byte
``redm.v``            16,459,109  Logical netlist, no supply pins
``redm_pg.v``         59,235,434  Netlist with VDD and VSS on every cell
``redm.lef``             124,368  Abstract of the block
``redm_func.sdc``        340,395  Functional constraints
``redm_shift.sdc``       340,531  Scan shift constraints
``redm_ss.lib``        1,831,312  Timing model, SS 0.63 V 100 C
``redm_tt.lib``        1,885,100  Timing model, TT
``redm_ff.lib``        1,840,631  Timing model, FF
``redm_ss.spef``     107,932,216  Parasitics read with the SS model
``redm_tt.spef``     107,932,311  Parasitics read with the TT model
``redm_ff.spef``     107,932,415  Parasitics read with the FF model
``SHA256SUMS``               931  Checksums of the files above
===================  ===========  ==================================================

- ``redm.v`` is the usual form for the top's synthesis, timing and
  simulation. It leaves out the fillers, taps and decaps, which have no timing
  view. ``redm_pg.v`` keeps every cell with its supplies for LVS.
- The abstract is 286.848 x 179.280 um. It has the 759 signal pins with the
  shapes and layers of the layout (671 on M4 and M6 at the east and west
  edges, 88 on M5 and M7 at the north edge), VDD and VSS on the M9
  straps, and an obstruction over the whole block on M1 to M9 and on the
  threshold implant layers.
- Both SDCs are written by the tool from one session that holds SS, TT and FF,
  after reading the project's constraints with the clock tree built. The port
  delays therefore count from the registers that ``at_mean_arrival`` picked
  for all three corners (on the first run
  ``g_lane[4].u_reorder_buffer.port_data[0]`` for ``core_clk`` and
  ``u_fft_fifo.gap_pending_q`` for ``fft_clk``). Driving cells,
  loads, derates and exceptions are kept as the block was timed. The comments
  above the exceptions are lost in writing, so their reasons stay in
  ``constraints/``.
- Each corner has a session of its own with only that corner's libraries
  loaded. It extracts the final database, writes the SPEF, reads it back and
  writes the timing model of the functional mode. The model's constraints are
  a run-time copy of ``constraints/redm_func.sdc`` and its common file without
  the ``set_driving_cell`` lines.
- ASAP7 has one set of extraction rules, so the three SPEFs come from the same
  rules file. They are not byte-identical. Some nets differ in the node
  numbering of their resistor networks and in the last printed digit, but every
  net's total capacitance was the same in all three on the first run (121.984
  pF in sum), and a second run of one corner gave the same file byte for
  byte. Neither was repeated on this layout.

The models follow the corners as expected, so no corner carries another's
clock-to-output:

=========================================  =======  =======  =======
First table entry, zero slew (ps)          SS       TT       FF
=========================================  =======  =======  =======
``core_clk`` to ``pdsch_valid``, rise      492.8    357.9    281.5
``pdsch_ready`` setup                      73.5     43.0     29.7
``pdsch_ready`` hold                       140.1    107.7    90.9
=========================================  =======  =======  =======

Checks
------

Each check is a session of its own, and a failure stops the target.

- The abstract is read in openroad with the technology and cell LEFs, beside
  ``redm.v``. Its pins must equal the netlist's ports by name and direction,
  every pin needs a shape on a routing layer, the supplies must be VDD and VSS,
  the size must equal the DIEAREA of the final DEF, and every routing layer up
  to M9 must be obstructed. Both SDCs are then read onto the netlist, and any
  warning fails.
- For each corner, OpenSTA reads that corner's cell and SRAM views,
  ``redm.v`` and the corner's SPEF. Every net with a load must be annotated.
  The model is then read, and it must hold every port of the netlist with the
  netlist's direction.

Results::

  check_lef: redm.lef is 286.848 x 179.280 um with 759 signal pins equal to the ports of redm.v and supplies VDD and VSS; both SDCs read without a warning
  check_corner SS: redm_ss.spef annotates all 83256 nets with a load (61 nets without a load and 0 open outputs have no wire); redm_ss.lib has all 759 ports with their directions
  check_corner TT: redm_tt.spef annotates all 83256 nets with a load (61 nets without a load and 0 open outputs have no wire); redm_tt.lib has all 759 ports with their directions
  check_corner FF: redm_ff.spef annotates all 83256 nets with a load (61 nets without a load and 0 open outputs have no wire); redm_ff.lib has all 759 ports with their directions

The 61 nets are the unused CON outputs of full adders, which carry no wire, so
extraction writes nothing for them. On the layout before this one there were
also 3 CON pins with no net at all, and the check counts those apart.

Guarded revision
----------------

``make handoff`` at commit c0c4599 builds the guarded revision's views into
``build/eco/handoff`` from the final database of the ECO layout of run eco-3,
with the same rules and checks (``make handoff-redm_eco`` alone took about
2 minutes at 4 threads). The abstract is byte-identical to the base's.
Results::

  check_lef: redm.lef is 286.848 x 179.280 um with 759 signal pins equal to the ports of redm.v and supplies VDD and VSS; both SDCs read without a warning
  check_corner SS: redm_ss.spef annotates all 83899 nets with a load (62 nets without a load and 0 open outputs have no wire); redm_ss.lib has all 759 ports with their directions
  check_corner TT: redm_tt.spef annotates all 83899 nets with a load (62 nets without a load and 0 open outputs have no wire); redm_tt.lib has all 759 ports with their directions
  check_corner FF: redm_ff.spef annotates all 83899 nets with a load (62 nets without a load and 0 open outputs have no wire); redm_ff.lib has all 759 ports with their directions

The differences between the two revisions' models are listed in the
integration notes (section Revisions).

Failures shown
--------------

These were provoked on the views of the first run (layout of commit 2cffa9d)
and not repeated.

A copy of the abstract without the ``pdsch_ready`` pin was given to the LEF
check (``make build/handoff/logs/check_lef.pass
HANDOFF_LEF=build/handoff/bad/redm.lef``). It stopped with exit 1::

  FAIL port pdsch_ready of redm.v has no pin in the abstract
  check_lef: 1 failures in build/handoff/bad/redm.lef
  make: *** [tools/handoff.mk:60: build/handoff/logs/check_lef.pass] Error 1

A copy of ``redm_ss.spef`` without its first net stopped the SS check::

  FAIL spef: net _00001_ driven by g_lane\[0\].u_reorder_buffer.queue_valid\[0\]$_DFF_P_/QN has loads but no parasitics
  check_corner SS: 1 failures

A copy of ``redm_func.sdc`` with one more line naming a port that does not
exist (``set_false_path -from [get_ports fft_vallid]``) stopped the LEF check::

  FAIL redm_func.sdc: [WARNING STA-0366] port 'fft_vallid' not found.
  FAIL redm_func.sdc: [WARNING STA-0471] no valid objects specified for -from.

The Liberty part of the corner check was not provoked.

Not checked
-----------

- The GDS is compared with the merged GDS only. DRC and LVS belong to the
  sign-off run.
- ``redm_pg.v`` is not read back. Its supplies are checked only through the
  abstract's VDD and VSS.
- The models were not compared with flat timing of the block. They leave out
  the exceptions that use ``-to`` or ``-through`` (the crossing bounds into the
  synchronizers and their hold waivers), so they are tighter than the block's
  own timing on those paths.
- There is no model of the shift mode. Integration times scan shift flat or
  with ``redm_shift.sdc``.
- Models written from the SDC with its ``set_driving_cell`` lines came out
  byte-identical to these at all three corners with the present tool, so the
  clock port's driver was not counted into the arcs here either way. The copy
  without them is kept so that the views do not depend on that.
