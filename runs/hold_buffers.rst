Hold buffers of the base layout
===============================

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

===================.. csv-table::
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
and the second the median one (for fft_clk they are alike). Figures are at FF. Medians of slack without the chain: scan links +10.5 ps, core_clk
+16.0, fft_clk +13.6, SRAM inputs -16.5 and ports -13.0.

Scan links
----------

The 5,944 buffered links are short (median 3.4 um between the flops, 20 over
20 um), and only 144 of them join two flops on one leaf clock net. What the
buffers make up for is skew between leaves, not wire. The worst links start
at clock-gate enable flops such as ``u_cg_writer.en_q``, which are clocked
from their gate's clock net near the root and launch well before the leaves.

For a recovery
--------------

- Scan links are three quarters of the buffers and took 3,983 of the 4,088
  buffers that the 15 ps margin added after routing. A chain order that keeps
  consecutive flops on one clock leaf, or a lockup latch where a chain moves
  between leaves, would remove most of them. Functional paths would not move.
- Scan shift runs at 100 MHz, where a hold margin serves no purpose beyond
  the uncertainty, so a separate, lower margin for SI endpoints would be
  enough. The repair takes one margin for all endpoints.
- Enable flops at the root gates should end chains or follow a lockup
  element, since their early clock costs the deepest chains.
- SRAM write data and the ``fft_data`` inputs needed buffers even at 5 ps and
  would keep them at a lower margin.
- The same estimate (each buffer giving its path's mean delay, wires fixed)
  keeps 2,665 buffers at a 5 ps margin but only 7,684 at 15 ps against the
  10,055 present. It undercounts by about a quarter, so it ranks the classes
  but gives no count for a lower margin.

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
  passes no rising edge there. The sign-off's timer is documented to time
  such registers, but its shift paths were not read for this record. The sign-off reports identical worst hold slack in the
  two modes (+15.4 ps at FF), which fits, but proves nothing.
- Only FF was timed. The SS and TT corners have more hold slack in the
  sign-off, so they are not expected to bind.
- The session found 61 drivers without parasitics in the SPEF. They were not
  examined.
