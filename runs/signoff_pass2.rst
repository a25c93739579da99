Second whole sign-off: PASS
===========================

After the first whole run (``runs/signoff_pass1.rst``) the crossings were
listed and the supply mesh was carried down through M7 straps. ``make gds``
then rebuilt the block from a clean clone of commit 12eefc5 (synthesis to GDS
in about 6 minutes at 8 threads), and ``signoff run signoff/redm.toml -j 4
--record`` judged that layout in 50 minutes::

  PASS  crossings    6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS redm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, against which later runs are compared.

============================== ============== ==============
figure                         first run      this run
============================== ============== ==============
verdict                        FAIL (3)       PASS
setup slack, func, SS          +39.4 ps       +55.1 ps
hold slack, func and shift, FF +6.5 ps        +5.4 ps
setup slack, shift, SS         +3.477 ns      +3.477 ns
port registers from the mean   within limit   18.0 ps at SS (limit 50.9)
clock slew at TT               27.3 ps        26.5 ps (limit 60)
core_clk latency at SS         292 ps         291 ps
DRC markers judged             404            0
static IR drop, worst rail     1.99 %         1.13 % (limit 3 %)
power at the workload          60.2 mW        60.1 mW (50.5 mW macros)
placed cells                   75,494         75,642
utilization                    53.3 %         53.3 %
wire length                    718 mm         718 mm
============================== ============== ==============

The M7 straps also lowered the drop, since the mesh now reaches the M5 and M6
straps through full-width straps instead of via stacks at each crossing.

Notes the command printed, and what they leave unchecked:

- The deck runs on a sample of the die's windows, so DRC is clean on that
  sample.
- Macro timing and power rest on typical-only views and are estimates.
- ASAP7 has no antenna rules, so the antenna check does not apply.
- Equivalence with the RTL rests on random cycles for 9 of 64,205 compare
  points in the candidate generator's bit counter.
- The layout's own timer read hold in the shift mode at -23 ps at FF on this
  layout (227 endpoints, mostly scan inputs to chain heads and the grid
  writer's issue registers), where the sign-off reads +5.4 ps. The cause of
  the difference was not found in this pass. The sign-off's figure is the one
  that counts, but the gap is open and the flow's shift-mode report should be
  brought in line before the late change.

.. image:: routed.png
