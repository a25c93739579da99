Reference model
===============

The reference model predicts every output transaction of ``redm`` from the
configuration words, the FFT stream and the reset and stall events of a case.
It is written in Python 3.11 with the standard library only, from the REDM
specification and the REDM interface specification, without reference to the
RTL. It has two parts:

- ``model/redm_model.py`` is the transaction model of the whole block. It
  holds the configuration decoder and its tables, the occasion queue and the
  four occasion contexts, candidate generation, the classifier, the grid
  writer with its ring, the PDSCH compactor, the status reports and flags, and
  the two resets.
- ``model/gather_core.py`` is the cycle model of the gather core from
  ``gather_start``: the engines' RE streams and windows, credit, the arbiter
  with its per-bank pointers, the four-cycle read pipeline, the reorder
  buffers, the tag queues and the lane output queues.

``model/make_cases.py`` builds the test cases with both parts and writes them
in the formats of the test case README.

Transaction model
-----------------

Each gathered candidate is produced twice and the two must agree. The first
path is the hardware's: the writer maps each arriving CORESET RE to its slot
through the inverse interleaver and the CCE ranks, and the engine walks the
candidate's bundle list in slot arithmetic. The second path takes the
candidate's REGs straight from TS 38.211 clause 7.3.2.2, sorts them time
first and frequency second as in clause 7.3.2.5, and reads the rounded REs
from the received grid. A mismatch stops case generation.

The model keeps time in core cycles. An RE sent in ``fft_clk`` cycle ``f``
reaches the classifier at ``2 f`` plus a fixed input latency. Configuration
words are accepted one a cycle from the block count given in ``cfg.hex``, and
wait while ``cfg_ready`` is low. Candidate generation takes a fixed time per
command, one command at a time. A gather lasts as long as the cycle model
says for that occasion with the lanes always ready, scaled by a factor.

A core reset stops the decoder from taking words once the synchronized reset
acts, on the second or third core edge after ``core_rst_n`` falls (the
interface specification allows either), or on the first with ``scan_mode``
high. Words due before that edge are accepted, and the rest wait until the
reset has ended.

These timings are not fixed by the specification, so every case is run under
four variants and its outputs must be the same in all of them:

========= ================= ===================== ============= ==========
variant   input latency     generation (cycles)   gather scale  reset edge
========= ================= ===================== ============= ==========
1         6                 2,000                 1.0           3
2         4                 20                    1.0           2
3         12                2,000                 3.0           2
4         8                 200                   2.0           3
========= ================= ===================== ============= ==========

The model also refuses a case in which an occasion could close on an RE that
a reset may lose, a block starts within 4 ``fft_clk`` cycles after a reset, a
core reset meets an occasion in flight or lanes that have not drained, a
carrier holds more than two PDSCH commands, a PDSCH command is accepted
while a block of its own carrier and slot is in progress, or the case ends
before the lanes drain.

Cycle model
-----------

Everything in the Gather section of the REDM specification is modelled cycle
by cycle. Within one cycle the model takes the steps in this order:

1. The bank ports apply the writer's request of the previous cycle and read
   the slots granted in the previous cycle.
2. Each engine with a non-empty window requests the bank of its head. The
   writer's request wins its bank. Every other bank grants by round robin
   from its pointer, which moves to the engine after the one granted.
3. Granted heads leave the window, refused heads move to the tail. An offered
   RE enters when the window holds fewer than four REs and its ``q`` is
   within 128 of the lane's ``rdptr`` at the start of the cycle.
4. Each lane issues a read of entry ``rdptr`` if it is written and the queue
   has room, and the head beat leaves if its ready is high.
5. Reads granted four cycles earlier are written into the reorder buffers and
   can be issued from the next cycle.

The grant trace is recorded in step 2, from ``gather_start`` on. With its
guard option the cycle model is the model of the guarded revision (see
Guarded revision below). The base cases are made without it. The
transaction model checks the lane beats of the cycle model against its own
for the ``gather_full`` case.

Test cases
----------

