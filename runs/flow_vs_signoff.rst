Flow timing against the sign-off's
==================================

We compared the flow's own last timing with the sign-off's, endpoint by
endpoint, on the final base layout of release 1.1 (commit e07303b; the
layout in ``build/pnr``, ``final.def`` SHA-256 ``758f414e...``, the file that
``6_finish.log`` wrote and that run record-1.1-base signed off in
``build/signoff_rec_redm``). Nothing was rebuilt, and the flow's loading and
report scripts and the settings they read were those of e07303b.

What was run
------------

- ``make flow-vs-signoff`` (``tools/checks.mk``; ``FVS_LAYOUT`` defaults to
  ``build/pnr``, ``FVS_SIGNOFF`` to ``build/signoff_rec_redm``, output in
  ``build/flow_vs_signoff``). ``scripts/flow_slacks.tcl`` loads
  ``final.odb`` in the place-and-route tool as ``flow/6_finish.tcl`` times it (settings,
  ``load.tcl`` with both corners and both modes, ``final.spef`` read into
  every scene), and writes the worst setup slack at the slow scene and the
  worst hold slack at the fast scene of each mode, one line per endpoint.
  ``scripts/flow_vs_signoff.py`` joins them with the ``slack`` lines of the
  sign-off's ``sta.tsv`` (setup at SS, hold at FF) and prints the classes.
  The timing session took 64 s at two threads.
- Every endpoint joined: 44,031 setup and 44,035 hold in func, 44,047 and
  44,035 in shift, none on one side only. The flow's figures equal its
  ``6_final_timing.rpt`` (setup 36.5 ps, hold 10.8 ps at fast).
- The script fails on a missing or bad input, for example::

    $ flow_vs_signoff.py --flow scratch/bad.tsv ...
    flow_vs_signoff: FAIL build/flow_vs_signoff/scratch/bad.tsv:4: slack '0.01x' is not a number   (exit 1)
    $ flow_vs_signoff.py --flow scratch/nosram.tsv ...   (SRAM endpoints taken out)
    flow_vs_signoff: FAIL func setup: class SRAM input has no endpoints, but the design has some; ...   (exit 1)

- Scratch sessions (``build/flow_vs_signoff/scratch``, the place-and-route tool, one or two
  threads): extraction again as the flow does it; the same with the
  sign-off's cut resistances set first; with all cut resistances at 0;
  extraction of ``final.def`` rather than the database; extraction options
  and the tool's older extraction engines; and the flow's session with the
  sign-off's ``SS.spef`` read into every scene in place of ``final.spef``.

Classes: first match of output port, SRAM input (pin of a fakeram or
fakeregfile instance), scan link (SI pin of a scan flop; in func too, where
case analysis leaves the SI arc timed), SRAM output (launched from an SRAM),
input port, else register to register. Startpoints are the sign-off's.

Per class
---------

Difference is sign-off minus flow, in ps; a negative one means the
sign-off reads less slack. WNS in ps. Hold at FF reads the same in both
modes (in shift one endpoint moves from reg to reg to input port), so one
table serves for both.

Hold at FF (func and shift):

===========  ======  ======  ======  ========  ======  ===================================================
class        count   mean    worst   flow WNS  SO WNS  worst at
===========  ======  ======  ======  ========  ======  ===================================================
reg to reg   20,627  -0.74   -8.23   19.7      19.6    u_grid_writer.clockgate$_169/ENA
SRAM input   1,584   -3.62   -10.26  10.8      3.1     g_bank[9].u_grid_bank.u_ram/wd_in[24]
SRAM output  320     +1.16   -1.18   185.9     186.6   g_lane[4].u_reorder_buffer.queue[2][53]$_DFFE_PP_/D
input port   371     -1.85   -10.22  26.6      23.5    u_cfg_decoder.word_data_q[1]$_DFFE_PP_/D
output port  555     +14.74  +7.15   51.2      66.7    pdcch_data[75]
scan link    20,578  -0.63   -19.66  17.5      16.7    g_lane[0].u_reorder_buffer.written[49]$_DFFE_PP_/SI
===========  ======  ======  ======  ========  ======  ===================================================

Setup at SS, both modes; WNS of func (in shift the worst is an output
port: 3,382.8 ps in the flow, 3,435.5 ps at sign-off):

===========  ==================  =================  ==================  ========  ======  ===================================================
class        count func (shift)  mean func (shift)  worst func (shift)  flow WNS  SO WNS  worst at (func)
===========  ==================  =================  ==================  ========  ======  ===================================================
reg to reg   20,012 (17,395)     +7.18 (+6.61)      -12.38 (-5.74)      36.5      43.5    u_cg_cfg.en_q$_DFF_P_/D
SRAM input   1,584               +9.60              -3.41               171.0     191.1   g_bank[13].u_grid_bank.u_ram/addr_in[1]
SRAM output  470                 -1.18              -6.65               583.0     582.2   g_lane[4].u_reorder_buffer.queue[2][11]$_DFFE_PP_/D
input port   848 (3,465)         +3.37 (+13.45)     -4.32               91.9      89.4    u_pdsch_compactor.clockgate$_149/ENA
output port  555                 +26.2              +11.63              112.6     147.7   pdcch_first[2]
scan link    20,562 (20,578)     +1.72              -13.23              447.9     452.9   u_pdsch_compactor.out_q[82]$_DFFE_PP_/SI
===========  ==================  =================  ==================  ========  ======  ===================================================

