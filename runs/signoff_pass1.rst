First whole sign-off
====================

The first whole run of ``signoff run signoff/redm.toml`` (4 cores, 51
minutes) judged the layout that ``make gds`` built from a clean clone of
commit 3bb3bca (synthesis to GDS in about 6 minutes at 8 threads). Its
verdict was::

  SIGNOFF FAIL redm (not signed off): 26 passed; failed: crossings, drc, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Every timing, electrical, layout, equivalence and function check passed:

================================ ==================================
figure                           value
================================ ==================================
setup slack, func, SS            +39.4 ps
hold slack, func, FF             +6.5 ps
setup slack, shift, SS           +3.477 ns
clock latency (core_clk, SS)     292 ps
port registers from the mean     within the clocks check's limit
clock slew at TT                 27.3 ps (limit 60)
placed cells                     75,494
utilization                      53.3 %
router violations                0
static IR drop (worst rail)      1.99 % (limit 3 %)
power at the workload            60.2 mW, 50.5 mW of it the macros
gather throughput (bench)        3.477 REs a cycle
================================ ==================================

The three failures and what followed:

- ``crossings``: no ``[[crossing]]`` entries yet. The Gray pointers, the two
  reset inputs and the FIFO words were listed (commit 7e808ce), and
  ``--only crossings`` on the same layout then passed, 6 of 6 items.
- ``drc``: two rules that stock blocks do not break::

    fail rule/M6.W.2: 335 of 'Max. vertical width of M6 : 640nm' at (180.85, 52.76) ...
    fail rule/V7.M7.EN.1: 69 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

  Both sit in the via stacks that landed the 1.6 um M8 mesh straps straight
  on the M5 straps, whose M6 and M7 pads took the M8 strap's height. The grid
  now carries the mesh down through 0.544 um M7 straps under each M9 strap,
  with M6 to M7 and M7 to M8 connections (commit 12eefc5).
- ``record``: ``runs/signoff.csv`` had no row yet; the next whole run writes it
  with ``--record``.

The deck ran on 105 of the die's 522 windows, so a clean drc there is a
sample, as the sign-off notes. Macro timing and power rest on the macros'
typical-only views and are estimates.

.. image:: routed.png
