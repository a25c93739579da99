Shared one-RB blocks and the layout that follows them
=====================================================

At b98e462 the input FIFO overflowed on a stream that the interface
accepts: one-RB blocks at one RE per ``fft_clk`` cycle whose data REs two
occasions share, with a second pair armed as the first is dropped. The
classifier held each block's first RE until the grid writer had applied the
block start (7 to 19 core cycles), and the writer drained its write pipeline
first. Two owners cost the writer 18 of a block's 24 core cycles in writes, so
the core side fell behind by about half an entry a block, and the hold of 16
cycles at the second pair's drop filled all 16 entries (RE 5 of the
symbol-7 block, in every revision).

Cause and mend
--------------

The bound of the earlier mend held only from a drained FIFO, and no bound
covered a run of block starts. Commit 15caa83 takes the hold out:

- The classifier latches the block's tags when it takes the first entry and
  sends the block start with the contexts on the block, PENDING or ARMED. The
  block's REs follow it into the writer's queue at once. Only the next block
  start or cut waits for ``block_ack``. PDSCH REs carry their carrier and
  symbol through stage 3, since the next block can be latched while they are
  in flight.
- The writer applies the block start at the head of its queue without
  draining the write pipeline. Writes in flight count toward ``n * 54`` for
  closing and for the two-per-carrier limit. It arms only the contexts that
  the event names and writes only for ARMED ones. A block start with nothing
  to arm takes one cycle, and the slots released in a cycle count as free in
  it, so the longest takes 5 cycles (6 when all four contexts are named).

The specification's Sizes and margins derives the rest: at most
``2 * R - 6 * floor(R / 12)`` write cycles and one block start for a block of
``R`` REs, so every block of 12 REs or more gains at least 0.9 cycles on its
input, with the one losing case (a 6-cycle block start on a short block)
followed by a block start that names at most two contexts. The FIFO then
holds at most 11 entries as the write side sees them, and a PDSCH RE leaves
the port within 11 ``fft_clk`` cycles. The review of the changed plan
(design review, BS-1 to BS-7) found faults in the documents alone.

Tests
-----

``make fault-bench`` (fault test record, chains of shared one-RB blocks, and
the mutant test record):

=========================== ================================ ===================================
test                        b98e462                          15caa83 and later
=========================== ================================ ===================================
``pair_chain``              FAIL, RE 89 (RE 5 of symbol 7)   PASS
``pair_chain_long``         FAIL                             PASS
``pair_chain_phase``        FAIL 16 of 16 seeds, FIFO view   PASS, view at most 4, latency 6.01
                            16, latency 18.08 ``fft_clk``
``pair_chain_long_phase``   FAIL 16 of 16 seeds              PASS, view at most 5, latency 6.01
=========================== ================================ ===================================

The locked bench passes its eleven runs, and the restart benches, the gather
unit bench, ``make proof-grid-writer`` and ``make proof-block-start-rule``
pass. The block-start rule's proof now relates the classifier's
outstanding-event flag to the events in flight, the writer's invariant
allows a context that is complete with writes in flight, and the
block-symbol mutant patch was drawn again on the new writer. The sign-off's
mutant draw (``signoff run --only lock,design,bench,coverage,mutants``)
passed at 90.0% of all drawn mutants and 80.0% of the control draw. Its new
survivors 96 (the latch without ``~stall``) and 98 (the missing step inverted
for context 3) get tests of their own in ``make fault-bench``, and 14, 97 and
103 are killed by tests already there (mutant test record).

Layout
------

The RTL adds a few flops and gates, so the three revisions were laid out
again from synthesis at four threads. The netlist fills 51.3% of the core at
the floorplan, so the core and die stay as they were.

===================== ========= ============== ========= ===== ===========================================
run                   commit    setup SS, flow hold FF   DRC   result
===================== ========= ============== ========= ===== ===========================================
block-start           15caa83   +64.2 ps       +16.8 ps  0     67,818 synthesized cells, 77,849 placed;
                                                               floorplan check passes (53.2%)
block-start-eco       15caa83   +35.2 ps       +17.1 ps  0     20 moved and 45 resized base cells (65 in
                                                               the goal), 8 removed; both proofs complete
===================== ========= ============== ========= ===== ===========================================

The ECO's two proofs::

    equivalence complete: 2535 of 2535 compare points proved (539 outputs, 1930 macro pins, 66 sequential inputs)
    equivalence complete: 48972 of 48972 compare points proved (539 outputs, 1930 macro pins, 46503 sequential inputs)

The metal-only patch needed four changes to the scripts that map it, because
the guarded netlist is built differently around the configuration decoder:

============ ========= ================= ===========================================================
run          commit    setup SS, flow    cause and change
============ ========= ================= ===========================================================
meco-bs-1    5717cbf   -522.3 ps (10)    the clear's write is an AND4 whose ``~w0_q[28]`` input
                                         carries other terms, so the decode was built from the
                                         registers