Of the SRAM inputs, 361 read more than 5 ps lower at sign-off; of the
scan links three do, and the -19.7 ps one is a root gate's enable flop
(``u_cg_cfg.en_q``) into a link (the next is -7.9 ps).

The cause
---------

The difference is the extraction, not the timer. The flow extracts with
the place-and-route tool's own engine; the sign-off extracts with OpenROAD's OpenRCX. Both use
``rcx_patterns.rules`` and both have the cut-layer resistances. They read
about 9 % apart in capacitance:

- Logs: the flow's extraction reports 77,412 nets and 517,540 coupling
  capacitors (``6_finish.log``); the sign-off's 77,472 nets, 813,986 resistor
  segments and 1,072,686 coupling capacitors (``parasitics/SS.log``).
- Net by net over all 77,412 nets (``final.spef`` against ``SS.spef``):
  total capacitance 117,733 fF flow against 107,838 fF sign-off (0.916;
  median ratio per net 0.89, tenth to ninetieth percentile 0.78 to 0.96).
  Of that, grounded capacitance is 85,181 against 56,891 fF and coupling
  32,552 against 50,947 fF. Resistance is 28.22 against 28.72 Mohm (the
  sign-off 1.8 % higher), and the sign-off has fewer, longer resistors
  (736,574 against 853,426). Clock nets and signal nets alike (0.918 and
  0.920).
- Proof: with the sign-off's ``SS.spef`` read into the flow's own session
  (same libraries, SDC, derates, CRPR), the flow reads
  ``g_bank[8]...wd_in[56]`` at +3.13 ps against the sign-off's +3.12 ps
  (arrival 295.61 against 295.5 ps, SRAM clock 238.26 against 238.2 ps), and
  every class agrees within a mean of 0.7 ps: SRAM inputs +0.25 mean, -0.18
  worst; scan links -0.01 and -3.1; reg to reg +0.65 and -6.2 (63 endpoints
  short by over 1 ps, spread over the writer, the FFT FIFO and the gather
  engines, worst at ``g_engine[2]...fifo_count[1]``; not followed further).
  Only the port classes stay apart (below).

The path ``u_grid_writer.issue_data_q[56]`` to ``g_bank[8]...wd_in[56]``,
FF hold (``flow_slacks.paths.rpt`` against the sign-off's ``hold.rpt``,
first path). Uncertainty (8 ps), CRPR (-3.79 against -3.8 ps), library hold
time (50 ps) and the derates are the same on both sides:

=====================  =========================  =========================  =========
stage                  flow load / incr (ps)      sign-off load / incr       so - flow
=====================  =========================  =========================  =========
issue_data_q/QN        1.82 fF / 39.94            1.70 fF / 39.3             -0.6
rebuffer1676/Y         9.94 fF / 15.87            9.57 fF / 15.0             -0.9
rebuffer1680/Y         9.63 fF / 20.74            8.62 fF / 19.9             -0.8
rebuffer1681/Y         0.70 fF / 17.30            0.67 fF / 16.3             -1.0
hold8775 .. hold11794  3 stages / 39.22           3 stages / 38.6            -0.6
data arrival           299.44                     295.5                      -3.9
sram_clock6669/Y       28.07 fF / 55.33           28.08 fF / 58.1            +2.8
SRAM clk               234.42                     238.2                      +3.8
slack                  10.81                      3.12                       -7.7
=====================  =========================  =========================  =========

- Data faster: the data nets are lighter at sign-off, for example ``net1680``
  (rebuffer1680/Y) 8.13 against 7.12 fF, ``net11430`` (hold11794/Y) 3.21
  against 2.93 fF, at equal resistance (2,423 against 2,432 ohm).
- Clock later: the SRAM's own clock net (``sram_clock6653``, driven by
  sram_clock6669) is the same on both sides (3.07 against 3.08 fF, 372
  against 376 ohm). The 2.8 ps sit on the net before it,
  ``clknet_leaf_4__09850_``, which the sign-off reads heavier (37.21 against
  35.26 fF) with its capacitance lumped on 17 resistors rather than 49 along
  about the same resistance to ``sram_clock6669/A`` (2.02 against 2.01 kohm): the Elmore delay to that pin
  is 28.3 ps against 25.1 ps (coupling grounded, pin loads left out).

Candidates ruled out:

