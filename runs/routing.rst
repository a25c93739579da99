Routing
=======

These runs built the routing stage (``flow/5_route.tcl``): global route,
repair on global-route parasitics, detailed route, antenna check, and timing
on extracted parasitics at SS and FF in both modes.

Global route
------------

A first global route with no layer adjustment used 15% of the tracks and ended
with no overflow::

  M2   9.54%   M3  15.37%   M4  23.20%   M5   9.24%   M6  22.65%   M7   9.65%
  Tightest area (217.7, 135.7) (220.0, 137.9) um: 119% of what detailed routing can fill; 0.5% of the die is above 100%.

The tightest spot is the mouth between two bank pairs of the north row, where
the read data meets the centre band. With room to spare on every layer, we
hold back 50% of M2 and 30% of M3, which carry the cells' pin access, and 15%
above. The route then still has no overflow: six gcell edges exceed the
adjusted capacity, all with free tracks. At global route setup at SS was
+29.4 ps before repair and +26.6 ps after it, and hold at FF went from -4.7 to
+8.6 ps.

Markers at the reorder buffers' pins
------------------------------------

The first detailed route (commit ba3d4d7 with the routing stage) stopped with
361 markers, 354 of them at the west edge of lane 0's reorder buffer::

  Violations left: 173 Metal Spacing on M4, 73 Short on M4, 58 Lef58EolKeepOut on M4, 22 Lef58EolKeepOut on M5, ...
  [WARNING DRT-9910] 361 violations are left after 4 rounds; this layout does not close.

The fakeregfile's pins are 24 nm squares on M4 at a pitch down to 48 nm, with
its M4 supply rails 48 nm inside the edge. The pins are reached through V4 from
M5, and lane 0's edge lay 6 nm off the M5 track grid, so every access reached
into the macro and touched a rail. Two router settings did not help, and
moving the buffers onto the track grid did:

=======================================================  =======
try                                                      markers
=======================================================  =======
first route                                              361
wires allowed off the tracks (``-spread_off_track``)      351
``finish_route`` after the route                         360
reorder buffer edges on M5 tracks                        24
the same, with a second detailed route                   22
edges on M5 tracks and 2.16 um clear of the core straps  0
=======================================================  =======

The 22 markers left were M5 end-of-line and V4 spacing at lanes 0 and 3 only,
in the rows of the M6 straps. Those two edges lay 1.3 and 1.0 um east of a
core M5 strap, against 2.3 um and more at the clean lanes. The floorplan now
puts each reorder buffer's west edge on an M5 track at least 2.16 um east of
a strap and 0.6 um west of the next one (commit d124dae). The channels between
the buffers are 8.5 to 10.7 um.

Routed result
-------------

Each layout below is from ``make gds``. The last two took the RTL of commit
60ed3b8, which came in while the routing was being closed. From commit 7320c8a
the stage estimates wires by the platform's layer values alone and times the
extracted layout from a SPEF file read into each corner.

=========================  ===========  ===========  ===========  ===========
figure                     d124dae      682b8b9      2cffa9d      7320c8a
=========================  ===========  ===========  ===========  ===========
router markers             0            0            0            0
antenna violations         0            0            0            0
gcell edges over adjusted  7            6            5            6
wire length (um)           714,225      715,974      718,400      718,198
vias                       839,596      842,218      823,290      838,031
setup SS, extracted        +39.0 ps     +32.7 ps     +26.7 ps     +26.0 ps
hold FF, extracted         +7.7 ps      +5.4 ps      +6.8 ps      +4.6 ps
arbiter loop, SS           +263.7 ps    +238.3 ps    +217.6 ps    +202.8 ps
cells (no taps or fill)    76,042       76,913       75,494       75,592
cell area (um2)            13,167.8     13,267.5     13,184.9     13,190.7
=========================  ===========  ===========  ===========  ===========

No gcell edge is over its real capacity in any of them. The worst setup path
at SS of commit 682b8b9 runs from ``g_engine[0].u_gather_engine.row_count[0]``
to ``first_column[7]`` in the same engine, and the worst hold path at FF ends
at ``u_grid_writer.carrier_q[0][0]``. The shift mode meets setup by over 3.4 ns
and has the functional mode's hold.

Sign-off (``signoff --only slack,electrical,clocks``) read ``core_clk`` setup
+48.1 ps at SS and hold +7.7 ps at FF on the first finished layout (commit
657511a, routed as at d124dae), about 9 ps better on setup than the stage's own
extraction. On the layout of commit 682b8b9 it read +48.2 ps and +4.6 ps,
passed clocks, and failed one electrical item::

  fail slew/func/SS: 1 pins over; worst hold8733/Y 0.3225 ns (at most 0.32)

``hold8733`` is an HB1xp67 delay cell that hold repair placed at the north
edge to pad the write data shared by banks 8 and 9, whose pins lie 27 and
47 um away. The routing stage now runs ``repair_design`` once more after hold
repair, with 10% of each slew limit in hand (commit 2cffa9d). On that layout
all three checks passed::

  PASS  electrical   13 of 13 items passed, 460 s
  PASS  slack        36 of 36 items passed, 461 s
  PASS  clocks       16 of 16 items passed, 945 s
  figures: period_ns=1.0172 setup_slack_ns=0.039375 hold_slack_ns=0.006481

Clock slew at TT was 27.3 ps at most, and the port registers lay within
15.5 ps of the mean arrival at SS (limit 50.9 ps). The layout of commit 7320c8a
passed the same three checks with ``core_clk`` setup +38.5 ps at SS, hold
+5.4 ps at FF, clock slew 27.1 ps at TT and port registers within 17.3 ps of
the mean (``build/signoff_be``):

=============  =========  ========  ========  =========  ========  ========
mode           setup SS   setup TT  setup FF  hold SS    hold TT   hold FF
=============  =========  ========  ========  =========  ========  ========
func           +38.5 ps   +177.9    +238.7    +23.5 ps   +12.7     +5.4
shift          +3,497 ps  +3,638    +3,719    +23.9 ps   +12.7     +5.4
=============  =========  ========  ========  =========  ========  ========

The figures are ``core_clk``'s. ``fft_clk`` has more slack in every column
but shift hold at SS, where it has +23.8 ps.

Hold repair used little of the room left for it at the grid banks: of 1,184
fakeram input pins, 1,118 have no hold buffer and the most on one pin is 3
(commit 682b8b9).

Run time
--------

Stage times of commit 7320c8a with 8 threads (``build/pnr/logs/*.time``). The
GDS merge took about 100 s.

===========  ======  ===========
stage        wall    peak memory
===========  ======  ===========
floorplan    2 s     0.5 GB
globalplace  8 s     0.9 GB
place        4 s     0.8 GB
cts          60 s    5.3 GB
route        65 s    4.1 GB
finish       17 s    2.5 GB
===========  ======  ===========

Not checked here
----------------

- The technology LEF has no antenna rules, so the antenna check finds nothing
  by construction.
- Design rules beyond the router's own checker, LVS and the power grid are
  left to the full sign-off.
