Hold buffers of the base layout
===============================

This record reads the layouts of release 1.0. The chains of release 1.1 are
stitched on the clock tree; runs/scan_order.rst has their figures beside
these.

The base layout of run closure-signoff (built from commit 2f59c75) repairs
hold to +15 ps at FF on extracted wires. We read where its hold buffers sit,
so that a later recovery knows which paths they serve. The margin and the
layout are unchanged. The files read are ``final.v``, ``final.def``,
``final.spef``, ``scan_chains.txt`` and ``5_route.spef`` of the base build.
Its ``final.def`` has SHA-256 ``7240aa16...1ca124``, the same file that the
guarded revision's sign-off recorded as its base.

Method
------

``make hold-buffers PNR_DIR=...`` parses the netlist, DEF and chain file,
times the layout and writes ``summary.txt`` and one CSV row per buffer under
``build/hold_buffers``.

- A hold buffer is an instance named ``hold<N>``, the repair's own name. The
  netlist holds 10,055 of them, all placed in the DEF: 10,025 are still HB
  cells (8,712 HB1xp67_R, 13 HB1xp67_SL, 836 HB2, 259 HB3, 205 HB4) and 30
  are now BUFx2 cells. These 10,055 are counted.
- 1,038 further HB1xp67 and HB2xp67 cells are port buffers (``input*`` 160,
  ``output*`` 552), ``rebuffer*`` (305) and ``load_slew*`` (21) cells that
  sizing moved to an HB master. They were inserted by the design-rule and
  setup repair and are not counted.
- Hold buffers in series form trees, each rooted on a net driven by a cell
  that is not a hold buffer. The depth of a tree is its longest run of
  buffers. There are 7,394 trees.
- For every buffer that drives loads of its own, an OpenSTA session at FF
  (functional constraints, extracted SPEF) finds the worst hold path through
  its output to each endpoint below it. A path's class follows from its
  startpoint and endpoint. A scan link is an SI endpoint whose startpoint is
  the flop before it in the chain file.
- A buffer is counted once, in the class of the worst hold path through it or
  through the buffers below it. A buffer whose paths end in more than one
  class is also counted as mixed. Area is the LEF footprint.
- "Slack without the chain" is the path's slack less the delay from the first
  hold buffer's input to the last one's output, so it leaves out the change
  in load and wire. It estimates what the path needed.

The functional mode is used for every class, scan links included. The
shift mode holds ``scan_en`` at 1 by case analysis, and both OpenSTA and
OpenROAD then disable the rising CLK to GCLK arc of every ICG (``report_edges``
prints "Disabled by constant"). Registers behind a clock gate are not
clocked in that mode, and a shift-mode session found a hold path through only
287 of the 7,536 buffer outputs. The scan flop has an SI hold arc that is
not conditioned on SE, so the functional mode times every scan link with the
same clock tree.

Breakdown
---------

``make hold-buffers`` on the release 1.0 layouts (commit c17e9a1, rebuilt
from commit c3d1245, whose layouts are the same), read on 2026-12-24. The
guarded layout is read with ``PNR_DIR=build/eco/pnr
HOLD_ROUTED_SPEF=build/pnr/5_route.spef``, since it has no routed SPEF of its
own. Each buffer is counted once, in the class of the worst hold path through
it; "mixed" counts those whose paths also end in another class. Area is the
LEF footprint.

.. csv-table:: Hold buffers by class, release 1.0
   :header: class, base buffers, base um2, base mixed, guarded buffers, guarded um2, guarded mixed

   scan links, 7710, 458.66, 83, 7919, 470.85, 83
   core_clk registers, 1214, 71.15, 81, 1269, 74.36, 82
   fft_clk registers, 11, 0.64, 0, 11, 0.64, 0
   FIFO entries into core_clk, 0, 0.00, 0, 0, 0.00, 0
   SRAM inputs, 767, 61.48, 5, 777, 62.07, 5
   SRAM outputs into registers, 0, 0.00, 0, 0, 0.00, 0
   input ports to registers, 353, 23.62, 0, 353, 23.62, 0
   registers to output ports, 0, 0.00, 0, 0, 0.00, 0
   all, 10055, 615.55, 169, 10329, 631.53, 170

The input-port class holds the 16 ``scan_in`` links and the functional
inputs (``fft_data`` and the ready inputs). The guarded layout adds 274
buffers, 209 of them in the scan class.