``make cases`` writes ``tests/cases``, and ``make cases-check`` regenerates
the cases into ``build/cases`` and fails on any difference. Each folder has a
``NOTE.txt`` that says what the case exercises. The FFT stream carries only
the RBs that a case needs, with every RB of the CORESETs that a carrier
serves, at one RE per ``fft_clk`` cycle. Idle time, where a case needs it for
candidate generation or for the lanes to drain, is spent as ``gap`` cycles
before the last REs of a block or in a short block of the last carrier at
symbol 13.

================ ======== ========== ============ ======= ======= =====
case             FFT REs  cfg words  lane beats   PDSCH   reports flags
================ ======== ========== ============ ======= ======= =====
workload         19,587   29         7,668        8,355   2       00
lanes            15,154   35         10,260       0       6       80
overlap          22,341   36         15,444       0       7       10
credit           8,085    19         4,536        1,728   2       00
big_coreset      7,662    11         4,860        0       2       20
pdsch_stall      5,775    10         1,188        4,608   1       02
reset_fft        22,719   46         12,636       2,602   6       80
reset_core       26,511   105        3,888        14,324  5       00
reset_both       10,379   40         3,888        7,078   4       00
slots            29,382   52         1,944        11,760  6       48
config           11,260   33         2,916        0       6       04
fifo_hold        540      14         1,296        504     3       00
fifo_pair        23,057   122        31,104       23,048  32      00
fifo_rb          85       12         0            76      2       80
shared_close     17,308   42         15,552       0       16      00
bundle_tail      118      7          54           0       1       00
ring_release     9,657    27         6,048        0       5       80
pair_chain       186      16         0            168     4       80
pair_chain_long  1,194    66         0            1,176   20      80
================ ======== ========== ============ ======= ======= =====

The last eight cases cover the block-start wait, the shared writes and the
ring at a block start. They are not among the sign-off's runs and run with
``make fault-bench`` (below).

The longest case (``reset_core``) runs about 84,000 core cycles. The whole
tree is about 12 MB. The workload case's full-load occasion (CORESET 0 on
carrier 0, slot 2) has a UE-specific set 0 with 8, 8, 4, 2 and 1 candidates and a common set 1
with 4, 4, 2, 2 and 1. The generator takes the first RNTI from 0x4601 up that
gives 56 used CCEs with no repeated candidate.

Some of the stimulus targets logic that the plain traffic leaves alone:

- ``big_coreset`` takes the first RNTI from 700 up whose gather, run alone in
  the cycle model with every lane ready, makes lane 3 find reorder-buffer
  entry 31 unwritten after the buffer has wrapped and lane 4 find entry 89
  unwritten. A written bit that a read fails to clear, or that a write to
  another entry sets, then releases a read ahead of its data.
- ``slots`` ends with eight PDSCH commands, two for each carrier in slots 9
  and 10, so that every table entry holds a command. Each has its own DMRS
  symbols and covers symbol 8, and all 14 symbols of both slots are sent on
  every carrier. Earlier in the case, five occasion commands are queued in
  slot 3, so the fifth waits for a free context.
- ``reset_fft`` ends with 44 blocks of two REs at the full rate. Their block
  starts take longer than the FIFO can absorb, so REs are lost and entries
  with ``gap`` set and ``fft_first`` clear reach the classifier. The model
  does not simulate the FIFO's fill. The short blocks carry no PDSCH or
  CORESET RE and a clear packet at the end removes ``fifo_overflow``, so the
  expected outputs do not depend on which REs are lost.
- ``reset_core`` has a core reset taken with ``scan_mode`` high (event kind
  10), which must act from the first core edge. The model treats it as a
  plain core reset that holds words from the first edge.
- ``reset_core`` also holds a packet's later word at the port through a core
  reset. Words due at a block start are sent one a cycle, so their position
  fixes which one is held. With a functional reset 6 REs into the block,
  words 0 to 12 are accepted, word 13 is accepted only if the reset acts on
  the third edge, and word 14 is held. Six search-space packets fill words 0
  to 11 and a CORESET packet for CORESET 5 takes words 12 to 14, so either
  way no part of it survives the reset. Its third word has a shift of 260,
  which makes bits 31:28 read as a CORESET header. After the reset a command
  for carrier 1 names CORESET 5 and must be REJECTED for its empty bitmap.
  The RTL accepts word 13 and holds word 14.
