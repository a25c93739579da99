Metal-only change: the flag mask
================================

The flag mask (specification, Metal-only change: flag mask) was made on the
guarded revision's final routed database in metal alone, as revision
``redm_meco`` (run meco-1, working build ``build/meco/pnr`` on the guarded
layout ``build/eco17/pnr`` of the base ``build/pnr17``, scripts of commit
c37e475).

Patch
-----

``meco/flag_mask.py`` writes the change as a small module over nets of the
guarded netlist, each found by its function under random patterns (bits
27:8 of ``w0_q`` drawn mostly low, so that the one-word decodes occur):
the core reset, ``packet_q``, ``cut_q``, the flags, ``w0_q`` bits 7:0 and
31:28, the clear's write and, because the mask packet's decode differs from
the clear's in bit 28 alone, the four inputs of the clear's AND that do not
hold bit 28. Each flag's present next-state net is kept and selected when
its mask bit is clear::

    assign write_mask = decode_0 & decode_1 & decode_2 & decode_3 & packet & w0_28;
    assign mask_next_0 = ~reset & (write_mask ? w0_0 : ~mask_qn_0);
    assign flag_new_0 = ~mask_qn_0 ? (~reset & flag_0 & ~(write_clear & w0_0)) : flag_next_0;

Flag 2 (``cfg_error``) also drops the error of a valid mask packet. The
general patch finder of the guarded revision (``eco/functional_patch.py``)
was tried first on this change: it copied 331 cells of the new netlist's
restructured flag logic, and its own check found 36 endpoints that differed,
so it was not used.

``meco/spare_map.py`` maps the module onto the spare types (inverter, NAND2,
NOR2, AOI21, OAI21, XOR2), clones every gate that drives more than four
loads, places each gate at the mean of what it connects to and gives it the
nearest free spare cell of its type, the registers first, each on a spare
flop of ``u_cg_cfg``, the gate that clocks the mask in the new netlist. Of
several nets with one function it takes the one driven nearest its readers.
The result: 8 spare flops and 77 spare gates (24 AOI21, 18 NAND2, 17
inverters, 9 OAI21, 9 NOR2), 8.9 um on average from where the logic pulls
them and 27.5 um at most. 60 of the 85 cells come from the four dense
clusters and the rest from four grid clusters beside the decoder (9, 8, 6
and 2 cells).

A first trial without clones left 36 slew violations (372 ps against
320 ps) where one spare inverter drove sixteen loads, and setup through it
at -0.2 ps. With clones and the nearest equal nets, the trial on an earlier
base and this run both routed without a violation.

Layout
------

``meco/1_metal.tcl`` connects the spare pins anew (263 pins, 77 new nets),
destroys the wires of every touched net, routes them again incrementally
(126 nets) and stops if any cell changed master, place or orientation::

    meco: 77 nets created, 263 pins connected anew
    meco: 126 nets to route again
    meco: 0 violations after detailed routing
    meco: 0 antenna violations
    meco: all 710462 cells keep their masters, places and orientations

The used spare flops were on the chains from the start, so the chains are
the guarded layout's and no flop is left out of scan. The netlist check
compares the final netlist, each used spare flop named as the register it
stands for, with the synthesized patched RTL::

    check: 0 endpoints of build/meco/pnr/final.v differ from build/meco/synth/redm.v over 65536 random patterns (20596 registers compared)

