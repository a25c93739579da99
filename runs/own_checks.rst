Own checks on the routed layout
===============================

The block's own checks cover the targets that the sign-off command does not
measure: a scan shift through every chain, known control outputs after the
shortest reset, the SLVT share and the idle power. They run from
``scripts/checks.mk`` (``make checks``, or one target each) and stop with an
error on a miss or on an input that they cannot read.

We ran them on three final layouts, each with its own scan chain list: runs
route-2 (commit 682b8b9, 76,913 standard cells), route-3 (commit 2cffa9d,
75,494 cells), the first built after the RTL fix of commit 60ed3b8, and
route-4 (commit 7320c8a, 75,592 cells). ``check-reset-x`` reads the RTL and
the synthesized netlist that each layout was placed from. The sections below
give the figures of route-4 unless they name another run.

==================== ============================ ============================ ============================
check                route-2                      route-3                      route-4
==================== ============================ ============================ ============================
``check-scan-shift`` pass, 16 chains              pass, 16 chains              pass, 16 chains
``check-reset-x``    fail, 2 of 9 outputs unknown pass                         pass
``check-vt``         pass, SLVT 4.7%              pass, SLVT 4.4%              pass, SLVT 4.4%
``check-idle-power`` pass, 0.720 of 8.601 mW,     pass, 0.673 of 8.551 mW,     pass, 0.673 of 8.539 mW,
                     8.4%                         7.9%                         7.9%
==================== ============================ ============================ ============================

The limits are 35% for the SLVT share and 15% for idle power.

Scan shift
----------

