Block-start, shared-write, ring and FFT reset tests
===================================================

The classifier holds a block's first RE until the grid writer has applied
the block start, and the input FIFO must absorb the REs that arrive
meanwhile. Five rules of the interface specification at that boundary were
seen broken in simulation at the ports: REs lost to a FIFO overflow while a
block start waits, the writes of one occasion lost when another one that
shares its REs closes, a stale bundle lookahead after a block that ends just
into an RB, ring room that a drop frees not counted for an arming at the same
block start, and REs lost to an FFT reset although they were sent more than
4 ``fft_clk`` cycles before it. We wrote one test or more for each rule from
the specification, with the expected outputs from the reference model, and
ran them on the RTL as it stands (commit 2dc6f39). Every test fails there.

Benches
-------

``make fault-bench`` builds and runs three benches and prints one PASS or
FAIL line per test. It fails if any test fails, and a run that ends without
its result line counts as failed. At 4 threads it takes about 65 s from a
clean build folder, of which about 20 s are runs.

- The locked bench runs six new cases made by the model (``make cases``).
  The bench drives the FFT clock at exactly twice the core period with a
  fixed phase.
- ``tests/phase_case_tb.sv`` plays the same case files and checks the same
  outputs. Its ``fft_clk`` is off twice the core period by an amount drawn
  from the seed, between ``slow_ppm`` slow and ``fast_ppm`` fast, and starts
  at a random offset, so the FIFO's pointer crossings slip through every
  phase. It refuses a case with events or ``truncate`` marks.
- ``tests/reset_cut_tb.sv`` forwards PDSCH on every RB of carrier 0 with no
  occasion. Each trial sends two back-to-back blocks of 240 REs, and
  ``fft_rst_n`` falls for 8 ``fft_clk`` cycles at a random point of the cycle
  after RE ``d - 1``, with ``d`` swept from 1 to 479. The FFT goes on with the
  cut block through the reset and for 16 cycles after it, then sends a
  24-RE block with ``fft_first``.

The reset bench takes an RE as sent ``k`` cycles before the fall when ``k -
1`` rising ``fft_clk`` edges lie between the edge that samples it and the
fall. Every RE with ``k`` of 5 or more must come out in order, the first of
its block with ``pdsch_first``. REs with ``k`` of 1 to 4 may be lost, but
only as the tail of their block. The reset acts on the second or third edge
after the fall, so REs sampled on the first three edges after it may come
out as that tail too, and none sampled later. The next block must come out
whole and ``status_flags`` must be 0 at the end. A fall right after the last
RE of the first block continues that block.

Tests
-----

============================ ==== ============================================ ====================================
test                         rule sends                                        checks
============================ ==== ============================================ ====================================
``fifo_hold``                1    72-RE blocks at the full rate, two           every PDSCH RE, three DONE, flags 0
                                  occasions writing, a third armed at
                                  symbol 3
``fifo_pair``                1    a two-occasion arming block after idle,      every PDSCH RE, 32 DONE, flags 0
                                  16 times with 0 to 15 idle cycles
``fifo_pair_phase``          1    ``fifo_pair``, 16 seeds, 0.2 % slow to       as ``fifo_pair``
                                  1 % fast
``fifo_rb``                  1    12-RE blocks with 18 writes for each         every PDSCH RE, two DROPPED, flags 80
``shared_close``             2    eight rounds of X and Y sharing every RE,    every lane beat, 16 DONE, flags 0
                                  Y closing first, random lane readies
``shared_close_phase``       2    ``shared_close``, 24 seeds, up to 1 % fast,  as ``shared_close``
                                  lanes 1 and 3 ready 70 %
``bundle_tail``              3    a 37-RE block, then a 36-RE block            DONE with every beat, flags 0
``ring_release``             4    A dropped at B's block start, then two       B armed and DONE both times, flags 80
                                  drops before one arming
``reset_cut``                5    the fall swept over two blocks, 3 seeds      REs sent 5 or more cycles before
                                                                               the fall, the cut, the next block
============================ ==== ============================================ ====================================