- The case's last core reset has ``scan_mode`` high and comes 8 REs into a
  block, so exactly 16 words are accepted. Five CORESET packets fill words 0
  to 14, word 15 is the first word of an occasion command and its second word
  is held. The next occasion must be gathered with count 0 and the flags must
  stay clear, which fails if the held word forms a command or is taken as a
  stray word.
- ``reset_fft`` has a second FFT reset 600 REs into carrier 0's symbol 0 of
  slot 3. Carrier 0's occasion there uses a one-symbol CORESET on RBs 168 to
  215, so it is armed at the block start and has stored nothing when the reset
  comes. It must be reported ABORTED, while carrier 1's occasion of the slot,
  still pending, is armed afterwards and gathered.
- ``reset_fft`` then arms the 56-CCE occasion on carrier 0 and a 19-CCE
  occasion on carrier 1 in slot 4, each with the first RNTI that gives that
  CCE count with no repeated candidate. Together they need 75 CCEs, which is
  the whole ring at ``NB = 16``, so the second is SKIPPED if either aborted
  occasion kept a single CCE of slots.
- ``overlap`` ends with two occasions of carrier 3 in slot 6 on CORESET 2
  (RBs 0 to 47) and CORESET 0 (RBs 0 to 167), both in symbols 0 and 1. The
  first uses all 16 CCEs and the second 40, so the writer stores 630 of the
  864 data REs of RBs 0 to 47 twice, and both are gathered.
- ``fifo_pair`` puts 0 to 15 idle ``fft_clk`` cycles (the slot number)
  before the first RE of each arming block, the one place where a case sets
  ``gap`` on an RE with ``fft_first``. Each block comes after the previous
  pair has been reported, with the input and writer clocks gated off.
- ``shared_close`` takes, after its first round, the first RNTI whose last
  stored RB in symbol 1 lies more than two RBs above the last one of Y, so
  that X still has REs to store after Y closes.
- ``ring_release`` fits only if every occasion that closing drops at the
  block start has given back its slots before the arming is judged. Its
  second round drops a 19-CCE and a 56-CCE occasion at one block start, in
  that arming order, so one release is not enough for the 20-CCE arming.
- ``lanes`` gathers a non-interleaved CORESET of five 6-RB groups on
  carrier 2 in slot 1, whose bundle count is odd.
- ``config`` has three REJECTED commands: one that names an unwritten
  CORESET, one for a 3-symbol CORESET starting at symbol 12 and one whose
  search-space set has no candidates.

``gather_full`` takes the workload's full-load occasion. Its 3,024 slots and
the next occasion's writes that come before ``gather_start`` are written one a
cycle, ``gather_start`` follows two cycles after the last of them, and the
next occasion's later writes come at the cycles that the workload case gives
them relative to ``gather_start``. Lane readies are random with seed 5 and
probability 0.7.

``gather_pointer`` has the same inputs with the readies of another seed. In
the ``gather_full`` trace, the pointer move after a grant to engine 2 decides
no later grant at banks 2, 12 and 15, so a pointer that stayed in place there
would pass. The generator replays each bank's pointer from the model's log as
if it stayed in place after such a grant, and takes the first seed from 1 at
which every bank then grants otherwise somewhere in the trace (seed 1, by
cycle S+1260). It runs with ``make bench-gather`` and ``make fault-bench``.

Throughput
----------

The table gives the cycle model's figures for the full-load occasion (6,696
REs) with all lanes ready, as REs divided by the cycles from its first grant
to its last. The last column adds the workload's next-occasion writes, where
the ring holds both occasions. It was made with ``make throughput``.

==== ================ ========== =========================== ==========
NB   cycles, alone    REs/cycle  cycles, with writes         REs/cycle
==== ================ ========== =========================== ==========
12   1,894            3.54       (ring too small)
14   1,864            3.59       (ring too small)
16   1,888            3.55       1,949                       3.44
18   1,818            3.68       1,846                       3.63
==== ================ ========== =========================== ==========

With the guard (``python3 model/redm_model.py --throughput --guard``) the
occasion takes 1,879 cycles at ``NB = 16`` (3.56 REs a cycle), and 1,928 with
the writes.

