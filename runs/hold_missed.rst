Hold repairs that buffer only missed ends
=========================================

``runs/hold_by_order.rst`` found that the base's hold repairs pad ends that
already meet their margin, and that which ends get the padding depends on
the scan chain order. The committed flow of b84c52a (spare flops' scan
inputs tied low until the tree stage) then gave 5,559 hold buffers in flow
run spares-flow-2, over the base's limit of 5,000. This run takes the
padding out of every hold repair of the base and of the ECO stage.

What changed
------------

- ``flow/settings.tcl`` gives the hold repairs on estimated wires (clock
  tree stage, global routes) and on extracted wires a list of extra options
  each, empty in the flow. ``tools/flow_options.tcl`` sets both to the
  repair's option that buffers only the ends that miss the margin
  (commits 4468f98, b4cbc4c). Margins stay as they were: 5 ps on estimated
  wires, 17 ps on extracted wires, which the sign-off reads.
- The ECO stage's hold repair takes the extracted-wire options too
  (7cee799, 53eade7). On the new base, whose ends stand at the 17 ps margin,
  the ECO stage without them found 2 violating ends and inserted 2,070
  buffers; with them it inserted 11.
- ``scripts/flow_slacks.tcl`` reads the constraints again after the SPEF
  (f0b9518). Without it the port budgets kept the latency of estimated
  wires, and the flow side of ``make flow-vs-signoff`` read input-port hold
  4 to 5 ps lower than the flow's own last report (12.8 against 17.0 ps).
  The input-port rows of ``runs/flow_vs_signoff.rst`` and
  ``runs/spare_cells.rst`` were read so.

What was run
------------

Two flow runs from the placed database of spares-flow-2
(``build/pnr18/3_place.odb``, the committed flow's stages 1 to 3, which the
change does not touch), clock tree to finish at four threads:

- hold-missed-est (``build/pnr19a``): the option on estimated wires only.
- hold-missed (``build/pnr19b``): the option on every hold repair. This is
  the committed flow.

Each was read by ``make hold-buffers`` and by the sign-off's timing group
alone (``signoff run signoff/redm.toml -D pnr=<build> --only timing --out
<folder> -j 4``; the run of hold-missed-est was stopped after its slack
check had passed and its SS and FF reports were written).

Hold repair by stage
--------------------

Buffers that each stage's calls inserted (``RSZ-0032`` in the logs; the
global-route figure includes the setup repair's hold fixes):

===============  ==============  ================  ===========
stage            spares-flow-2   hold-missed-est   hold-missed
===============  ==============  ================  ===========
clock tree       1,231           831               831
global routes    2,742           357               357
extracted wires  1,685           3,531             1,248
left at the end  5,559           4,590             2,307
===============  ==============  ================  ===========

With the estimated repairs alone limited, the extracted repair takes over
the padding (3,531 buffers). With all three limited, the extracted repair
mends 1,248 ends; round 2 started at +17.0 ps against the 17 ps margin and
ended the loop.

Hold buffers by class
---------------------

``make hold-buffers`` on each final layout:

=========  ===========  =============  ===============  ===========
class      release 1.1  spares-flow-2  hold-missed-est  hold-missed
=========  ===========  =============  ===============  ===========
scan link  743          1,270          1,253            577
core_clk   2,023        2,675          1,866            537
fft_clk    63           95             93               20
sram_in    892          981            917              830
port_in    534          538            461              343
all        4,255        5,559          4,590            2,307
=========  ===========  =============  ===============  ===========

The functional core_clk class falls to 537, below release 1.0's 1,214. The
rise of spares-flow-2 over the signed-off spares-base (4,902) was in the
same class (2,062 to 2,675), which the padding reaches; it was not traced
further, since the padding is gone. On hold-missed the median core_clk path
keeps +11.0 ps without its buffers and ends at +26.0 ps.

Timing
------

===========================  ===============  ===========
figure                       hold-missed-est  hold-missed
===========================  ===============  ===========
flow setup at SS             +39.8 ps         +40.0 ps
flow hold at FF              +17.6 ps         +17.0 ps
sign-off setup at SS, func   +40.6 ps         +40.8 ps
sign-off hold at FF, both    +17.7 ps         +16.7 ps
arbiter loop (flow)          +266.4 ps        +266.7 ps
===========================  ===============  ===========

The flow against the sign-off on hold-missed (``make flow-vs-signoff
FVS_LAYOUT=build/pnr19b FVS_SIGNOFF=<its timing run>``), hold at FF,
sign-off minus flow in ps:

===========  ======  =====  =====  ========  ======  ===========
class        count   mean   worst  flow WNS  SO WNS  flow margin
===========  ======  =====  =====  ========  ======  ===========
reg to reg   20,668  +0.69  -6.55  17.0      17.0    16.6
SRAM input   1,584   +0.15  -2.41  17.5      16.7    12.4
SRAM output  320     +0.43  -0.05  184.6     185.9   10.0
input port   330     +0.40  -0.46  17.9      17.4    10.5
output port  555     +22.98 +3.03  41.6      68.1    10.0
scan link    20,640  -0.00  -0.53  17.0      17.0    10.5
===========  ======  =====  =====  ========  ======  ===========

