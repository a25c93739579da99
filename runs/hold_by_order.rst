Functional hold buffers and the chain order
===========================================

Release 1.1 stitches the scan chains on the built clock tree, and its base
layout has 2,023 hold buffers on core_clk register paths against 1,214 in
release 1.0, on the same placement and the same tree. We rebuilt both chain
orders from one placed database and followed the hold repair through its
three calls (clock tree stage, global routes, extracted wires), by endpoint
and by buffer.

What was run
------------

- The clock tree, routing, repair and finishing stages of commit 71b2908,
  copied into ``build/hold_study/flow`` with the constraints of that commit,
  at four threads. The start is ``build/pnr10/3_place.odb``, which is the
  placed database of both releases (the same file in every build from
  ``pnr10`` to ``pnr15``). ``build/pnr/3_place.odb`` has since been rebuilt by
  a later flow and was not used.
- Tree order: the stages as they are. Location order: the same stages with
  the chains of global placement kept (``scan_chains_placed.txt``), which is
  release 1.0's clock tree stage. Nothing else differs between the two.
- The copies add a probe that writes the worst hold slack over all four
  scenes at every register D and SI pin, SRAM input and clock gate enable
  before and after each hold repair (``probe_*.tsv``). The probe changes no
  result. The tree-order run wrote the same ``final.def`` as ``build/pnr``
  (release 1.1) and the location-order run the same as ``build/pnr10``
  (release 1.0), so the ``make hold-buffers`` breakdowns of those builds
  apply to them as they stand.
- Each buffer's stage is read from the hold buffers named in ``4_cts.odb``,
  ``5_route.odb`` and ``5_repair.odb``, and its class from the breakdown
  (``build/hold_study/stage_classes.py``, which stops when the two lists of
  buffers differ).
- Trial sessions on the database saved just before the global-route hold
  repair (``5_route_prehold.odb``), routed again as the stage does, with each
  trial taken back before the next: the repair as the flow calls it; the
  repair told to buffer only ends that miss the margin; and, on the location
  order, the repair with the SI hold checks taken out of its view.
- A third full run in the tree order with the first two hold repairs
  buffering only ends that miss the 5 ps margin (``build/hold_study/tree_fix``).

Counts by stage and class
-------------------------

Endpoints are those under the call's margin before it runs (5 ps at the
clock tree stage and on global routes, 15 ps on extracted wires), by pin.
D counts include the port registers. Buffers are counted by the class that
``make hold-buffers`` gives them on the final layout.

.. csv-table:: Hold repair by stage, location order (release 1.0 layout)
   :header: stage, SI ends, D ends, SRAM ends, buffers, scan, core_clk, fft_clk, sram_in, port_in

   clock tree, 999, 171, 316, "3,200", "2,002", 374, 0, 639, 185
   global routes, 95, 9, 14, "2,767", "1,725", 818, 0, 108, 116
   extracted wires, "1,374", 26, 4, "4,088", "3,983", 22, 11, 20, 52
   all, , , , "10,055", "7,710", "1,214", 11, 767, 353

.. csv-table:: Hold repair by stage, tree order (release 1.1 layout)
   :header: stage, SI ends, D ends, SRAM ends, buffers, scan, core_clk, fft_clk, sram_in, port_in

   clock tree, 4, 170, 351, "1,055", 11, 164, 0, 698, 182
   global routes, 0, 14, 4, "2,036", 22, "1,653", 0, 159, 202
   extracted wires, 137, 1, 10, "1,164", 710, 206, 63, 35, 150
   all, , , , "4,255", 743, "2,023", 63, 892, 534

The clock tree stage's counts include the buffers that its setup repair adds
for hold (87 and 63). On global routes the tree order's count includes 24
that its setup repair added for hold and kept; the location order's setup
repair there was taken back.

Cause
-----

The rise is not in the functional paths. Before any repair the D pins stand
within a picosecond of each other in the two orders (median difference
-0.66 ps at the clock tree stage, -0.56 ps before the global-route repair),
and the same D pins end up buffered: 2,052 of the 2,273 and 2,515 core_clk
endpoints are common to both layouts. What differs is how deep the repair
buffers them. At the common endpoints the tree order's chains are 10.7 ps
longer (median), one more buffer each, and their final slack is 52.0 ps
against 45.0 ps.

Almost all of these buffers go to ends that already meet the margin. The
tree order's global-route call starts with 18 ends under 5 ps and its worst
at +2.1 ps (``5_route.log``)::

   [INFO RSZ-0046] Found 18 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2011 hold buffers.