These are figures of the cycle model, not of the RTL. Engine 4 takes at most
one RE a cycle, has 1,728 REs and offers its first in cycle ``S + 100``, while
engine 0 is first granted in cycle ``S + 11``. So no bank count can bring the
occasion below 1,818 cycles (3.68 REs a cycle), which ``NB = 18`` reaches.

Guarded revision
----------------

The late change ships as a second revision, and ``GatherCore(nb, memory,
guard=True)`` is its model. We checked the guard's code against the rule in
the late change section of the REDM specification and found no departure, so
the model is unchanged:

- An engine's count goes up, saturating at 3, in every cycle in which its
  window holds an RE and it is not granted, whether another engine or the
  writer takes the bank. In every other cycle it clears.
- The banks read the counts as they stand at the start of the cycle.
- A bank that the writer does not take searches only its starved requesters
  when it has any, from its pointer, and the pointer moves to the engine
  after the one granted.

A window empties only through a grant, which has already cleared the count,
and after a core reset no engine requests until its first RE is offered. So
the clear of an engine that does not request never changes a count that a
grant or the reset has not already cleared, and we made no case for an engine
that stops requesting with a count of 2 or for a core reset with counts set.

``make cases`` writes the guarded cases beside the base ones. The gather unit
cases are in ``tests/cases/guard_gather/``, one folder deeper than the base
gather bench looks, and the top-level case is ``tests/cases/guard``, which
only the guarded revision's run list names. The guarded gather bench reads
its cases with ``+folder=guard_gather``.

======================== ============================================================ ==========
case                     what it shows                                                first guard
                                                                                      grant
======================== ============================================================ ==========
``full_load``            the ``gather_full`` inputs under the guard: 52 grants to a   S+90
                         starved engine, 22 of them decided by the guard
``starved_wins``         engine 0, refused in S+36 to S+38 (by the writer, then twice S+39
                         by engine 4), wins bank 4 in S+39 over engine 4
``writer_first``         the writer takes bank 0 from starved engine 0 in S+98, and   S+99
                         the engine, its count held at 3, wins bank 14 in S+99
``count_clears``         engine 2, refused twice, granted in S+23 and refused twice   S+148
                         more, loses bank 5 to engine 3 in S+26 (a count that the
                         grant left at 2 would win there)
``two_starved``          engines 0 and 3 are starved at bank 5 with its pointer at 2, S+57
                         and engine 3 wins over engine 2
``guard`` (top level)    a 56-CCE occasion gathered alone, every beat checked for its S+125
                         cycle
======================== ============================================================ ==========

The directed cases (``starved_wins`` to ``two_starved``) gather one 16-CCE
occasion with one candidate at each of AL 4, 8 and 16 and two at AL 1 and 2,
with the lanes always ready. From ``gather_start`` the writer takes, in 80
percent of cycles and at random by seed, a bank that the most engines
request, up to the first grant that the guard decides, and is idle after it.
The generator takes the first seed from 0 that shows the case's event. Such
writer traffic is far denser than the FFT input can feed, which the unit bench
allows because it drives the writer's request directly. The writer's data go
to row 255, which no candidate reads. Up to the first grant that the guard
decides, the two revisions grant alike, so the base RTL must fail there.

The top-level case is needed because the eleven base runs check the lane
beats but not their timing, and the guard changes only the timing. Its
occasion has no writer traffic after ``gather_start``, so its beats come out
exactly when the cycle model says. ``lcycleI.hex`` holds, for each beat of
lane I in order, the core cycles from the occasion's first beat on any lane
(valid bit 31, the count in bits 30:0, a zero line at the end). Gathered
alone, the full-load occasion never refuses a starved engine, so a count that
fails to hold at 3 would go unseen. The case therefore uses the first RNTI from
0x4601 whose gather has such a refusal (0x46a1, where engine 1 is refused in
S+482 while starved and wins in S+483 over round robin).

Runs
~~~~

The guarded runs use the patched copy that ``make eco-src`` builds. The base
RTL runs used the patched testbenches built against ``rtl/``.

=========================================== ======= ============================================
run                                         RTL     result
=========================================== ======= ============================================
``make eco-bench-gather``                   guarded all 5 pass, ``full_load`` longest refusal run
                                                    3, 2.796 REs a cycle