The flow margin is what the flow must read for 10 ps at sign-off: 10 ps
plus the class's worst shortfall. The largest, 16.6 ps on register paths,
stays under the 17 ps margin, so the margin stands. Setup at SS reads
+0.72 ps better at sign-off on average on register paths (worst -4.36 ps).
The shift mode's hold rows equal the functional ones but for one input port
(worst -1.86 ps, flow margin 11.9 ps).

Base sign-off
-------------

``signoff run signoff/redm.toml -D pnr=build/pnr19b -j 10 --record --out
build/signoff_redm19`` (run hold-missed-signoff, scripts of commit 6e7efff,
55 minutes) wrote the base's figures to ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 493 s
    PASS  slack        36 of 36 items passed, 1167 s
    PASS  lvs          7 of 7 items passed, 1203 s
    PASS  power        4 of 4 items passed, 1714 s
    PASS  gatesim      22 of 22 items passed, 2171 s
    PASS  mutants      2 of 2 items passed, 2959 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS redm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan check passed on the final DEF with the tree stage's chains
(720 to 1,372 flops), and the own checks passed: scan shift on 16 chains,
the reset check on RTL and netlist, SLVT 5.6 %, idle 9.4 %.
``runs/routed_hold_missed.png`` is the routed layout.

=======================================  ==============  ===============
figure                                   spares-base     hold-missed
=======================================  ==============  ===============
setup slack, SS, func                    +47.4 ps        +40.8 ps
hold slack, FF, func and shift           +17.5 ps        +16.7 ps
setup slack, SS, shift                   +3.549 ns       +3.446 ns
port registers from the mean arrival     19.2 ps         9.7 ps
placed cells                             75,159          73,148
cell area                                13,272.2 um2    13,083.3 um2
wire length                              718,658 um      704,030 um
power at the workload                    60.530 mW       60.326 mW
static IR drop                           1.19 %          1.13 %
hold buffers                             4,902           2,307
idle standard-cell power                 0.703 of        0.818 of
                                         8.860 mW        8.701 mW
                                         (7.9 %)         (9.4 %)
=======================================  ==============  ===============

The port-register figure is the sign-off's clocks check at SS in the
functional mode (core_clk, 991 port registers, limit 50.9 ps). Idle power
rose by 0.12 mW, all of it in the clock tree (idle clock power 0.539
against 0.418 mW). The tree is not the hold fix's: the committed flow of
b84c52a builds 1,102 clock buffers where spares-base had 1,031, and the
flow run spares-flow-2 has the same 1,102. The idle figure of
spares-flow-2 was not measured, and the tree's growth was not traced.

Guarded revision on the new base
--------------------------------

The ECO stage ran on the hold-missed base (``build/eco19/pnr``). With the
extracted-wire option in its hold repair it added 11 hold buffers, and the
layout comparison reads 386 cells added, 6 removed, 8 moved and 27 resized
(35 against the goal of 200; spares-eco-signoff had 178). Both steps of
``make eco-equiv`` completed (2,511 and 46,597 compare points), once the
proof copy's spare filter let a scan link pass an inverter (34bf12f).

``signoff run signoff/redm_eco.toml -D pnr=build/eco19/pnr -D
base_pnr=build/pnr19b -j 10 --record --out build/signoff_eco19`` (run
eco-hold-missed-signoff, 54 minutes)::

    PASS  equiv        6 of 6 items passed, 804 s
    PASS  frozen       5 of 5 items passed, 999 s
    PASS  slack        36 of 36 items passed, 1288 s
    PASS  gatesim      24 of 24 items passed, 2273 s
    PASS  drc          3 of 3 items passed, 2988 s
    PASS  mutants      2 of 2 items passed, 3054 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS redm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +38.1 ps at SS, hold +16.7 ps at FF in both modes, shift setup
+3.446 ns, port-register skew 9.7 ps, power 60.379 mW, 73,528 placed cells,
707,608 um of wire. The floorplan check passed on its final DEF and chains,
and the own checks passed (16 chains, reset check, SLVT 5.7 %, idle 0.819
of 8.715 mW, 9.4 %).

A clean clone of 6e7efff rebuilt the base, the guarded and the metal-only
layouts with ``make``, and each final DEF was byte-identical to the working
build's (75 minutes at four threads, run clone-build).

What was not checked here
-------------------------

- Endpoints stand closer to the margin than with padding, so a later change
  meets more ends near 17 ps. The guarded and metal-only revisions are
  built on this base and judged by their own sign-offs.
- The run was made in the working build, not in a clean clone.
