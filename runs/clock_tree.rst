Clock tree and timing repair
============================

These runs built the clock tree stage (``flow/4_cts.tcl``). Each one repairs
setup and hold at the slow (SS) and fast (FF) corners in both modes, on wires
estimated from the placement. Slacks below are the stage's own report
(``build/pnr/4_cts_timing.rpt``) unless a sign-off run is named.

Scan inputs at placement
------------------------

With ideal clocks the placed design missed ``core_clk`` by 362 ps, and every
failing path ran from a ``scan_in`` port into the SI pin of a chain head::

  900.00  900.00 ^ input external delay
   33.48 1306.61 ^ u_pdsch_compactor.out_q[116]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
        -362.23   slack (VIOLATED)

In the functional mode ``scan_en`` is low, so SI is never sampled. The 900 ps
budget leaves under 50 ps for the port's own wire, so moving chain heads to the
north pins would not have met it either. The functional SDC now waives setup
from ``scan_in`` and keeps hold, and the shift mode times these paths in full.
Placement then met with +12.7 ps, register to register.

Enable flops of the root gates
------------------------------

The six root gates and their enable flops are placed under the ``core_clk`` pin
before the tree. Left as ordinary sinks, the enable flops received the full
register latency (286 ps) while their gates were clocked at 76 ps, so the
enable path carried 227 ps of skew. Clocking each enable flop from its gate's
own clock net moves that charge onto the busy logic that feeds the flop, which
starts from gated registers. A trial on the same netlist showed that repair
absorbs it:

===============================  ===========  ============  ============
enable flops                     setup SS ps  hold FF ps    arbiter loop
===============================  ===========  ============  ============
tree sinks (first run)           +31.8        +5.2          +289.7
beside their gates (trial)       +34.5        +5.8          +240.3
===============================  ===========  ============  ============

We kept them beside their gates, so each enable reaches its gate with no skew
(commit ba3d4d7: +30.8 ps and +6.0 ps on the netlist of that day).

Clock slew at the SRAMs and the root gates
------------------------------------------

The first sign-off of a routed layout (``signoff --only
slack,electrical,clocks`` on commit 657511a) passed slack and electrical but
failed clock slew::

  fail slew/func/TT: 138.69 ps (at most 60), g_bank[9].u_bank_port.read_valid$_DFF_P_/CLK; 170 of 20578 pins over

Every pin over the limit sat on a leaf that an SRAM had been joined to. An SRAM
clock pin loads 25 fF, and two of them on a BUFx4f beside twelve flops gave
208 ps at SS. With synthesis now inferring 971 clock gates (commit 115c143),
three SRAM pins had also been joined to nets that drove only gates, so the
leaf search now stops at clock gates. An SRAM behind another bank's gate would
lose its clock whenever that gate closes. Each SRAM now gets a BUFx12f of its
own beside its clock pins, fed from the net above the nearest leaf buffer.
Their slew is 27 to 48 ps at SS on placement wires.

A slew query at SS on the first tree with those buffers showed the enable
flops' clock pins at up to 293 ps. The
tree builder and the repairs had pulled the root gates up to 110 um from the
pin towards their flops, and each enable flop's clock wire went with them. The
gates and flops are now fixed in place after legalization.

==============================  ==============  ==============
figure                          commit 657511a  commit 682b8b9
==============================  ==============  ==============
register pins over 60 ps (TT)   170             0
worst register clock slew (TT)  138.7 ps        27.3 ps
setup SS after the tree         +13.5 ps        +30.9 ps
hold FF after the tree          +5.0 ps         +5.3 ps
arbiter loop                    +240.4 ps       +216.7 ps
core_clk latency, skew (SS)     267-292, 24.2   313-328, 15.5
port registers from the mean    41.1 ps         15.1 ps
==============================  ==============  ==============

Slew at TT and the port registers' distance from the mean arrival (SS, limit
50.9 ps) are sign-off's figures. Latency and skew are the tree builder's at
the registers. The gated netlist adds one gate level on most branches, which
the tree balances.

Not checked here
----------------

- The clock slew limit is judged at TT by sign-off only, since the stages load
  the SS and FF views.
- In shift mode the layout's timer passes no clock through a gate whose SE is
  held high, so registers behind gates are timed there by sign-off alone.
- Hold repair added 3,273 buffers after the tree and 2,684 more at global
  route, most to pad ends that met hold by less than the 5 ps margin.