Both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` high and both
resets released. A random pattern of 1,495 words goes into the 16 scan inputs,
and each scan output must return its chain's bits after exactly the chain's
length in shifts. Every scan flop drives QN, so a chain of odd length returns
the pattern inverted. The script also checks that the chain list names every
scan flop of the netlist once.

::

  check-scan-shift: 20578 flops in 16 chains, 1495 shift cycles
  check-scan-shift: chain  0 core_clk  1367 flops  pass (129 cycles, inverted)
  check-scan-shift: chain  8 fft_clk    720 flops  pass (776 cycles, true)
  check-scan-shift: PASS 16 chains

The simulation takes about two seconds. The final netlists of route-2,
route-3 and the earlier run route-rob-edges (commit d124dae) passed in the
same way.

Outputs after reset
-------------------

Both resets are held low for exactly 8 ``fft_clk`` cycles from an unknown
start, with every valid input low and every data input unknown. The control
outputs are then read at each falling ``core_clk`` edge for 200 ns. Two of
them stayed unknown on route-2, in the RTL and in the synthesized netlist
alike::

  rtl: RESET_X status_event unknown in 197 of 197 core cycles
  rtl: RESET_X pdsch_first unknown in 197 of 197 core cycles
  check-reset-x: FAIL rtl (see build/checks/reset_x/rtl.log)
  synth: RESET_X status_event unknown in 197 of 197 core cycles
  synth: RESET_X pdsch_first unknown in 197 of 197 core cycles

``status_event`` comes from ``status_event_q`` in ``grid_writer`` and
``pdsch_first`` from bit 135 of ``out_q`` in ``pdsch_compactor``. Both
registers load only with a report or a beat and have no reset, so they hold X
until the first transfer. Their valid outputs are low, so no transfer is
wrong, but the check holds both to known values, as it does every first,
last and event output. In a copy of the RTL under ``build/`` in which both
registers were reset, the RTL run passed::

  rtl: RESET_X PASS 9 control outputs known in 197 core cycles

Both registers now reset (commit 60ed3b8), and the check passes on the RTL
and on the synthesized netlist of route-3 and route-4::

  rtl: RESET_X PASS 9 control outputs known in 197 core cycles
  synth: RESET_X PASS 9 control outputs known in 197 core cycles
  check-reset-x: PASS rtl and synth

Threshold mix
-------------

Tap, filler and decap cells and the 21 macros are left out of the count.

=========== ======= =======
threshold   cells   share
=========== ======= =======
LVT         8,264   10.9%
RVT         64,008  84.7%
SLVT        3,320   4.4%
=========== ======= =======

Idle power
----------

Full load is the whole workload run of the top-level bench (43.6 us, reset
and drain included) on the final netlist. Idle is the ``+test=idle`` run of
``tests/reset_idle_tb.sv``: both clocks run, every valid input is low and no
configuration word is sent, so no occasion is armed. Its activity is taken
from 1 us after the reset to the end at 10 us. The output nets of all six
root clock gates show no toggle in that window. Both activity files are read
into one OpenROAD session on the final DEF, extracted with the platform's
rules (78,825 nets), with the functional SDC and the typical libraries.
Macro power is left out of both figures.

===== ======= ======== ======== ======== ========
run   pins    seq mW   comb mW  clock mW cells mW
===== ======= ======== ======== ======== ========
full  99.0%   4.060    0.599    3.880    8.539
idle  99.0%   0.241    0.030    0.402    0.673
===== ======= ======== ======== ======== ========

On the placed layout of route-2, with parasitics estimated from placement
and no clock tree yet, the check gave 0.751 mW against 10.777 mW (7.0%).

Each check seen to fail
-----------------------

Each bad input is a copy under ``build/checks/bad``, taken from the final
netlist of run route-rob-edges.

- Scan shift: the SI pin of the 101st flop of chain 3 was moved to the SI
  net of the 100th, so the chain skips one flop::

    check-scan-shift: chain  3 core_clk  1367 flops  FAIL 65 of 129 cycles wrong, 0 unknown, first at cycle 1366
    check-scan-shift: chain  3 returns the pattern after 1366 shifts
    check-scan-shift: FAIL 1 of 16 chains

- Outputs after reset: the RTL before commit 60ed3b8 fails, as shown above,
  and a copy with both registers reset passes. With the synthesized netlist
  missing during a synthesis run, the check stopped with
  ``check-reset-x: FAIL build/synth/redm.v is missing or empty``.
- Threshold mix: every RVT cell renamed to its SLVT twin, and then one cell
  renamed to a name that no library has::

    check-vt: FAIL SLVT share 90.3% against at most 35%
    check-vt: FAIL BUFx2_ASAP7_75t_Q is neither a kit cell nor a known macro

- Idle power: the test enable of the six root clock gates tied high, so that
  they never close::

    check-idle-power: full    99.0%    8.870    0.595     6.960    16.425    71.400
    check-idle-power: idle    99.0%    7.070    0.029     6.800    13.899    71.400
    check-idle-power: FAIL idle standard-cell power 84.6% of full load, against at most 15%

  With the test enable of every clock gate tied high, the workload run itself
  failed (no transfer for 50,000 core cycles) and the check stopped with
  ``check-idle-power: FAIL the workload run did not pass``, since the
  inferred gates hold registers that have no other enable.

Not checked here
----------------

- Skew at the port registers and the clock insertion delays are measured by
  the sign-off's clocks check for every mode and corner, so no script of ours
  repeats them.
- The block is flat, so there is no timing across a hierarchy to check.
- Only both resets together from an unknown start are checked. Each reset
  alone and in mid-traffic is covered by the top-level bench.

On the signed-off layout
------------------------

``make checks`` on the layout that passed the whole sign-off (run
signoff-pass2, built by ``make gds`` from a clean clone of commit 12eefc5),
8 threads, 6 minutes::

  check-scan-shift: PASS 16 chains
  check-reset-x: PASS rtl and synth
  check-vt: PASS SLVT share 5.4% against at most 35%
  check-idle-power: full    99.0%    4.060    0.602     3.880     8.542    21.400
  check-idle-power: idle    99.0%    0.241    0.036     0.402     0.679     2.710
  check-idle-power: PASS idle standard-cell power 7.9% of full load, against at most 15%