Of the 880 core_clk buffers of that call whose endpoints were probed, 874
lie on ends that had 5 ps or more before it, 562 of them 15 ps or more. The trial sessions show the same for the whole call:

.. csv-table:: Global-route hold repair on the saved database, trial sessions
   :header: order, as the flow calls it, only ends that miss the margin, SI checks out of view

   location, "2,741", 109, "2,638"
   tree, "2,041", 43, -

The padding of ends that meet the margin goes to the ends with least slack
above it. In the location order these are the scan links between leaves
(14,949 links), so most of it is spent on SI pins and counted as scan
buffers. In the tree order the links have 3.4 ps more slack (median) and 92 %
of them join two flops on one leaf, so the same padding reaches the functional D pins. The
third trial settles it on one database: with the SI checks out of view, the
location order's repair pads its D pins as the tree order's does.

.. csv-table:: Median gain of D pins in the global-route hold repair trials, by slack before it
   :header: slack before, location order, location order without SI checks, tree order

   5 to 10 ps, +22.2 ps (279 of 279 raised), +23.0 ps (279 of 279), +34.0 ps (495 of 495)
   10 to 15 ps, +22.0 ps (593 of 605), +22.6 ps (600 of 605), +23.4 ps (544 of 544)
   15 to 20 ps, +11.4 ps (738 of 798), +22.4 ps (738 of 798), +22.5 ps (556 of 595)
   20 to 30 ps, 0 (102 of 1,840), +10.6 ps (1,434 of 1,840), 0 (456 of 1,735)

The extracted repair does the same at 15 ps. In the location order 2,612 of
its 3,983 scan buffers went to links that already had 15 to 25 ps; in the
tree order those links have more slack, and 131 of its 206 core_clk buffers
went to D pins in that band.

This is a fault of the flow, not of the chain order. The repairs on
estimated wires add delay well past their 5 ps margin, so the functional
buffer count depends on which other ends compete for that padding, and
scan_order.rst found half of the core_clk buffers unneeded on extracted
wires (median slack without the chain +15.9 ps).

Fix
---

The clock tree stage and the global-route stage should buffer only ends that
miss the 5 ps margin, and leave the margin for the wires to the extracted
repair, which holds 15 ps. The repair has an option for this. It is the
tool's own, so the flow change goes with the tool notes in ``tools/`` and was
not made here.

The third run makes that change in the study copy and keeps everything else.

.. csv-table:: Tree order, as released and with the estimated-wire repairs limited to misses
   :header: figure, release 1.1 flow, fix

   hold buffers, clock tree stage, "1,055", 811
   hold buffers, global routes, "2,036", 214
   hold buffers, extracted wires, "1,164", "2,574"
   hold buffers, all, "4,255", "3,599"
   setup slack at SS (flow), +36.5 ps, +83.2 ps
   hold slack at FF (flow), +10.8 ps, +15.6 ps
   arbiter loop slack at SS (flow), +214.8 ps, +202.2 ps

The extracted repair takes over much of the work (567 ends under 15 ps
against 148), and in all 656 fewer buffers remain. By class
(``make hold-buffers`` on the fixed layout, ``build/hold_study/tree_fix``):

.. csv-table:: Hold buffers by class, tree order with the fix
   :header: stage, scan, core_clk, fft_clk, sram_in, port_in, all

   clock tree, 9, 2, 0, 626, 174, 811
   global routes, 4, 118, 0, 83, 9, 214
   extracted wires, 733, "1,297", 56, 182, 306, "2,574"
   all, 746, "1,417", 56, 891, 489, "3,599"
   release 1.1 flow, 743, "2,023", 63, 892, 534, "4,255"

The core_clk class falls from 2,023 to 1,417, and the other classes stay
within 45 buffers of release 1.1. It is still above release 1.0's 1,214,
because the extracted repair pads the functional ends in turn: the median
core_clk path keeps 14.9 ps without its chain and ends at 43.2 ps against
the 15 ps margin. Limiting the extracted repair to misses as well is the
next trial. It was not run, because the sign-off already reads the base's
worst SRAM input 7.7 ps worse than the flow (README, Status), and that
margin must be settled first.

What was not checked
--------------------

- The fixed layout was not signed off and its ECO stage was not run. Its
  flow figures only are given.
- The fix was not tried on the location order, nor with the extracted
  repair limited to misses.
- The fixed layout's hold at FF was read only in the flow (+15.6 ps), not by
  the sign-off's extraction.