``make eco-bench-gather-base``              base    ``gather_full`` passes, longest refusal
                                                    run 4
the 5 guarded gather cases                  base    each fails first at its first guard grant
                                                    in the table above
``make eco-bench``                          guarded all 12 pass, ``workload`` 3.436 REs a
                                                    cycle at the ports (base bench: 3.477)
``guard`` run                               base    fails, lane 0 beat 111 comes 115 cycles
                                                    after the first beat instead of 118
=========================================== ======= ============================================

We also ran the cases once on two altered copies of the guarded arbiter. With
a count that wraps from 3 to 0, ``writer_first`` and ``two_starved`` fail at
their first guard grant and the ``guard`` run fails at lane 0 beat 436, while
``full_load`` passes. With a count that a grant does not clear,
``count_clears`` fails in S+26, as its note says, and every other case fails
as well.

Metal-only revision
-------------------

``Redm(..., flag_mask=True)`` is the model of the flag mask. Without the
option, type 7 stays an unknown type and every existing case is made as
before. With it, a type 7 packet of one word whose bits 27:8 are zero loads
the mask; any other length or a set bit in 27:8 discards it with
``cfg_error``. Every flag event, clear, mask load and core reset is kept with
its core cycle and the flags are replayed in cycle order at the end: in one
cycle a clear acts, events raise their flags unless the mask as it stood
before the cycle masks them, and a mask packet then loads. So an event in the
cycle of a mask load is judged by the old mask, a masked event in the cycle of
its clear leaves the flag clear, a set flag stays set under a new mask until a
clear or a core reset, and the core reset clears flags and mask.

