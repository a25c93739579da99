Trial netlist and first placement
=================================

The first synthesis of the whole RTL at 16 banks gave 86,911 cells (commit
945c362), against about 52,000 in the plan. The bank count moves it little:

=== ======= ===========================
NB  cells   note
=== ======= ===========================
12  85,895  ring of 56 CCEs
16  86,911  planned, 75 CCEs
18  88,135  84 CCEs
=== ======= ===========================

A bank costs about 250 cells (its bank port, its share of the crossbar and of
the arbiter), so no bank count in the allowed range comes near 50,000 placed
cells. We keep the planned 16 banks and correct the planned size instead.
Most of the excess is storage the specification fixes (four occasion contexts
of about 700 bits, eight PDSCH commands with their copied patterns, the engines'
double bundle lists) and two mapping costs: one inverter per flop, because the
kit's scan-capable flops have only an inverted output, and one hold mux per
enabled flop. The synthesis trials record how much of that can be recovered.

Cells by unit, synthesis at commit f861e96 (``make synth``, ``units.tsv``):

=============================== ======= =========
unit                            cells   registers
=============================== ======= =========
gather engines (5)              17,857  3,276
grid writer                     15,167  4,253
configuration decoder           11,811  3,629
reorder buffers (5)             10,089  2,545
PDSCH compactor                 8,024   2,326
read crossbar                   5,783   975
top level and clock gates       5,965   8
classifier                      5,168   977
candidate generator             3,920   937
input FIFO                      1,965   1,452
grid banks and bank ports (16)  601     64
arbiter                         396     128
total                           86,762  20,578
=============================== ======= =========

The first placement of that netlist (``make place``, 4 threads, about 25 s
from floorplan to detailed placement) gives a core of 290.3 x 181.4 um at
51.8% utilization with scan flops, taps and macros counted, 102,029 placed
instances with the taps and tie buffers, and these figures at the slow corner
with ideal clocks:

========================= ==========
figure                    value
========================= ==========
core_clk WNS              -426.6 ps
core_clk TNS              -2,881 ps
register to register WNS  +12.8 ps
fft_clk WNS               +832.7 ps
arbiter loop slack        +127.7 ps
========================= ==========

Every failing endpoint is a scan chain's first flop. The functional SDC gives
``scan_in`` the 0.9 ns input budget and case analysis of ``scan_en`` does not
remove the flop's scan-input arc, so a pin-to-chain-head wire of up to 200 um
is timed as if it were functional. The next run takes that path out of the
functional mode with a written exception and keeps it in the shift mode. The
arbiter loop keeps its 100 ps reserve at placement, before the clock tree.

.. image:: placed_trial.png