``fifo_rb`` expects both occasions to be DROPPED, since a CCE spans more than
the one RB that its blocks carry. The test is on the PDSCH stream and flag 0.
``ring_release``'s flag 80 is A's drop, which the case intends.

Results on the RTL at 2dc6f39
-----------------------------

::

    FAIL  fifo_hold            locked bench, failed: BENCH FAIL
    PASS  fifo_pair            locked bench
    FAIL  fifo_rb              locked bench, failed: BENCH FAIL
    PASS  shared_close         locked bench
    FAIL  bundle_tail          locked bench, failed: BENCH FAIL
    FAIL  ring_release         locked bench, failed: BENCH FAIL
    FAIL  fifo_pair_phase      16 seeds, failed: 3 5 6 7 8 9 10 11 12 13 15
    FAIL  shared_close_phase   24 seeds, failed: 1 6 7 9 11 15 17 19
    FAIL  reset_cut            seeds 1 2 3, failed: 1 2 3
    fault-bench: failed fifo_hold fifo_rb bundle_tail ring_release fifo_pair_phase shared_close_phase reset_cut

At the locked bench's fixed phase the report's two-occasion arming
(``fifo_pair``) and shared close (``shared_close``) pass. Their faults need
the phase to move, so the phase runs are their tests. The two cases stay in
the locked list as checks of the full outputs at that phase.