New paths (worst slack through the changed pins, flow's extraction being the
sign-off's):

=========  ===================  ===================
scene      setup                hold
=========  ===================  ===================
SS func    +19.6 ps             +65.9 ps
FF func    +463.5 ps            +19.2 ps
=========  ===================  ===================

The new paths are the layout's worst for setup: the whole layout reads
+19.6 ps at SS (the guarded layout +35.4 ps) and hold +19.2 ps at FF in the
flow, with 0 slew and capacitance violations. ``runs/metal_eco_changes.png``
shows the rerouted nets in yellow and the spare cells in red.

Spares used (``build/meco/pnr/spare_map.txt``)
----------------------------------------------

::

    register to spare flop:
      u_cfg_decoder.flag_mask_q[0]$_DFFE_PP_ -> spare_1_sdfhx1_2 (SDFHx1_ASAP7_75t_R, gate u_cg_cfg.u_icg), 4.0 um from its pull
      u_cfg_decoder.flag_mask_q[1]$_DFFE_PP_ -> spare_0_sdfhx1_2 (SDFHx1_ASAP7_75t_R, gate u_cg_cfg.u_icg), 3.7 um from its pull
      u_cfg_decoder.flag_mask_q[2]$_DFFE_PP_ -> spare_46_sdfhx1_0 (SDFHx1_ASAP7_75t_R, gate u_cg_cfg.u_icg), 5.7 um from its pull
      u_cfg_decoder.flag_mask_q[3]$_DFFE_PP_ -> spare_2_sdfhx1_0 (SDFHx1_ASAP7_75t_R, gate u_cg_cfg.u_icg), 6.6 um from its pull
      u_cfg_decoder.flag_mask_q[4]$_DFFE_PP_ -> spare_3_sdfhx1_0 (SDFHx1_ASAP7_75t_R, gate u_cg_cfg.u_icg), 3.8 um from its pull
      u_cfg_decoder.flag_mask_q[5]$_DFFE_PP_ -> spare_3_sdfhx1_1 (SDFHx1_ASAP7_75t_R, gate u_cg_cfg.u_icg), 7.6 um from its pull
      u_cfg_decoder.flag_mask_q[6]$_DFFE_PP_ -> spare_0_sdfhx1_1 (SDFHx1_ASAP7_75t_R, gate u_cg_cfg.u_icg), 6.4 um from its pull
      u_cfg_decoder.flag_mask_q[7]$_DFFE_PP_ -> spare_3_sdfhx1_2 (SDFHx1_ASAP7_75t_R, gate u_cg_cfg.u_icg), 2.8 um from its pull
    gate to spare cell:
      $_NOT_ 0 -> spare_36_invx1_0 (INVx1_ASAP7_75t_R), 13.3 um from its pull
      $_NOT_ 1 -> spare_47_invx1_0 (INVx1_ASAP7_75t_R), 26.6 um from its pull
      $_NOT_ 2 -> spare_2_invx1_3 (INVx1_ASAP7_75t_R), 6.1 um from its pull
      $_NOT_ 3 -> spare_46_invx1_1 (INVx1_ASAP7_75t_R), 3.2 um from its pull
      $_NOT_ 4 -> spare_3_invx1_0 (INVx1_ASAP7_75t_R), 2.2 um from its pull
      $_NOT_ 5 -> spare_37_invx1_0 (INVx1_ASAP7_75t_R), 6.6 um from its pull
      $_NOT_ 6 -> spare_2_invx1_2 (INVx1_ASAP7_75t_R), 27.5 um from its pull
      $_NOT_ 7 -> spare_0_invx1_1 (INVx1_ASAP7_75t_R), 19.6 um from its pull
      $_NOT_ 8 -> spare_37_invx1_1 (INVx1_ASAP7_75t_R), 21.8 um from its pull
      $_NOT_ 9 -> spare_0_invx1_0 (INVx1_ASAP7_75t_R), 1.5 um from its pull
      $_NAND_ 10 -> spare_0_nand2x1_1 (NAND2x1_ASAP7_75t_R), 7.7 um from its pull
      $_NAND_ 11 -> spare_36_nand2x1_1 (NAND2x1_ASAP7_75t_R), 12.2 um from its pull
      $_NOT_ 12 -> spare_3_invx1_3 (INVx1_ASAP7_75t_R), 0.2 um from its pull
      $_NAND_ 13 -> spare_1_nand2x1_3 (NAND2x1_ASAP7_75t_R), 17.6 um from its pull
      $_NOR_ 14 -> spare_3_nor2x1_2 (NOR2x1_ASAP7_75t_R), 3.2 um from its pull
      $_NAND_ 15 -> spare_3_nand2x1_3 (NAND2x1_ASAP7_75t_R), 2.4 um from its pull
      $_OAI3_ 16 -> spare_3_oai21x1_1 (OAI21x1_ASAP7_75t_R), 6.3 um from its pull
      $_AOI3_ 17 -> spare_2_aoi21x1_3 (AOI21x1_ASAP7_75t_R), 23.0 um from its pull
      $_OAI3_ 18 -> spare_3_oai21x1_2 (OAI21x1_ASAP7_75t_R), 6.8 um from its pull
      $_AOI3_ 19 -> spare_2_aoi21x1_4 (AOI21x1_ASAP7_75t_R), 21.9 um from its pull
      $_NAND_ 20 -> spare_37_nand2x1_1 (NAND2x1_ASAP7_75t_R), 26.3 um from its pull
      $_AOI3_ 21 -> spare_3_aoi21x1_4 (AOI21x1_ASAP7_75t_R), 0.5 um from its pull
      $_NOR_ 22 -> spare_0_nor2x1_1 (NOR2x1_ASAP7_75t_R), 15.8 um from its pull
      $_AOI3_ 23 -> spare_1_aoi21x1_5 (AOI21x1_ASAP7_75t_R), 25.5 um from its pull
      $_OAI3_ 24 -> spare_3_oai21x1_0 (OAI21x1_ASAP7_75t_R), 2.6 um from its pull
      $_AOI3_ 25 -> spare_3_aoi21x1_5 (AOI21x1_ASAP7_75t_R), 1.3 um from its pull
      $_NAND_ 26 -> spare_2_nand2x1_3 (NAND2x1_ASAP7_75t_R), 9.2 um from its pull
      $_AOI3_ 27 -> spare_0_aoi21x1_5 (AOI21x1_ASAP7_75t_R), 3.6 um from its pull
      $_NOR_ 28 -> spare_2_nor2x1_2 (NOR2x1_ASAP7_75t_R), 4.3 um from its pull
      $_AOI3_ 29 -> spare_2_aoi21x1_0 (AOI21x1_ASAP7_75t_R), 3.0 um from its pull
      $_OAI3_ 30 -> spare_0_oai21x1_1 (OAI21x1_ASAP7_75t_R), 5.8 um from its pull
      $_AOI3_ 31 -> spare_36_aoi21x1_0 (AOI21x1_ASAP7_75t_R), 7.4 um from its pull
      $_OAI3_ 32 -> spare_36_oai21x1_0 (OAI21x1_ASAP7_75t_R), 11.3 um from its pull
      $_AOI3_ 33 -> spare_0_aoi21x1_3 (AOI21x1_ASAP7_75t_R), 6.1 um from its pull
      $_NAND_ 34 -> spare_46_nand2x1_0 (NAND2x1_ASAP7_75t_R), 7.1 um from its pull
      $_AOI3_ 35 -> spare_46_aoi21x1_1 (AOI21x1_ASAP7_75t_R), 7.3 um from its pull
      $_NAND_ 36 -> spare_0_nand2x1_0 (NAND2x1_ASAP7_75t_R), 8.2 um from its pull
      $_NOT_ 37 -> spare_0_invx1_2 (INVx1_ASAP7_75t_R), 14.6 um from its pull
      $_AOI3_ 38 -> spare_47_aoi21x1_1 (AOI21x1_ASAP7_75t_R), 26.6 um from its pull
      $_AOI3_ 39 -> spare_46_aoi21x1_0 (AOI21x1_ASAP7_75t_R), 2.3 um from its pull
      $_NAND_ 40 -> spare_46_nand2x1_1 (NAND2x1_ASAP7_75t_R), 5.5 um from its pull
      $_OAI3_ 41 -> spare_46_oai21x1_0 (OAI21x1_ASAP7_75t_R), 10.2 um from its pull
      $_NAND_ 42 -> spare_37_nand2x1_0 (NAND2x1_ASAP7_75t_R), 18.4 um from its pull
      $_AOI3_ 43 -> spare_3_aoi21x1_1 (AOI21x1_ASAP7_75t_R), 3.2 um from its pull
      $_NOR_ 44 -> spare_36_nor2x1_0 (NOR2x1_ASAP7_75t_R), 19.4 um from its pull
      $_AOI3_ 45 -> spare_37_aoi21x1_0 (AOI21x1_ASAP7_75t_R), 14.4 um from its pull
      $_OAI3_ 46 -> spare_2_oai21x1_2 (OAI21x1_ASAP7_75t_R), 17.2 um from its pull
      $_NOT_ 47 -> spare_46_invx1_0 (INVx1_ASAP7_75t_R), 5.6 um from its pull
      $_NAND_ 48 -> spare_2_nand2x1_2 (NAND2x1_ASAP7_75t_R), 23.6 um from its pull
      $_AOI3_ 49 -> spare_36_aoi21x1_1 (AOI21x1_ASAP7_75t_R), 10.8 um from its pull
      $_NOR_ 50 -> spare_3_nor2x1_1 (NOR2x1_ASAP7_75t_R), 2.6 um from its pull
      $_AOI3_ 51 -> spare_3_aoi21x1_3 (AOI21x1_ASAP7_75t_R), 1.1 um from its pull
      $_NAND_ 52 -> spare_3_nand2x1_2 (NAND2x1_ASAP7_75t_R), 3.4 um from its pull
      $_AOI3_ 53 -> spare_0_aoi21x1_4 (AOI21x1_ASAP7_75t_R), 4.3 um from its pull
      $_NOR_ 54 -> spare_3_nor2x1_0 (NOR2x1_ASAP7_75t_R), 1.9 um from its pull
      $_AOI3_ 55 -> spare_3_aoi21x1_2 (AOI21x1_ASAP7_75t_R), 1.7 um from its pull
      $_NAND_ 56 -> spare_2_nand2x1_1 (NAND2x1_ASAP7_75t_R), 24.8 um from its pull
      $_AOI3_ 57 -> spare_3_aoi21x1_0 (AOI21x1_ASAP7_75t_R), 3.7 um from its pull
      $_NOR_ 58 -> spare_36_nor2x1_1 (NOR2x1_ASAP7_75t_R), 15.0 um from its pull
      $_AOI3_ 59 -> spare_37_aoi21x1_1 (AOI21x1_ASAP7_75t_R), 25.1 um from its pull
      $_OAI3_ 60 -> spare_0_oai21x1_2 (OAI21x1_ASAP7_75t_R), 3.4 um from its pull
      $_AOI3_ 61 -> spare_2_aoi21x1_5 (AOI21x1_ASAP7_75t_R), 16.6 um from its pull
      $_NAND_ 62 -> spare_0_nand2x1_3 (NAND2x1_ASAP7_75t_R), 3.1 um from its pull
      $_AOI3_ 63 -> spare_0_aoi21x1_0 (AOI21x1_ASAP7_75t_R), 1.0 um from its pull
      $_NOR_ 64 -> spare_0_nor2x1_0 (NOR2x1_ASAP7_75t_R), 2.2 um from its pull
      $_AOI3_ 65 -> spare_0_aoi21x1_2 (AOI21x1_ASAP7_75t_R), 5.5 um from its pull
      $_OAI3_ 66 -> spare_0_oai21x1_0 (OAI21x1_ASAP7_75t_R), 2.2 um from its pull
      $_AOI3_ 67 -> spare_0_aoi21x1_1 (AOI21x1_ASAP7_75t_R), 1.5 um from its pull
      $_NOT_ 68 -> spare_36_invx1_1 (INVx1_ASAP7_75t_R), 9.7 um from its pull
      $_NOT_ 69 -> spare_3_invx1_1 (INVx1_ASAP7_75t_R), 4.3 um from its pull
      $_NOT_ 70 -> spare_3_invx1_2 (INVx1_ASAP7_75t_R), 3.4 um from its pull
      $_NAND_ 71 -> spare_3_nand2x1_1 (NAND2x1_ASAP7_75t_R), 1.8 um from its pull
      $_NAND_ 72 -> spare_3_nand2x1_0 (NAND2x1_ASAP7_75t_R), 1.2 um from its pull
      $_NAND_ 73 -> spare_36_nand2x1_0 (NAND2x1_ASAP7_75t_R), 14.5 um from its pull
      $_NAND_ 74 -> spare_0_nand2x1_2 (NAND2x1_ASAP7_75t_R), 3.7 um from its pull
      $_NOT_ 75 -> spare_0_invx1_3 (INVx1_ASAP7_75t_R), 7.6 um from its pull
      $_NOR_ 76 -> spare_0_nor2x1_2 (NOR2x1_ASAP7_75t_R), 5.0 um from its pull
    used: 8 spare flops and 77 spare gates, mean distance 8.9 um, largest 27.5 um


Checks
------

- Floorplan check on the final DEF with the guarded layout's chains: all
  passed. Own checks (``make checks`` on the metal-only layout): scan shift
  passes on 16 chains, reset-to-known passes on RTL and synthesis, SLVT
  share 6.4 %.
- The idle-power check's workload run fails on this netlist: in four-valued
  simulation from unknown values the flags read unknown in the first cycle
  of the core reset (``build/meco/checks/idle_power/full.log``: "cycle 4:
  core reset has acted but ... flags xX", then "unknown control output"),
  and the rest of the run passes. The guarded netlist passes the same run.
  Likely, but not traced: the mask register powers up unknown and is
  cleared only on the first edge of the gated configuration clock, a cycle
  after the flags, and the mapped mask logic passes that unknown on. Not
  fixed.
- Sign-off (``signoff run signoff/redm_meco.toml -D start_pnr=build/eco17/pnr
  -j 8 --record``, run meco-signoff): lock, size, structure, bench, design,
  crossings, coverage, grid, placement, macros, frozen (5 of 5: base layers,
  clock tree, ports, pins, outline), electrical, parasitics, slack (setup
  +21.3 ps at SS, hold +19.1 ps at FF), corners, LVS, power, drop, clocks,
  constraints, routing, DRC and mutants passed. The equivalence check
  failed: "8 of 20633 registers' next states differ from the synthesised
  netlist: u_cfg_decoder.flags_q[0] ...", with "8 registers of the
  synthesised netlist have no partner: u_cfg_decoder.flag_mask_q[0] ..." and
  "8 registers of the final netlist have no partner: spare_0_sdfhx1_1 ...".
  The check pairs registers by name, and the used spare flops keep theirs.
- Trial: the 8 used spare flops renamed after their registers in a copy of
  the final DEF (``build/meco_rename``), checked with ``--only
  frozen,equiv``. The registers were then paired, but the check reported
  the 8 mask registers and the 8 flags as differing, with no
  counterexample in ``points.txt``, and the frozen check's clock tree item
  counted the renamed sinks as removed and added. A simulation of both
  netlists in our own netlist model, 16,384 patterns with ``scan_en`` and
  ``scan_mode`` low and bits 27:8 of ``w0_q`` mostly low so that mask and
  clear packets occur, gave the same next state for all 16 registers. The
  cause of the difference is not found, so the revision is not signed off.
- RTL comparison and gate simulation had not reported when this record was
  written.