.. csv-table:: Worst and median tree of each class, base layout, at FF
   :header: class, startpoint, endpoint, depth, chain ps, slack ps, without ps

   scan, "``u_cg_writer.en_q``", "``u_grid_writer.older_q[1][0]/SI``", 2, 190.0, 68.2, -121.7
   scan, "``u_grid_writer.mask_q[0][110]``", "``u_cand_gen.mask_q[128]/SI``", 1, 20.5, 31.0, 10.5
   core_clk, "``u_cand_gen.cand_start_q[29][1]``", "``u_grid_writer.cand_start_q[0][233]/D``", 1, 65.7, 57.2, -8.5
   core_clk, "``u_cfg_decoder.pd_rm_q[6][111]``", "``u_re_classifier.rm_end_q[27][6]/D``", 1, 13.3, 29.4, 16.1
   fft_clk, "``u_fft_fifo.port_data_q[108]``", "``u_fft_fifo.write_entry_q[108]/D``", 1, 13.8, 25.7, 11.9
   SRAM, "``u_grid_writer.issue_data_q[10]``", "``g_bank[8].u_grid_bank.u_ram/wd_in[10]``", 1, 134.0, 59.7, -74.3
   SRAM, "``u_grid_writer.issue_data_q[42]``", "``g_bank[1].u_grid_bank.u_ram/wd_in[42]``", 2, 59.2, 42.8, -16.4
   port, "``scan_in[14]``", "``g_lane[2].u_reorder_buffer.queue[1][8]/SI``", 1, 69.5, 28.5, -41.0
   port, "``fft_data[31]``", "``u_fft_fifo.port_data_q[31]/D``", 1, 33.3, 20.3, -13.0

In each class the first row is the worst tree (least slack without the chain)
and the second the median one (for fft_clk they are alike). Medians of slack
without the chain: scan links +10.5 ps, core_clk +16.0, fft_clk +13.6, SRAM
inputs -16.5 and ports -13.0.

Scan links
----------

The chains of release 1.0 were stitched by location at global placement. Of
their 20,594 links (20,562 from flop to flop and 32 at the ports), the
census of ``make hold-buffers`` finds:

.. csv-table:: Scan links of the release 1.0 base layout
   :header: link, links, with a hold buffer at the scan input, share

   two flops on one leaf net, 5613, 144, 2.6 %
   two flops on two leaf nets, 14949, 5676, 38.0 %
   at a port, 32, 9, 28 %

The guarded layout has 5,611 links within one leaf (143 buffered) and 14,961
between leaves (5,696 buffered). The census counts a link as buffered when a
hold buffer drives its scan input; the class table above counts buffers, and
a tree of two or three buffers serves one link.

The buffered links are short (median 3.4 um between the flops), so what the
buffers make up for is skew between leaves, not wire. A one-off session on
the tree-stage database of release 1.0, before any repair (its script is not
kept in the repository), read each scan input's hold slack at placement
parasitics and each clock pin's arrival. Less the difference of the two
arrivals, a link within one leaf had +25.8 ps at the median, one between
sibling leaves +22.9 ps, and one between leaves that meet eight levels up the
tree +5.0 ps: the timer's pessimism on the clock paths below the common net
costs a link between leaves about 6 ps at the median and up to 20 ps where
the leaves meet near the root. The worst links start
at the root gates' enable flops, such as ``u_cg_writer.en_q``, which are
clocked from their gate's input near the root, about 145 ps before the
leaves.

An estimate before any layout run: were the links between leaves buffered as
rarely as those within one leaf (2.6 %), the 14,949 would need about 390
buffered links instead of 5,676. The scan class holds 1.3 buffers per
buffered link, so about 7,000 of the 7,710 scan buffers would go, and the base
would keep about 3,000. The record of the change (runs/scan_order.rst) has
what the layout then gave.

Checks and what was not settled
-------------------------------

- The make target fails on a missing input: with ``final.spef`` absent it
  printed ``hold-buffers: FAIL build/bad/no_spef/final.spef is missing or
  empty``, and with the netlist cut after 600,000 lines ``hold-buffers: FAIL
  build/bad/short_netlist/final.v does not end in endmodule (truncated?)``.
  It also fails on an unparsed netlist statement or DEF section, on a buffer
  that is not placed, and when the timing file lacks a buffer output.
- The closure record's 10,095 is the sum of the repair messages in the stage
  logs (``RSZ-0032``): 87 and 3,113 after the clock tree, 2,807 in five
  rounds at routing and 4,088 in the post-route repair. The DEF keeps 10,055
  ``hold<N>`` instances, so 40 were removed again by later repair. The 5,967
  in ``5_route.spef`` match the 6,007 inserted before the post-route repair
  less the same kind of removals. The other 1,038 HB cells of the netlist
  are buffers of other repairs sized to an HB master and are not counted.
- The shift mode does not time registers behind clock gates in our OpenSTA
  and OpenROAD sessions, because a clock gate whose test enable is held at 1
  passes no rising edge there. The sign-off's timer times them: its
  shift-mode run at FF on the release 1.0 base (``signoff run --only
  placement,routing,slack,power``, read on 2026-12-24 with
  ``scripts/si_hold.py``) reports a hold slack for all 20,578 scan inputs.
  Links within one leaf had +16.4 ps at the least and +25.5 ps at the median,
  links between leaves +15.4 and +25.1 ps, and the 16 links from the scan_in
  ports +21.7 and +32.5 ps. The worst, +15.4 ps, is
  ``u_pdsch_compactor.entry_q[11][109]`` to ``entry_q[6][109]/SI``, between
  two leaves; it is also the worst hold path of the functional mode.
- Only FF was timed. The SS and TT corners have more hold slack in the
  sign-off, so they are not expected to bind.
- The session found 61 drivers without parasitics in the SPEF. They were not
  examined.