Rule 1. In ``fifo_hold`` the symbol-3 block start waits 9 core cycles (the
writer drains two occasions' writes and arms the third), and REs 9 to 71 of
the block are lost::

    pdsch cycle 7828 RE 225: expected first 0 dmrs 0 carrier 0 symbol 3 data 8f3d989c..., got first 1 dmrs 0 carrier 0 symbol 4 data e32fe5da...
    status cycle 8114: report not expected (event 1 carrier 0 count 2)

In ``fifo_rb`` the second 12-RE block loses its last 3 REs::

    pdsch cycle 4742 RE 21: expected first 0 dmrs 0 carrier 0 symbol 1 data 4067da30..., got first 1 dmrs 1 carrier 0 symbol 2 data 903295ed...

``fifo_pair_phase`` fails in 11 of 16 seeds, 10 of them with
``fifo_overflow`` (seed 3)::

    phase run fifo_pair seed 3: core_clk 1018 ps, fft_clk 2029.336 ps (-3273 ppm), offset 198 ps, lanes 00000000 at 70%
    cycle 39611: report not expected (event 1 carrier 3 count 0)
    cycle 39612: report not expected (event 1 carrier 3 count 1)
    status_flags 81, expected 00

Rule 2. ``shared_close_phase`` fails in 8 of 24 seeds. In six of them the
first block start of a round also overflows the FIFO (flag 0, rule 1). In
seeds 7 and 17 X is DROPPED with no overflow, which is the shared-write
fault alone (seed 6 of ``fifo_pair_phase`` is the same)::

    phase run shared_close seed 7: core_clk 1018 ps, fft_clk 2029.870 ps (-3010 ppm), offset 103 ps, lanes 0000000a at 70%
    cycle 77542: report not expected (event 1 carrier 1 count 2)
    status_flags 80, expected 00

Rule 3. The occasion of ``bundle_tail`` is DROPPED at the next block start
and no lane beat comes out::

    status cycle 2786: report not expected (event 1 carrier 0 count 0)
    stopped: no transfer for 50000 core cycles
    status_flags 80, expected 00

Rule 4. B is SKIPPED in both rounds of ``ring_release``::

    status cycle 11123: report not expected (event 3 carrier 1 count 0)
    status cycle 29884: report not expected (event 3 carrier 1 count 1)
    status_flags 90, expected 80

Rule 5. Every seed of ``reset_cut`` loses REs sent 5 to 7 cycles before a
fall that comes 5 to 7 cycles into either block (seed 1)::

    trial 4 (fall 5 fft_clk cycles after the first RE): RE 0 of block 0, sent 5 fft_clk cycles before the fall, is lost (1 such REs of the block lost)
    trial 6 (fall 7 fft_clk cycles after the first RE): RE 0 of block 0, sent 7 fft_clk cycles before the fall, is lost (3 such REs of the block lost)
    trial 244 (fall 245 fft_clk cycles after the first RE): RE 0 of block 1, sent 5 fft_clk cycles before the fall, is lost (1 such REs of the block lost)
    reset cut: 480 trials, 6 failed, 10 REs sent 5 or more cycles before a fall lost (leads up to 7 cycles), 0 REs out of place

The other 472 trials of each seed pass, including every fall later in a
block, and no RE sampled after a fall came out.

Cross-check
-----------

To check that the tests can pass, we ran them on a scratch copy of the RTL,
outside the tree, with four trial mends: a 16-entry FIFO, ``served_q``
cleared on every pop, the lookahead in flight dropped at a block start, and
armings held while a release is pending. Every test of rules 1 to 4 passed,
and so did the eleven existing cases of the locked bench. The copy had no
mend for rule 5, and ``reset_cut`` still failed on it.

Results on the mended RTL
-------------------------

With the RTL of commit abb6c2c and the reset bench of 9ec5f85 every test
passes (``make fault-bench``, 4 threads, 50 s)::

    PASS  fifo_hold            locked bench
    PASS  fifo_pair            locked bench
    PASS  fifo_rb              locked bench
    PASS  shared_close         locked bench
    PASS  bundle_tail          locked bench
    PASS  ring_release         locked bench
    PASS  fifo_pair_phase      16 seeds
    PASS  shared_close_phase   24 seeds
    PASS  reset_cut            seeds 1 2 3
    reset cut: 480 trials, 0 failed, 0 REs sent 5 or more cycles before a fall lost (leads up to 0 cycles), 0 REs out of place

The first version of the reset bench let no RE sampled after the fall come
out. On the mended RTL the REs of the first edges after the fall came out as
the tail of the cut block, which the interface allows (the reset acts on the
second or third edge), and a fall right after a block's last RE was sent
its further REs under the next symbol. The bench now allows the first
three edges and continues the block. On the RTL of 2dc6f39 it still fails
(seed 1: 6 of 480 trials, 10 REs sent 5 or more cycles before the fall
lost).

Reference model
---------------

At a block start the model ends every DROPPED occasion and releases the
oldest ended ones before it judges any arming. That is the order of the
specification (Occasions and the grid), so the model was not changed. It
gives B DONE in both rounds of ``ring_release``.

Not run or open
---------------

- The shared-write fault needs two REs to reach the classifier closer than
  two core cycles. At a fixed phase and the nominal ratio that happens only
  where a block start's backlog ends. A search over 172 such inputs in the
  locked bench (Y closing in the first RBs of a block, with extra block-start
  cycles and gaps) found none that failed without a FIFO overflow, and the
  search was not kept. The phase runs therefore
  let ``fft_clk`` run up to 1 % fast. The specification gives no tolerance
  on the clock frequencies, so such a rate is outside what it promises.
- The reset bench's count of cycles before the fall is our reading of the
  rule that REs sent in the 4 ``fft_clk`` cycles before ``fft_rst_n`` falls
  may be lost. The mended design loses none of them unless the FIFO is full,
  and the interface now names the REs sampled before the reset acts.
- Gate-level and four-state runs of the new benches, and the core reset's
  version of rule 5.
- None of the new runs is among the sign-off's bench runs.

Chains of shared one-RB blocks
------------------------------

The FIFO bound of the specification (Sizes and margins) holds for one block
start from a drained FIFO. When two ARMED occasions share every data RE of a
one-RB block, the writer needs 18 writes for 12 REs that arrive over 24 core
cycles, so the FIFO hardly drains between block starts. A chain of such
blocks with closings, releases and armings then carries a backlog from one
block start to the next. Two cases made by the model hold such chains, and
``make fault-bench`` runs each in the locked bench and in the case player
over 16 seeds, with ``fft_clk`` between 0.2 % fast and 0.2 % slow of half
the core clock.

Tests
~~~~~

========================= ============================================ ====================================
test                      sends                                        checks
========================= ============================================ ====================================
``pair_chain``            14 blocks of 12 REs back to back, A and B    every PDSCH RE, four DROPPED,
                          sharing symbols 0 to 2, C and D symbols 3    flags 80
                          to 5, all four generated before slot 1
``pair_chain_long``       five rounds of two chained pairs in slots 1  every PDSCH RE, 20 DROPPED, flags 80
                          to 6, the last on two carriers at once
``pair_chain_phase``      ``pair_chain``, 16 seeds, 0.2 % fast to      as ``pair_chain``
                          0.2 % slow
``pair_chain_long_phase`` ``pair_chain_long``, as above                as ``pair_chain_long``
========================= ============================================ ====================================

Flag 80 comes from the DROPPED reports. Each occasion's CCE spans RBs 0 and 1,
and the blocks carry RB 0 only.

The rounds of ``pair_chain_long`` start at symbols 0 and 3 of slot 1, 5 and
8 of slot 2, 8 and 11 of slot 3, symbol 11 of slot 4 and symbol 0 of slot 5,
and symbol 2 of slot 6 on carriers 0 and 1. A round's commands are sent three
blocks after the block start that frees their contexts. A context frees only
with its pair's report, and candidate generation may take 2,000 core cycles a
command, one command at a time. A third pair can therefore not follow the
second without a pause, and the FFT pauses for 4,500 ``fft_clk`` cycles
before each round after the first. Every round starts from a drained FIFO, so
the long case repeats the two-pair chain at other places in the slot and
across the slot boundary rather than lengthening it.

Results on the RTL at b98e462
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``make fault-bench`` at 4 threads. It took 70 s from a clean build
folder, of which the four new runs take about 2 s::

    FAIL  pair_chain           locked bench, failed: BENCH FAIL  build/faults/runs/pair_chain.log
    FAIL  pair_chain_long      locked bench, failed: BENCH FAIL  build/faults/runs/pair_chain_long.log
    FAIL  pair_chain_phase     16 seeds, failed: 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16  build/faults/runs/pair_chain_phase_SEED.log
    FAIL  pair_chain_long_phase 16 seeds, failed: 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16  build/faults/runs/pair_chain_long_phase_SEED.log
    fault-bench: failed pair_chain pair_chain_long pair_chain_phase pair_chain_long_phase

Every other test of the target passes. In both cases the first RE lost is
RE 5 of the symbol-7 block of slot 1, at the locked bench's phase and at every
seed of the phase runs (1,782 ppm fast to 1,386 ppm slow). REs 5 to 11 of
that block never come out, the symbol-8 block follows and ``fifo_overflow``
is set (``pair_chain``, locked bench and seed 4)::

    pdsch cycle 9496 RE 89: expected first 0 dmrs 0 carrier 0 symbol 7 data 51f7eb37b58a7a359ba6ac660733bfd9, got first 1 dmrs 1 carrier 0 symbol 8 data 2279dd57127aa291ee9abca7cf1ec839
    status_flags 81, expected 80

    phase run pair_chain seed 4: core_clk 1018 ps, fft_clk 2032.370 ps (-1782 ppm), offset 1677 ps, lanes 00000000 at 70%
    cycle 9479: pdsch RE 89: expected first 0 carrier 0 symbol 7 data 51f7eb37b58a7a359ba6ac660733bfd9, got first 1 carrier 0 symbol 8 data 2279dd57127aa291ee9abca7cf1ec839
    status_flags 81, expected 80

Both benches compare the PDSCH stream in order and stop after 20 or 10
mismatches, so on this RTL the later rounds of ``pair_chain_long`` are not
seen. As a cross-check we ran scratch copies of the case, outside the tree,
that keep one of rounds 2 to 5 alone. Each fails the locked bench in the same
way, and the first RE lost lies in the symbol-12 block of slot 2, the
symbol-1 block of slot 4, the symbol-4 block of slot 5 and the carrier-1
block of symbol 5 of slot 6.

Results on the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``make fault-bench`` at 4 threads on the RTL of commit bbe68e5, whose
RTL last changed in 15caa83. Every test passes, the two chain cases included,
and it took 71 s from a clean build folder::

    PASS  fifo_hold             locked bench
    PASS  fifo_pair             locked bench
    PASS  fifo_rb               locked bench
    PASS  shared_close          locked bench
    PASS  bundle_tail           locked bench
    PASS  ring_release          locked bench
    PASS  pair_chain            locked bench
    PASS  pair_chain_long       locked bench
    PASS  fifo_pair_phase       16 seeds, fifo view <= 5, held <= 3, latency <= 6.53 fft cycles
    PASS  shared_close_phase    24 seeds, fifo view <= 5, held <= 3, no PDSCH RE
    PASS  pair_chain_phase      16 seeds, fifo view <= 4, held <= 2, latency <= 6.01 fft cycles
    PASS  pair_chain_long_phase 16 seeds, fifo view <= 5, held <= 3, latency <= 6.01 fft cycles
    PASS  reset_cut             seeds 1 2 3
    PASS  missed_at_block       port bench
    PASS  queue_full            port bench
    PASS  gather_pointer        gather bench
    fault-bench: every test passed

In both cases every PDSCH RE comes out (168 and 1,176), ``fifo_overflow``
stays clear and ``status_flags`` ends at 80, in the locked bench and at every
seed. A block's REs no longer wait behind its block start, so the FIFO does
not fill across the chain.

FIFO fill and PDSCH latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification derives two bounds in Sizes and margins, and the case
player measures both in every phase run:

- FIFO view. The write side counts an entry from the cycle it sits in the
  write register, as its full check does, until its pop shows through the
  read-pointer synchronizer. The count is sampled at every ``fft_clk`` edge.
  The specification derives about 5 with the classifier never held and at
  most 11 with its longest hold, so a run fails when its peak is above 11
  (``+fifo_view_limit``). The true fill (write pointer less read pointer) is
  sampled at every edge of either clock and printed without a limit.
- PDSCH latency. Every PDSCH RE is matched by its data to the ``fft_clk``
  edge that sampled it with ``fft_valid`` high, and is timed to the
  ``core_clk`` edge at which it leaves the port. The time is given in periods
  of the run's ``fft_clk``, and only REs that come out count. With
  ``pdsch_ready`` high the specification gives at most 11 cycles, so a run
  fails above 11 (``+latency_limit``).

The latency is judged only in a run where ``pdsch_ready`` stays high, and
otherwise printed with a note. The case player holds ``pdsch_ready`` high and
refuses cases with stall events, so all four phase tests are judged
(``shared_close_phase`` stalls PDCCH lanes 1 and 3 only). ``shared_close``
forwards no PDSCH and gives no latency. Each run prints its figures before its
PHASE line, and the line of each phase test gives the largest over its seeds.

========================= ========= ========= ====== ==================
test                      RTL       FIFO view held   latency (fft_clk)
========================= ========= ========= ====== ==================
``pair_chain_phase``      b98e462   16        14     18.08
\                         bbe68e5   4         2      6.01
``pair_chain_long_phase`` b98e462   16        14     18.13
\                         bbe68e5   5         3      6.01
``fifo_pair_phase``       b98e462   8         6      9.59
\                         bbe68e5   5         3      6.53
``shared_close_phase``    b98e462   8         6      none
\                         bbe68e5   5         3      none
========================= ========= ========= ====== ==================

On b98e462 we built the case player against that commit's classifier,
writer and top in a scratch folder outside the tree (the other RTL files are
unchanged) and ran the target there. Both checks fail at every seed of both
chain tests. A view of 16 is a full FIFO, at which the write side drops REs
as recorded above. The first runs used limits of 5 entries and 10 cycles;
the case player of that scratch build, run again with the limits of 11 and
11, still fails every chain seed tried (1 to 3 of ``pair_chain``)::

    FAIL  pair_chain_phase      16 seeds, fifo view <= 16, held <= 14, latency <= 18.08 fft cycles, failed: 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
    FAIL  pair_chain_long_phase 16 seeds, fifo view <= 16, held <= 14, latency <= 18.13 fft cycles, failed: 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
    PHASE FAIL pair_chain seed 3: fifo view 16 above 11, latency 18.08 above 11.0 fft cycles

At the limits of 5 and 10 the FIFO check also failed every seed of
``fifo_pair_phase`` and ``shared_close_phase`` on b98e462, with a view of 7
or 8 and no RE lost. At 11 those runs pass there.

On bbe68e5 the view reaches 5 in 4 of the 16 ``fifo_pair_phase`` seeds
(0.5 % to 0.9 % fast), 4 of the 24 ``shared_close_phase`` seeds (0.6 % to
0.9 % fast) and seeds 5 and 16 of ``pair_chain_long_phase`` (0.14 % and
0.16 % fast), the figure that the specification derives with the classifier
never held. In those runs the peak is 4 when the entry in the write register
is not counted. The true fill never passes 3, and the longest latency is
6.53 cycles.

The monitors add about 7 % to the processor time of the phase runs, about
1 s of the target at 4 threads. From a clean build folder the target took
71 s and 84 s in two runs, against 74 s before the monitors, which is within
the spread between runs.

Not run or open
~~~~~~~~~~~~~~~

- The model does not simulate the FIFO, so its expected outputs take no RE
  as lost. The cases rest on the rule of the interface specification (FFT
  input) that one RE in every ``fft_clk`` cycle is absorbed when every block
  holds at least one RB.
- No case made by the model chains more than two pairs of one-RB blocks
  without a pause, for the reason given above. The RTL may generate
  candidates faster than 2,000 cycles, and a controller can then arm a third
  pair right behind the second. The outcome of such a stream (ARMED or
  MISSED) depends on the generation time, which the interface does not give,
  so it is not tested.
- Gate-level and four-state runs of the new cases. Neither case is among the
  sign-off's bench runs.
- The fill and latency checks run in the case player only, not in the locked
  bench, and no run judges the latency while ``pdsch_ready`` stalls.

Packet type 7 in the base and guarded revisions
-----------------------------------------------

Type 7 is the metal-only revision's flag mask. In the base and guarded
revisions it is an unknown type, and the configuration run of each (the
locked ``config`` case) sends it only as a packet of two words. The model's
case ``type7`` sends the one-word form. ``make fault-bench`` runs it in the
locked bench (``type7``) and in the guarded revision's bench
(``type7_guarded``), both built from the same case folder.

- After the CORESET and search-space packets, a type-7 word with every mask
  bit set (``ff``), then carrier 2's command for CORESET 15, which is never
  written, so it is REJECTED, and carrier 0's command for slot 2, symbol 0,
  with one AL-8 candidate.
- A 48-RB block at slot 2, symbol 0 carries the whole CORESET, so the
  candidate is gathered in full: 432 beats on lane 3 and a DONE report.
- A clear of ``cfg_error``, then a type-7 word with no mask bit set.

Both type-7 words must be discarded with ``cfg_error`` and mask nothing, so
``status_flags`` ends at 24 (``cfg_error`` and ``occasion_rejected``). A
design that took the first word as a mask would hide both flags.

We ran ``make fault-bench`` at 8 threads on the tree of commit a742486 with
the case added (RTL unchanged since 15caa83), in a build folder of its own. Both runs pass, and so does every other test of the
target::

    PASS  type7                 locked bench
    PASS  type7_guarded         guarded bench
    fault-bench: every test passed

On a bad input: the metal-only revision's bench (``meco/bench.mk``), built
in the same folder from its patched RTL, where type 7 loads the flag mask,
fails the case. Its lanes and reports match, and only the flags differ::

    status: 2 of 2 reports, 0 errors
    status_flags 00, expected 24
    BENCH FAIL

The model cannot make the same case with its flag-mask option, since it
refuses a flag event within 200 cycles of a mask change, so that run is not
part of the target. Gate-level runs of the case were not made.
