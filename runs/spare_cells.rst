Spare cells and the base hold margin
====================================

The base revision now carries spare cells for fixes in metal, and its last
hold repair works on the same extraction as the sign-off. Both change the
base, so they were built and signed off together (run spares-base, the
flow of commit 8c6ec42 in the working build ``build/pnr17``). The plan of the spare cells and its reasons are in the
specification (Floorplan and clocking, Spare cells).

Spare cells
-----------

The plan put 54 clusters and 862 cells: 48 on the 24 um grid (12 of 60
grid points had no usable bin and were dropped), 4 dense clusters at the
configuration decoder's centre and 2 outside the arbiter's region. The
cluster flops sit on ``u_cg_cfg`` (4 dense clusters and 4 grid clusters),
``u_cg_rob`` (13), ``u_cg_writer`` (12), ``u_cg_cand`` (11) and
``u_cg_input`` (10).

``runs/spare_cells.png`` shows them in red over the final layout
(``scripts/layout_overlay.py``), ``runs/routed_spares.png`` the routed
layout.

Judged at global route, the spares cost no routing: 3 gcell edges exceed
their adjusted capacity by one track, all with free tracks (release 1.1:
one edge), near the reorder buffers' channel at x 197 um, away from any
cluster. Detailed routing ended with 0 violations.

The first build named each cluster's tie net like its tie cell. The
sign-off's netlist reader stops on a net and a cell of one name, so
equivalence, structure, crossings, power, drop and gate simulation could
not run, and the parasitics check missed the 54 tie nets. The nets are now
named ``spare_<n>_low``. That is the only difference between the two
builds (the DEFs differ in those names alone).

Hold margin at its cause
------------------------

The router's extraction read 9% more capacitance than the sign-off's
extractor on the same rules, which left SRAM-input hold up to 10 ps short
at sign-off (``runs/flow_vs_signoff.rst``). The flow now writes the routed
layout as DEF and extracts it in OpenROAD with the sign-off's extractor
(``flow/extract.tcl``), reads the constraints again after each SPEF, and
repeats the last hold repair on the routed wires while hold at FF is more
than 1 ps short of 17 ps. The ECO stage repairs hold to the same 17 ps and
gives back base masters only down to it.

On this layout one round met the margin (round 2 started at +17.5 ps). The
flow against the sign-off, endpoint by endpoint (``make flow-vs-signoff``
with ``FVS_LAYOUT=build/pnr17``), differences sign-off minus flow in ps:

===========  ======  =====  =====  ========  ======
hold at FF   count   mean   worst  flow WNS  SO WNS
===========  ======  =====  =====  ========  ======
reg to reg   20,714  +0.66  -4.91  20.7      20.7
SRAM input   1,584   +0.31  -0.22  17.5      17.5
SRAM output  320     -0.01  -0.13  182.9     182.9
input port   284     +1.65  -0.49  21.9      25.1
output port  555     +19.2  +2.70  44.4      64.0
scan link    20,640  -0.00  -0.50  19.1      19.1
===========  ======  =====  =====  ========  ======

Setup at SS reads +0.69 ps better at sign-off on average (worst -3.82 ps).
The 7.7 ps of release 1.1 on the SRAM inputs is gone, and the worst single
endpoint now reads 4.9 ps lower, within the 7 ps that the 17 ps margin
keeps above 10 ps.

Before and after
----------------

Sign-off figures of the base (run spares-base against run release-1.1):

=====================================  ==============  ==============
figure                                 release 1.1     spares-base
=====================================  ==============  ==============
setup slack, SS, func                  +43.5 ps        +47.4 ps
hold slack, FF, func and shift         +3.1 ps         +17.5 ps
setup slack, SS, shift                 +3.436 ns       +3.549 ns
port registers from the mean arrival   9.1 ps          19.2 ps (limit 50.9)
placed cells                           74,254          75,159
cell area                              13,087.1 um2    13,272.2 um2
wire length                            704,296 um      718,658 um
power at the workload                  60.373 mW       60.530 mW
static IR drop                         passes          1.19 %
hold buffers                           4,255           4,902
=====================================  ==============  ==============

Hold buffers by class (``make hold-buffers``):

=========  ===========  ===========
class      release 1.1  spares-base
=========  ===========  ===========
scan link  743          1,283
core_clk   2,023        2,062
fft_clk    63           99
sram_in    892          927
port_in    534          531
all        4,255        4,902
=========  ===========  ===========

The extra buffers are the price of 17 ps read by the sign-off's extractor
where release 1.1 met 15 ps on lighter wires of its own: 1,758 of them were
added on the extracted wires. The base stays within its 5,000. The cause of
the high core_clk count is in ``runs/hold_by_order.rst`` (the tree and
global-route repairs pad endpoints that already meet their margin); its fix
was measured in a study run but is not in the flow yet.

Sign-off
--------

``signoff run signoff/redm.toml -D pnr=build/pnr17 -j 8`` passed 28 checks
and failed the record alone, since the wire length moved by more than 2%
(718,658 against 704,300 um). Lines from its report::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       15 of 16 items passed
            fail wire_length_um: 7.1866e+05, recorded as 7.043e+05 (within 1.41e+04)

The spare flops are registers that the synthesized netlist lacks, and the
equivalence, RTL and structure checks passed with them: their outputs reach
only scan inputs, which ``scan_en`` held low cuts off, and no spare gate
drives a net. The floorplan check passed on the final DEF with the chains
of the tree stage (chains of 720 to 1,372 flops), and the scan shift check
passed on all 16 chains.