meco-bs-2    (note)    -344.7 ps (4)     decode from four nets of the clear's cone; flag 7's AND2
                                         had its late input rebuilt through four spare gates,
                                         flag 2 missed by 40.8 ps and two mask flops by 10 ps
meco-bs-3    (note)    -37.3 ps (3)      flag 7's mask folded into its reset input; flag 2 and two
                                         mask flops still short
meco-bs-4    a296b32   +5.8 ps           flag 2 an OAI21 of the mask write; the strict paired proof
                                         found flag 7 not equivalent (a set and a clear of the
                                         masked flag in one cycle)
meco-bs-5    (note)    -102.3 ps (2)     flag 7's set input held one gate earlier (equivalent); the
                                         mapped mask multiplexers came out one gate deeper
meco-bs-6    (note)    -42.5 ps (3)      mask multiplexers and five copies of the mask write built
                                         by hand: 90 spare gates, spread up to 74 um
meco-bs-7    e2a1dee   +35.2 ps          mapped multiplexers, and each spare gate moved to a free
                                         spare of its type wherever that shortens its wires: 68
                                         spare gates, mean 15.3 um from their pull against 19.3
============ ========= ================= ===========================================================

Runs marked (note) used the scripts of the commit above them with the change
of that row, from an uncommitted working tree; the hand-built multiplexers of
meco-bs-6 were taken out again. The strict paired proof of meco-bs-7's final
netlist against the synthesized patched RTL, unused spare cells left out, is
complete::

    drop_spares: 786 spare cells left out of final_ports.v, each driving only spare cells or scan inputs, and 44 of their nets tied low
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

The metal-only sign-off target now makes the metal-only chain file first
(7738865). Before, the floorplan check and the own checks after it read the
chain file of the metal-only layout before.

.. image:: routed_block_start.png

The picture is the routed base (run block-start, ``make picture``, scaled to
1,100 pixels wide).

Sign-off
--------

Each level ran ``make signoff-<level> SIGNOFF_ARGS=--record`` in the working
build, which runs the floorplan check and the own checks after the
sign-off::

    SIGNOFF PASS redm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS redm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS redm_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check-scan-shift: PASS 16 chains
    check-reset-x: PASS rtl and synth
    check-idle-power: PASS idle standard-cell power 8.8% of full load, against at most 15%

============================== ============= ============= ============= ============= ============= =============
figure                         base before   base          guarded       guarded       metal-only    metal-only
                                                           before                      before
============================== ============= ============= ============= ============= ============= =============
setup SS, func                 +47.1 ps      +67.6 ps      +36.8 ps      +37.2 ps      +14.8 ps      +37.2 ps
hold FF                        +17.0 ps      +16.8 ps      +17.0 ps      +16.8 ps      +16.8 ps      +17.0 ps
setup SS, shift                +3.548 ns     +3.597 ns     +3.547 ns     +3.509 ns     +3.547 ns     +3.508 ns
port-register skew, SS         12.1 ps       11.4 ps       12.1 ps       11.4 ps       12.2 ps       11.5 ps
synthesized cells              65,375        67,797        65,195        65,633        65,574        65,736
cell area                      13,663.4 um2  13,793.4 um2  13,711.8 um2  13,834 um2    13,711.8 um2  13,834 um2
wire length                    720,056 um    722,971 um    724,462 um    728,230 um    726,176 um    729,880 um
power at the workload          60.552 mW     60.905 mW     60.611 mW     60.961 mW     60.611 mW     60.961 mW
idle share                     9.3 %         8.8 %         9.3 %         8.8 %         9.3 %         8.8 %
SLVT share                     4.9 %         7.5 %         5.4 %         7.6 %         5.4 %         7.6 %
moved or resized (goal)                                    121 (200)     65 (200)      0 (0)         0 (0)
============================== ============= ============= ============= ============= ============= =============

The "before" columns are the layout of the five port faults (runs
port-faults-signoff, port-faults-eco-signoff and port-faults-meco-signoff).
The metal-only revision's worst setup path at sign-off is the guarded
revision's gather path; the flag mask's own paths read +35.2 ps at SS in the
flow. Static IR drop is 1.05 % on each layout. ``make handoff`` wrote and
read back the three revisions' views, and ``make view-compare`` measured
their differences (integration notes, Revisions).

Not run or open
---------------

- No release run from a clean clone on this layout.
- The sign-off's mutant check counts only the design's own bench, so its
  survivors stay listed there although the fault benches kill them.
- The FIFO and latency bounds are derived and checked in the phase runs of
  the shared-pair chains and two older cases. Longer chains than two pairs
  without a pause cannot be made by the reference model, which frees a
  context only with its pair's report.