What the model resolves to the cycle is the configuration stream itself: a
packet discarded in the cycle after a mask packet is judged by the new mask,
and the ``cfg_error`` of an unfinished packet that the mask packet's own
``cfg_first`` word discards is judged by the old mask. Every other event (the
reports, ``pdsch_missed``, ``pdsch_drop`` and ``fifo_overflow``) has only the
model's approximate cycle, so the model refuses a flag-mask case in which such
an event comes within 200 core cycles of a mask change or clear of its flag,
or in which any flag changes within 200 core cycles before a core reset. The
model does not simulate the input FIFO: a case marks each run of short blocks
that overflows it (the interface specification says a run of blocks of 1 to 4
REs at the full rate does), and the model takes the run as one
``fifo_overflow`` event from its first RE to its last. Not resolved: an
unmasked event in the cycle of its clear (the specification says it stays
set, but the model cannot put a unit's event in a given cycle), and whether a
clear packet that discards an unfinished packet leaves ``cfg_error`` set
(without the option the model clears it, with the option it stays set; no case
sends one).

The case ``flag_mask`` is made with the option. It runs seven parts on
carrier 0 separated by core resets (event kind 2). Six raise every flag, or
every flag but ``cfg_error``, under a mask: the third of three occasions of
one slot is SKIPPED and the two ARMED ones DROPPED, a command for an unwritten
CORESET is REJECTED, one for a past symbol MISSED, a PDSCH command of carrier
3, which never streams, is removed with ``pdsch_missed``, a stall of 64 cycles
drops PDSCH REs and 44 blocks of two REs overflow the FIFO. Its extra file
``rflags.hex`` (3 digits: valid 8, flags 7:0, a zero line at the end) holds
the flags just before each core reset of ``event.hex``, in event order, which
the bench checks as the reset input falls.

==== ======================================================================== =====
part what it shows                                                            flags
==== ======================================================================== =====
1    mask 55, and a bad packet in the next cycle, which the new mask hides    aa
2    no valid mask: the reset cleared mask 55; mask packets with bit 27 and   ff
     with bit 8 set are discarded with ``cfg_error``
3    ``pdsch_missed`` set, then mask cc, which leaves it set, and a mask      3b
     packet of two words, discarded
4    mask 33, then a two-word mask packet, whose ``cfg_error`` alone sets     cc
     flag 2
5    mask 0f as the ``cfg_first`` word that cuts an unfinished packet; the    f4
     old mask judges the discard
6    ``cfg_error`` set, mask f4, and a clear of the masked flag clears it     0b
7    mask 24 hides a bad packet two cycles later and a REJECTED report;       24
     mask 00 lifts it, and a bad packet in the next cycle and a later
     REJECTED report set both flags (``flags.hex``)
==== ======================================================================== =====

This revision's testbench keeps the guarded revision's twelve runs. Its
config run takes the ``config`` case, checks it in full, resets the block and
then takes ``flag_mask``; no other run and no other revision reads that
folder. ``make meco-bench`` passes all twelve runs on the flag-mask RTL, and
the other eleven give the same logs as the guarded bench on the guarded RTL.
On the guarded RTL the config run fails at the first core reset of
``flag_mask`` (flags ff, expected aa). Thirteen hand-made mutants of the mask
logic (type 6 decoded, bits 27:9 checked, no length check, mask kept through
reset, two swapped or rotated mask bits, mask blocking the clear, mask loaded
a cycle late or in its own cycle, set flags hidden, a valid mask packet
flagged as an error or clearing flags) each fail it.

Decisions
---------

The documents leave the following points open or, in one place, cannot be
met. The model and the cases follow these rules, which are proposed for the
specification as written.

Full-load occasion:

- Set 1 of the full-load occasion is a common set (``Y = 0``) with 4, 4, 2,
  2 and 1 candidates. With both sets UE-specific they share ``Y``, every
  set 1 candidate repeats one of set 0, and no RNTI or slot gives more than
  51 used CCEs.

Case files:

- ``flags.hex`` holds one line, the eight flag bits, without a valid bit
  (two digits leave no room for both).
- ``gwrite.hex`` has exactly ``P + T`` lines and ``gready.hex`` and
  ``gtrace.hex`` exactly ``T`` lines, where ``P`` and ``T`` are the first two
  lines of ``gparams.hex``. They have no end line. Bit 77 of ``gwrite.hex``
  and bit 59 of ``gtrace.hex`` are the writer's valid, and bit 7 of every
  ``gready.hex`` line is set.
- ``gparams.hex`` and ``gctx.hex`` carry their valid bit in bit 31 and bit
  135 and end with a zero line, like the top-level files.
- ``T`` runs until every lane has drained and the last write is done, plus 8
  cycles with all lanes ready.
- RE numbers in ``event.hex`` count from 0 at the first line of
  ``fft.hex``.
- Event kinds 5 to 9 hold ``pdcch_ready`` of lane ``kind - 5`` low for
  ``length`` core cycles from the moment RE ``at`` is sent. The ``credit``
  case uses kind 9.
- A PDSCH block is marked ``truncate`` when a reset starts less than 64 core
  cycles after one of its PDSCH REs was sent, or when the compactor model
  drops one of its REs. Outside event kind 4, ``pdsch_ready`` is taken to be
  high.

Gather core:

- A tag leaves the lane's tag queue when the candidate's last RE is issued
  from the reorder buffer. ``tag_full`` is four tags at the start of the
  cycle, and while it is high a candidate's first RE does not enter the
  window (it stays offered). With 128 credits and 54 REs a candidate the
  queue never holds more than four tags, so ``tag_full`` never stops an
  engine.
- With a non-interleaved CORESET the model drives ``ctx_interleave`` as 1 and
  ``ctx_columns`` as ``NBUN``. The engines must ignore both.

Configuration:

- A word without ``cfg_first`` outside a packet is discarded and sets
  ``cfg_error``. While the decoder waits for ``cfg_first`` after a core reset,
  such words are discarded without a flag.
- A nonzero bit in a field that a packet type does not list is a field out of
  range. The packet is discarded and sets ``cfg_error``.
- A length error is judged at ``cfg_last``: the packet is discarded when its
  word count differs from its type's.
- The cases keep at most two PDSCH commands of one carrier in the table, so
  they hold whether the eight entries are shared or kept as a current and a
  next command for each carrier. The ``reset_core`` case fills the table
  with two commands for each carrier.

Input path:

- An FFT RE offered in the first 4 ``fft_clk`` cycles after a reset input
  rises may be discarded, because the synchronizer and the port register
  release on the second or third edge. The cases start no block there.

Open points
-----------

- The cycle model gives about 3.5 REs a cycle at every bank count from 12 to
  18, far above the 2.5 that the requirements scale to at ``NB = 12``.
