Metal-only change: the flag mask
================================

The flag mask (specification, Metal-only change: flag mask) was made on the
guarded revision's final routed database in metal alone, as revision
``redm_meco``. Run meco-3 is the current one: working build
``build/meco19/pnr`` on the guarded layout ``build/eco19/pnr`` of the
hold-missed base ``build/pnr19b`` (``runs/hold_missed.rst``), with the
scripts of commit 6e7efff. Runs meco-1 and meco-2, on the earlier base of
run spares-base, are described at the end. The metal-only revision on the base of the
16-entry FIFO (runs meco-new-1 to meco-new-3) is recorded in
``runs/port_faults.rst``.

Patch
-----

``meco/flag_mask.py`` writes the change as a small Verilog module over nets
of the guarded netlist. Each net is found by its function under random
patterns, with bits 27:8 of ``w0_q`` drawn mostly low so that the one-word
decodes occur, and is taken from the largest tree of buffers and inverters
that carries that function. Nets driven by the smallest sizes (xp33 to
xp67) are passed by where the function has others, and the core reset is
taken only from tree nets driven at x2 or more (20 of its 24). The anchors
are the core reset, ``packet_q``, ``cut_q``, the flags, ``w0_q`` bits 7:0
and 31:28, the clear's write and the four inputs of the clear's decode that
do not hold bit 28.

The present next state of a flag already holds the flag, the clear and the
reset, so a masked flag keeps the present next state only where the flag is
set and not cleared::

    new = next & (~mask | (flag & ~(write_clear & w0)))

Flag 2 (``cfg_error``) takes ``flag | (cut & ~mask)`` instead in a mask
packet's cycle, so a valid mask packet is no error. Where a flag's next
state comes from an OA21 or an AND2, the patch reads that gate's inputs and
folds the enable into its last input, so the next state passes one spare
gate (OAI21 or NAND2) and an inverter. That applies to the missed-PDSCH
flag, the slowest of the eight.

``meco/spare_map.py`` maps the logic with Yosys onto the spare types
(inverter, NAND2, NOR2, AOI21, OAI21, XOR2). The mapped part holds
everything that the mask reaches. The last gates of each output are written
out as gates in a module that the mapping keeps, so that a low next state
or the reset decides each output however the mask stands. Every gate that
drives more than four loads is cloned. Each gate goes to the nearest free
spare of its type from the mean of what it connects to, and the registers
go first, each on a spare flop of ``u_cg_cfg``.

Run meco-3 used 8 spare flops and 83 spare gates (32 NAND2, 20 inverters,
12 NOR2, 10 OAI21, 9 AOI21), 11.6 um on average from where the logic pulls
them and 50.1 um at most. 58 of the 91 cells come from the four dense
clusters at the decoder, and 33 from eight grid clusters.

Why the patch changed
---------------------

