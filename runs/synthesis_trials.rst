Synthesis trials
================

The first full netlist held 86,783 cells for 20,578 registers. Two mapping
costs made up about 38,000 of them:

- One inverter per flop. ASAP7's scan-capable flops (DFFHQN, and SDFH after the
  layout's swap) have only an inverted output, and every register must store
  the RTL's value so that the equivalence checks can pair it by name. The
  true value is then rebuilt with an inverter wherever logic needs it.
- One AO32 hold mux per enabled flop, because ASAP7 has no flop with an enable.

Every trial below synthesized the RTL of commit f861e96 (NB = 16) at the
functional constraints (``core_clk`` 1017 ps) in its own build folder, with
4 threads, and the netlist was proved equal to the RTL by the same equivalence
job as the main flow (scan_en held low, both resets, proved from the reset).
The settings themselves are listed in ``tools/``.

Trials
------

Registers are 20,578 in every trial. ICG counts include the 14 gates that the
RTL instantiates. WNS and TNS are the synthesis timing report with ideal clocks
and fan-out wire loads, and the estimate is the synthesis margin against the
clock with an estimate of wires, clock tree and port buffers.

========================================  ======  ========  ======  ======  =====  =======  ==========  ========  ==========
trial                                     cells   area um2  INV     AO32    ICG    WNS ps   TNS ps      estimate  equivalent
========================================  ======  ========  ======  ======  =====  =======  ==========  ========  ==========
base (no inferred gates)                  86,783  24,968.0  21,039  16,758  14     -237.8   -283,294    +3        yes
gates on sets of 8 bits or more           65,517  23,358.4  12,289  6,039   1,933  -111.1   -16,593     +1        yes
gates on sets of 16 bits or more          65,702  23,202.7  12,869  6,666   985    -77.6    -7,316      -3        yes
gates on sets of 32 bits or more          67,758  23,318.3  13,653  7,190   437    -112.9   -9,243      -1        yes
16, complement storage allowed            65,702  23,202.7  12,869  6,666   985    -77.6    -7,316      -3        yes
16, platform's weak cells allowed         66,213  22,312.4  8,684   203     985    -847.6   -1,268,161  -25       yes
16, area goal                             65,464  23,201.2  12,624  6,457   985    -114.9   -10,271     +11       yes
16, area goal, choices rebuilt            65,832  23,209.7  12,910  6,692   985    -95.1    -2,210      +1        yes
16, high effort                           63,726  23,125.2  11,502  5,522   985    -144.7   -37,448     +1        yes
16, area goal, high effort (chosen)       63,951  23,147.0  11,670  5,581   985    -98.8    -28,719     +1        yes
========================================  ======  ========  ======  ======  =====  =======  ==========  ========  ==========

Clock gating is the large gain. At 16 bits, 971 inferred gates hold 14,032
register bits, and every gate drives 9 to 16 flops, so no tree is needed below
it. Flops whose own output feeds back into their data cell fell from 17,557 to
4,096. Those left are 2,029 bits in enable sets under 16 bits, 667 bits whose
enable is too late or untimed for a gate, and counters. A lower limit of 8
doubled the gates for 150 um2 more area, and 32 kept 2,300 more hold muxes.

Allowing the complement gave a netlist identical to the 16-bit trial, byte for
byte. The register-keeping rule that the sign-off ``rtl`` check needs fixes what
each flop stores, and synthesis has no form that stores the complement under a
name that the checks follow. Of the 11,670 inverters left, 7,427 are on flop
outputs:

- About 2,800 feed data pins of other flops (queue entries, pipeline copies).
  A QN-only flop that stores the RTL's value needs one inverter for each such
  copy.
- The rest feed AND-OR logic. Nearly every inverting complex gate of ASAP7
  comes only in the weak sizes (xp33, xp5) that the platform bars, so the
  inversion cannot be folded into the next gate. Allowing those cells removed
  3,000 more inverters and almost every AO32, but the timing estimate missed
  the clock by 25 ps and the ideal WNS fell to -848 ps. The platform bars them
  for pin access, so they stay barred.

The area goal at high effort saves 1,500 cells over the medium effort for the
same area, and it keeps the estimate met with 1 ps to spare. Its WNS and TNS
with ideal clocks are worse than the medium effort's. At medium effort the
worst of those paths runs from ``u_re_classifier.in_entry_q[132]`` through two
carry chains to ``u_cfg_decoder.flags_q[3]``. High effort without the area goal
is 225 cells smaller again, but its WNS and TNS are worse still. We keep the
area goal at high effort because the cell count bounds sign-off's run time and
memory, and leave the timing to repair.

Result
------

The chosen settings (commit 115c143) gave these units (``units.tsv``)::

  unit                         cells  registers  area_um2  macros
  g_engine[*].u_gather_engine  16049  3276       2331.2    0
  u_grid_writer                9622   4253       1849.4    0
  g_lane[*].u_reorder_buffer   8848   2545       1363.3    5
  u_cfg_decoder                5932   3629       1353.4    0

and these thresholds (``thresholds.txt``)::

  L    31218  48.8%
  R    31258  48.9%
  SL    1454   2.3%

==============================  ========  ========
figure                          before    after
==============================  ========  ========
cells                           86,783    63,951
cell area (um2)                 24,968.0  23,147.0
inverters                       21,039    11,670
AO32                            16,758    5,581
clock gates                     14        985
SLVT share                      2.8%      2.3%
==============================  ========  ========

The register record lists the same 20,578 registers, with the same names and
the same stored polarity, as before the change.

Test enable of the inferred gates
---------------------------------

Synthesis ties the test enable (SE) of the gates that it infers low. A gate
held so would stop its flops in scan shift whenever its enable is low, so the
synthesis script moves every SE pin to ``scan_en`` after the netlist is
written and fails if any clock gate ends with SE on another net. On a copy of
the netlist with one SE pin moved to another net the check stopped with::

  1 of 985 clock gates have SE off scan_en

What the layout must change
---------------------------

- Every inferred gate is ``ICGx1_ASAP7_75t_L`` behind one of the root gates
  (``u_cg_*``), or behind the clock port for 18 of them. It should be placed
  among its 9 to 16 flops and may be upsized. The tree builder sees one more
  gate level on the gated branches than on the free ones, and must still meet
  the 30 ps skew bound.
- ``leaf_nets`` in the clock tree stage walks only through buffers and counts
  every CLK pin as a register. A net that drives inferred gates therefore
  counts as a leaf, and an SRAM clock pin can be joined there, one gate delay
  ahead of the flops. The walk should pass through a gate to its GCLK net.
- The gate's enable check is at its CLK pin, one gate delay ahead of the flops.
  The lane and PDSCH port registers (``port_data``, ``port_tag``, ``out_q``)
  are now gated, so ``pdcch_ready`` and ``pdsch_ready`` reach a gate's enable
  rather than a hold mux, and their port budget is judged at that check. If
  they miss, those registers are taken out of clock gating.
- ``scan_en`` gains 971 gate loads beside the flops' SE pins, so its buffer
  tree has to cover them.
- The layout's own timer passes no clock through a gate whose SE is held at 1,
  so in shift mode it leaves every register behind a gate untimed. The shift
  mode of these gates is judged only by sign-off.

Not checked
-----------

- The sign-off ``rtl`` and ``equiv`` checks, which need a layout.
- A scan shift simulation through the gated flops.
- Clock gate enable timing after the clock tree, and the port budgets of the
  ready inputs.
- Gating with an upper limit on bits per gate, gating weighted by simulated
  activity, more seeds, and freeing only some of the barred inverting cells.
