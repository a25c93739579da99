Placement after clock-gating synthesis
======================================

Synthesis now gates every set of 16 or more enabled bits with an inferred
clock gate instead of a hold mux on each bit (see the synthesis trials), which
took the netlist from 86,783 to about 64,000 cells. This run places that
netlist at commit ad9e056 (``make synth place check-place check-floorplan``,
4 threads, about a minute in all).

Two faults were found on the way and fixed before this run:

- The floorplan check failed lane 2's reorder buffer for lying off the site
  grid, after its west edge had been moved onto an M5 track clear of the core
  straps to cure router markers at its pins. Candidate edges now step by sites
  and must also fall on a track (commit 114eca8).
- ``pdsch_ready`` reached the PDSCH fill counter through four full-adder
  carries and missed by 26 ps. Both next counts are now formed ahead of the
  ready input, which only selects (commit ad9e056).

========================== ================= =================
figure (SS, ideal clocks)  before (d124dae)  after (ad9e056)
========================== ================= =================
synthesized cells          63,930            64,066
placed instances           77,866            77,856
core_clk WNS               -14.0 ps          -10.1 ps
core_clk TNS               -27.3 ps          -10.1 ps
failing endpoints          5                 1
fft_clk WNS                +974.0 ps         +974.1 ps
arbiter loop slack         +134.3 ps         +129.3 ps
utilization                51.8 %            51.8 %
========================== ================= =================

The remaining endpoint is a bundle lookahead register of the grid writer
(``u_grid_writer.g_lookahead[2].bundle_slot_q[11]``), within the 51 ps that the
placement stage allows, and left to the repair after the clock tree. The core
is 279.9 x 175.0 um (die 284.3 x 179.3 um). The placement gates and the
floorplan check pass. No congestion map was taken at this stage; the routing
stage's record gives the global-route usage.

.. image:: placed.png