- The own idle-power workload run read the flags as unknown in the first
  reset cycle on meco-1 and meco-2 ("cycle 4: core reset has acted but ...
  flags xX"). A mask flop is unknown until the first edge of the gated
  configuration clock, a cycle after the flags' first reset edge. The mapped
  mask multiplexer, ``~((~next & qn) | ~(qn | held))``, then reads
  ``X | X`` with both data inputs low. The hardware is right in either
  state of the mask, but four-valued simulation is not. A first fix put a
  reset NOR last in every output (25df83c). The workload run then passed,
  but on the new guarded layout two spare gates stood behind the
  missed-PDSCH flag's next state and setup at SS was -17.2 ps.
- With the enable form above, a low next state forces the output whatever
  the mask, and only the mask registers and flag 2's masked error need a
  reset gate. Two trials on the way failed: 24 reset NORs on one tree net
  driven by an INVxp67 gave 1.45 ns of slew and -769 ps, and a flag's
  anchor on an INVxp33 net to its output port broke the slew limit. Both
  are why anchors now skip weak drivers and the reset reaches its gates
  through two inverters.

Layout
------

``meco/1_metal.tcl`` connects the spare pins anew, destroys the wires of
every touched net and routes them again incrementally. It stops if any cell
changed master, place or orientation. After routing, each used spare flop
takes the name of the register that it stands for. Run meco-3::

    meco: 83 nets created, 264 pins connected anew
    meco: 139 nets to route again
    meco: 0 violations after detailed routing
    meco: 0 antenna violations
    meco: all 714473 cells keep their masters, places and orientations
    meco: 8 used spare flops named after their registers
    meco_final: 0 slew and 0 capacitance violations

The netlist check compares the final netlist with the synthesized patched
RTL::

    check: 0 endpoints of build/meco19/pnr/final.v differ from build/meco/synth/redm.v over 65536 random patterns (20596 registers compared)

Worst slack through the changed pins in the flow (the flow's extraction is
the sign-off's):

=========  ===================  ===================
scene      setup                hold
=========  ===================  ===================
SS func    +5.9 ps              +105.5 ps
FF func    +463.9 ps            +41.0 ps
=========  ===================  ===================

The setup figure is the missed-PDSCH flag (AO221 in the base, then the
spare OAI21 and inverter). It is the layout's worst: the whole layout reads
+5.9 ps at SS (the guarded layout +37.0 ps) and +17.0 ps of hold at FF.
``runs/metal_eco_changes.png`` shows the rerouted nets in yellow and the
unused spare cells in red. On a trial of the same scripts
(``build/mecotest6``, the same layout) the own idle-power check passed
(9.4 %), and the workload run with it.

Sign-off
--------

``signoff run signoff/redm_meco.toml -D pnr=build/meco19/pnr -D
start_pnr=build/eco19/pnr -j 12 --record --out build/signoff_meco19`` (run
meco-3-signoff, 45 minutes)::

    PASS  equiv        6 of 6 items passed, 610 s
    PASS  frozen       6 of 6 items passed, 821 s
    PASS  slack        36 of 36 items passed, 1002 s
    PASS  gatesim      24 of 24 items passed, 1867 s
    PASS  rtl          7 of 7 items passed, 2264 s
    PASS  drc          3 of 3 items passed, 2336 s
    PASS  mutants      2 of 2 items passed, 2378 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS redm_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read 0 cells moved or resized (at most 0) and 16 added or removed
(at most 16, the 8 renamed spare flops). Setup +13.6 ps at SS, hold
+16.7 ps at FF in both modes, shift setup +3.446 ns, port-register skew
9.7 ps, power 60.380 mW, 709,826 um of wire. The sign-off reads the
missed-PDSCH flag's path 7.7 ps better than the flow.

Beside the sign-off:

- The strict register-by-register proof against the synthesized patched
  RTL is complete: "Verdict: EQUIVALENT (exit 0) ... mode strict, register
  by register, assuming inputs held at constants: scan_en=0", 46,613 of
  46,613 compare points. The proof copy keeps the 83 used spare gates and
  leaves out the 771 unused spares (``eco/drop_spares.py --keep-used``). It
  was run by hand in ``build/meco19/eqcheck``; no make target runs it.
- The floorplan check passed on the final DEF with the guarded chains and
  the used spare flops renamed. The own checks passed: scan shift on 16
  chains, the reset check, SLVT 5.7 %, and idle power 0.819 of 8.715 mW
  (9.4 %), with the workload run passing.
- ``make handoff-views HANDOFF_PNR=build/meco19/pnr
  HANDOFF_DIR=build/meco19/handoff`` wrote the GDS, LEF, netlists, SDCs, and
  Liberty and SPEF for SS, TT and FF, and read them back: "check_lef:
  redm.lef is 286.848 x 179.280 um with 759 signal pins equal to the ports
  of redm.v".

Earlier runs
------------

Run meco-2 (scripts of commit 34f044b, ``build/meco/pnr`` on the guarded
layout ``build/eco17/pnr`` of run spares-base) mapped the whole patch as one
module with the multiplexer form. It used 8 spare flops and 77 spare gates,
routed 126 nets again with 0 violations, and its changed paths read
+29.2 ps of setup at SS and +18.6 ps of hold at FF in the flow. Its strict
register-by-register proof was complete.

Run meco-1 ran the same stage with two faults.

- The sign-off of meco-1 failed its equivalence check only: "8 of 20633
  registers' next states differ from the synthesised netlist:
  u_cfg_decoder.flags_q[0] ...". The mask registers and the used spare flops
  were without partners, because the check pairs registers by name. The
  frozen, slack (setup +21.3 ps, hold +19.1 ps), LVS, DRC, routing, power,
  drop and mutants checks passed.
- We renamed the spare flops in a copy of the DEF. The sign-off then paired
  them but still found the 16 next states different. Our own biased
  simulation found no difference.
- A strict proof with eqcheck (registers paired, unused spares left out,
  ``scan_en`` low) found the difference and named the mapped gates. The
  reset anchor of meco-1, ``u_cfg_decoder._03046_``, equals the core reset on
  every random pattern. It differs in states that a decode of many bits
  selects, which random patterns do not reach. Anchors now come from one
  tree of buffers and inverters, and the core reset's tree has 28 nets. A
  first try with buffer trees alone picked a far tree of five nets, and left
  setup at -128 ps and 17 slew violations.
- The project's idle-power workload run on meco-1 read the flags as unknown
  in the first cycle of the core reset, in four-valued simulation. It does
  the same on meco-2 ("cycle 4: core reset has acted but ... flags xX"), so
  the false anchor was not its cause. The mask register is cleared only on
  the first edge of the gated configuration clock, a cycle after the flags,
  and the mapped logic likely lets that unknown through. Not traced or
  fixed. On meco-2 the floorplan check (with the guarded chains renamed),
  the scan shift check on 16 chains, the reset check and the SLVT share
  (6.4 %) pass.

On meco-2 the strict proof is complete: "Verdict: EQUIVALENT (exit 0) ...
mode strict, register by register, assuming inputs held at constants:
scan_en=0". The frozen table of the sign-off excepts the eight renamed
flops, with a written reason (``signoff/redm_meco.frozen.toml``, generated
by ``meco/frozen_table.py``).

Sign-off of meco-2 (run meco-signoff-2, ``signoff run signoff/redm_meco.toml
-D start_pnr=build/eco17/pnr -j 8 --record``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  goals
            cells_changed: 16 (at most 0)
    SIGNOFF FAIL redm_meco (not signed off): 28 passed; failed: goals

Setup +29.8 ps at SS, hold +18.6 ps at FF, shift setup +3.549 ns,
port-register skew 19.2 ps, power 60.591 mW. The failed goal was the
configuration's own, and it counted each of the 8 renamed spare flops once
as removed and once as added (cells_added 8, cells_removed 8, moved 0,
resized 0). The goals are now moves and resizes at most 0, and additions
and removals at most 16. ``--only frozen,goals`` passed the frozen check
and both new goals; it could not judge the two locked goals, whose figures
come from other checks. A whole run with the new goals has not been made,
so the revision is not signed off.