- Cut-layer resistance. ``flow/load.tcl`` line 52 sources the platform's
  ``setRC.tcl``; in a session with Liberty loaded its ``set_layer_rc -via``
  sets the cut layers of the database (``flow_slacks: cut V1 17.2 ohm``
  in ``scratch/reext.log``; only V9, a supply cut, stays 0), and the tool's
  extraction uses them: with all cuts at 0 the total resistance falls from
  28.22 to 14.55 Mohm. The sign-off sets the same values
  (``parasitics/SS.tcl`` lines 8 and 12) on a database whose cuts read 0
  after ``read_def`` (``layout/export.log``: ``CUT V1 0.0``).
- DEF against database: the tool extracting ``final.def`` gives the same
  capacitance to 0.01 %, and the same resistance as the database with its
  cuts at 0. (That session sourced ``setRC.tcl`` with no Liberty read, and
  its ``set_layer_rc -via`` then set the cuts to 0.0172 ohm, a thousandth of
  the value: in the tool the cut values depend on Liberty being read first, as
  ``load.tcl`` does.)
- Extraction options: ``-cc_model 10 -context_depth 5`` and
  ``-coupling_threshold 0.1`` (OpenRCX's values) give a byte-identical SPEF;
  the tool's three older extraction engines read 6 % over the sign-off rather than 9 %.
- Per-corner reading: the flow reads one SPEF into each of its four scenes,
  the sign-off one SPEF into its one scene; FF.spef, SS.spef and TT.spef are
  the same file.
- SRAM view and derates: both read the typical SRAM view at every corner and
  the same derates (``effective.sdc``: 0.95/1.05, 0.90/1.10 on the SRAM
  cells); the SRAM output class agrees within 1.2 ps at hold.
- Liberty: the sign-off's SEQ files differ only by a ``when`` dropped from
  the ICG cells' CLK to GCLK fall arc; no effect is left once the SPEF is
  shared.

Ports, a second and separate difference: the SDC's budgets count from
``at_mean_arrival``, which the flow evaluates when ``load.tcl`` reads the SDC,
before any SPEF, while the sign-off reads its SPEF first. With the sign-off's
SPEF, reading the constraints again after it and the SPEF once more brought
the input ports to +0.45 mean, -0.31 worst at setup and +0.73 mean, +0.14
worst at hold (scratch ``resdc``), from -1.6 mean, -3.1 worst (-4.7 in shift)
at hold without the second reading. The output ports read 14 to 36 ps
better at sign-off in every trial; we did not find why, and it is on the
safe side.

Fix tried
---------

Setting the sign-off's cut resistances (V1 to V9) before the flow's
``extract_parasitics`` gives a SPEF byte-identical to ``final.spef``: the
path stays at +10.81 ps (sign-off +3.12) and the class table is unchanged
to the last digit shown. It is no fix, since the flow already has them.
Reading the sign-off's extraction is what closes the gap (above), so the
remedy is either a flow extraction that reads as OpenRCX does, which the tool
does not offer (none of its options or engines came within 6 %), or a
margin.

Margins
-------

For a sign-off hold of at least +10 ps at FF with the difference as it is,
the flow must read 10 ps plus the class's worst shortfall:

===========  ==============  ====================================================
class        flow margin     note
===========  ==============  ====================================================
reg to reg   18.2 ps         0.1 % of endpoints short by more than 7.1 ps
SRAM input   20.3 ps         mean shortfall 3.6 ps; 361 endpoints over 5 ps
SRAM output  11.2 ps
input port   20.2 ps         3 to 5 ps of it is the budgets read before the
                             wires, not the extraction
output port  10 ps           reads 7 ps or more higher at sign-off
scan link    29.7 ps         one link (``u_cg_cfg.en_q``); 17.9 ps without it
===========  ==============  ====================================================

The flow's ``final_hold_margin`` of 15 ps, even if met on routed wires, would
leave SRAM inputs at +4.7 ps and reg to reg at +6.8 ps at sign-off in the
worst case. ``wd_in[56]`` has 629 ps of setup at SS in the flow (641 ps at
sign-off) and the SRAM inputs' setup reads 9.6 ps better at sign-off on
average, so a 21 ps hold margin on the SRAM inputs has room.

Files: ``scripts/flow_slacks.tcl``, ``scripts/flow_vs_signoff.py``, the
``flow-vs-signoff`` target in ``tools/checks.mk``; results in
``build/flow_vs_signoff/`` (``summary.txt``, ``joined.tsv``,
``flow_slacks.tsv``; trials under ``scratch/``).

What the flow does now
----------------------

The flow's routed timing now comes from OpenROAD's OpenRCX on the written
DEF with the same rules (``flow/extract.tcl``, called by ``read_extracted``),
which gives a SPEF identical to the sign-off's apart from its header on this
layout, and the constraints are read again after each SPEF. The per-endpoint
differences that remain with a shared SPEF (at most 6.2 ps, on 63 register
endpoints) set the final hold margin at 17 ps, 10 ps plus that difference
rounded up.

