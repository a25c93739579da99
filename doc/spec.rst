REDM specification
==================

REDM is the resource-element demapper of the 5G NR handset modem. It takes
frequency-domain resource elements (REs) from the FFT, tags each one, forwards
PDSCH REs to the equalizer and gathers PDCCH candidates for the demodulator.
It serves up to four 100 MHz FR1 carriers at 30 kHz subcarrier spacing with
four receive antennas. The block is one flat level, ``redm``, in ASAP7 with 16
grid banks and 5 reorder buffers (21 SRAM macros).

Everything seen at the ports (packet formats, status codes, handshakes, reset
behaviour and the outcome wherever requests meet) is in the REDM interface
specification. This document gives the internal rules that the RTL, the
reference model and the testbenches follow. Where a rule here is cycle exact,
it says so, and the gather unit testbench compares the RTL against the model
on it.

Data flow
---------

.. code-block:: text

   fft_* --> fft_fifo --> re_classifier --+--> pdsch_compactor --> pdsch_*
   (fft_clk)  (16 x 142)  (core_clk)      |
                                          +--> grid_writer --+
   cfg_* --> cfg_decoder --> cand_gen --> occasion contexts  |  writes
                                                             v
             gather_engine x5 --> bank_arbiter --> bank_port xNB --> grid_bank xNB
                                                                      | reads
                                      reorder_buffer x5 <-- read_xbar <+
                                             |
                                             +--> pdcch_* lanes

=================== ======================== ==================================================
unit                module                   function
=================== ======================== ==================================================
config decoder      ``cfg_decoder``          parses packets, holds the CORESET, search-space and
                                             rate-matching tables and the command queues
input FIFO          ``fft_fifo``             16 entries in flops, Gray pointers, one RE per
                                             ``fft_clk`` cycle into ``core_clk``
classifier          ``re_classifier``        subcarrier counting, block starts, CORESET and
                                             PDSCH tagging
PDSCH compaction    ``pdsch_compactor``      16-entry output buffer, drop on overflow
grid writer         ``grid_writer``          occasion contexts, ring allocation, REG-to-slot
                                             mapping, bank writes, status reports
candidate generator ``cand_gen``             hashing, used-CCE mask and ranks per occasion
gather engines      ``gather_engine`` x5     bundle lists, RE sequence, four-entry window
arbiter             ``bank_arbiter``         writer priority, round robin per bank
bank ports          ``bank_port`` xNB        address, data and control mux beside each bank
read crossbar       ``read_xbar``            NB to 5, 64 bits, two registered levels
reorder buffers     ``reorder_buffer`` x5    in-order drain, lane output queue
wrappers            ``grid_bank``,           ``fakeram_256x64``, ``fakeregfile_128x64``,
                    ``rob_ram``,             ICG cell, two-flop synchronizer,
                    ``clock_gate``,          reset synchronizer
                    ``sync_cell``,
                    ``reset_sync``
=================== ======================== ==================================================

The bank count ``NB`` is a parameter of ``redm`` (12 to 18, 16 as built).
Trial synthesis gave about 87,000 cells at every bank count from 12 to 18
(about 250 cells a bank), far from the 50,000 first planned, so the bank count
stays at 16 and the planned size is corrected to the measured one (see the
trial netlist's run record). The
grid is a ring of ``NB * 256`` slots of 64 bits, one data RE each. Slot ``s``
lies in bank ``s mod NB`` at row ``s / NB``. Every formula below uses the ring
size ``NS = NB * 256``.

Clocks and resets
-----------------

``core_clk`` (983.04 MHz, 1.01725 ns) clocks everything except the write side
of the input FIFO, which runs on ``fft_clk`` (491.52 MHz, 2.0345 ns). The two
clocks are asynchronous.

Each reset input enters a domain through ``reset_sync``, a plain two-flop
synchronizer without asynchronous clear, so every flop of a domain sees a
reset assert and release on the same edge. No flop in the design has an
asynchronous reset. Three synchronized resets exist:

=================== ========== ==============================================
signal              domain     use
=================== ========== ==============================================
``core_reset``      core       every core unit, FIFO read side and pointer
``core_reset_fft``  fft        FIFO write side and pointer, FFT port register
``fft_reset``       fft        FFT port register, cut entry
=================== ========== ==============================================

- ``core_reset`` and ``core_reset_fft`` restart both FIFO pointers, so a core
  reset empties the FIFO and no pointer restarts alone. ``core_reset`` returns
  every core register to its reset value, which frees all contexts, empties
  the ring and every queue, and clears the tables and flags. The classifier
  then discards REs until the next ``fft_first``.
- ``fft_reset`` stops the port register and restarts neither pointer. The
  REs already written stay in the FIFO and the core takes them as usual.
  When the reset acts, the RE in the port register is written, and then one
  cut entry. A cut that finds the FIFO full waits for room and goes ahead of
  every later RE; an RE that arrives while it waits is lost with ``gap``, as
  at a full FIFO. The classifier discards from the cut entry to the next
  ``fft_first``, and the grid writer aborts every ARMED occasion that still
  lacks REs when the cut reaches the head of its queue with no write in
  flight, so after every earlier RE has been written (see Occasions). CLOSED
  occasions are not affected and finish their gather. The core has no
  synchronized copy of ``fft_rst_n``.
- The FIFO's pointers have no other reset, so the first reset after power-up
  must include ``core_rst_n``, and an FFT reset alone from an unknown state
  leaves the FIFO's contents undefined. The reset tests that start from an
  unknown state reset the core first.
- In ``scan_mode`` each ``reset_sync`` passes its port reset straight through,
  so the resets come from the ports during test.

``cfg_ready`` and every ``valid`` output are forced low by the synchronized
reset of their domain in the same cycle, so no transfer completes while the
logic behind a port is in reset.

The minimum reset pulse on either reset input is 8 ``fft_clk`` cycles
(16.3 ns). For ``core_rst_n`` it covers the two-flop synchronizer in the far
domain (at most 3 cycles of that domain), the FIFO's Gray pointer
synchronizers (2 cycles of each domain after both sides hold their reset
value) and a margin of two ``fft_clk`` cycles. ``fft_rst_n`` needs only its
own synchronizer, so the same pulse serves it.

Configuration
-------------

The decoder accepts one 32-bit word per cycle from the ``cfg_*`` stream
(formats in the interface specification). Tables are written when the packet's
last word is accepted. Commands copy every table field that they use when
their last word is accepted, so later table writes never affect a queued or
running command.

- CORESET table: 16 entries, indexed by CORESET id.
- Search-space table: 16 entries.
- Rate-matching table: 4 patterns.
- Occasion command queue: 4 entries.
- PDSCH command table: 8 entries, shared by all carriers.

``cfg_ready`` is low while the occasion queue or the PDSCH command table is
full, and during core reset. A packet with an unknown type, a wrong length or
a field out of range is discarded whole and sets the ``cfg_error`` flag. After ``core_reset`` the
decoder discards words until one with ``cfg_first`` set.

Input FIFO and classifier
-------------------------

The FIFO write side registers the FFT inputs at the port and writes one entry
for every cycle with ``fft_valid``. An entry holds ``fft_data`` (128),
``fft_first``, ``fft_carrier`` (2), ``fft_slot`` (5), ``fft_symbol`` (4), a
``gap`` bit and a ``cut`` bit, 142 bits in all. An RE that arrives when the
FIFO is full is lost and the next written entry carries ``gap`` set. The cut
entry of an FFT reset has ``cut`` set and ``fft_first`` clear, and carries
``gap`` like any entry. The storage flops of each entry are clock-gated by
that entry's write enable.

The classifier pops at most one entry a cycle. It keeps the subcarrier index
``k`` (0 at ``fft_first``), ``rb = k / 12`` and ``sc = k mod 12``.

- An entry with ``fft_first`` starts a block (one carrier-symbol). The
  classifier latches the block's tags and passes a block-start event
  (carrier, slot, symbol and the contexts on the block) to the grid writer.
  A context is on the block when it is PENDING or ARMED, its carrier and slot
  are the block's and the symbol lies in its CORESET symbols. The block's REs
  follow the event into the writer's queue at once. No second block start or
  cut enters the queue before the writer acknowledges the first
  (``block_ack``), so the classifier holds the next block's first entry until
  then.
- An entry with ``gap`` set and ``fft_first`` clear is treated as lost data:
  the classifier discards it and the rest of the block, as after a reset. An
  entry with both set starts its block normally (only the previous block lost
  REs).
- A cut entry goes to the writer's queue as an event, like a block start, and
  the classifier then discards entries until the next ``fft_first``. A cut
  raises ``fifo_overflow`` only when it carries ``gap``.
- The writer applies a block start when it reaches the head of its queue, so
  every RE of earlier blocks has been served before closing is decided.
  Writes still in the write pipeline count toward their context's
  ``n * 54``. The writer arms only contexts that the event names, and it
  writes an RE only for the contexts that it has armed. A block start takes
  the writer one cycle when nothing is to be armed (closing, missing and the
  setup), and otherwise one for closing and missing, one for each occasion
  armed or skipped, the cycles in which an occasion without room waits for
  the ring's releases, and one for the setup (see Sizes and margins).
- An RE is CORESET data for context ``x`` when ``x`` is on the block and
  still PENDING or ARMED, bit ``rb / 6`` of its frequency bitmap is set and
  ``sc`` is not 1, 5 or 9. The writer stores it for the contexts that are
  ARMED when it serves the RE. REs at ``sc`` 1, 5 and 9 of a CORESET RB are
  PDCCH DMRS and are not stored.
- An RE is PDSCH when an active PDSCH command of its carrier covers its symbol
  and RB and no rate-matching pattern selected by that command covers it. It
  is tagged DMRS when its symbol is set in the DMRS bitmap of a command that
  covers it. PDSCH tagging never depends on occasion state: the controller
  covers CORESETs that a PDSCH allocation overlaps with rate-matching
  patterns, as the network does.
- Every other RE is unused and dropped.

The REs of the contexts on the block that lie in their CORESET RBs and are
not DMRS go to the grid writer with a 4-bit context mask. The writer takes one
cycle for each ARMED context in the mask, and one for an RE with none. When
the writer's input queue (4 entries) is full the classifier stalls and the
FIFO absorbs the delay. The classifier never waits on ``pdsch_ready``.

PDSCH compaction
----------------

The compactor holds a 16-entry buffer whose head is the output register.
``pdsch_ready`` drives that register's load enable directly. A PDSCH RE that
finds the buffer full is dropped, every later PDSCH RE of the same block is
dropped too, and ``pdsch_drop`` is set. The next block starts normally with
``pdsch_first``. REs reach the buffer at one per two core cycles on average,
but up to one a cycle while the FIFO drains a backlog. With
the buffer empty, a ``pdsch_ready`` stall of 16 core cycles must never drop, and
at one RE a cycle the 17th would. The classifier therefore holds every 17th
PDSCH RE in a row for one cycle, so at most 16 REs reach the buffer in any
17 cycles. A longer stall may drop.

Occasions and the grid
----------------------

An occasion is one carrier's CORESET at one monitoring occasion. Its command
names the carrier, slot, first CORESET symbol, CORESET and up to two
search-space sets, and an RNTI. Four occasion contexts hold occasions from
candidate generation until their slots are released.

========= ===================================================================
state     meaning
========= ===================================================================
FREE      context unused
PENDING   candidates, used-CCE mask and ranks computed, waiting for its start
ARMED     slots allocated, REs being stored
CLOSED    every expected RE stored, waiting for or under gather
ENDED     done, dropped, aborted, skipped, missed or rejected, waiting for
          its report and, if it was armed, for its slots' release
========= ===================================================================

Candidate generation takes the head of the occasion queue when a context is
FREE, so at most four occasions are held between candidate generation and
their report, and a queued command waits for a context. A command that fails
the checks of the next section is REJECTED.

Block starts are ordered by their time ``T = 14 * slot + symbol`` modulo 280
(all carriers share the slot timing). A time ``A`` is past a time ``B`` when
``(A - B) mod 280`` lies in 1 to 139. At a block start of carrier ``c``, slot
``s``, symbol ``l`` and time ``T`` the writer applies, in this order:

1. Closing. Every ARMED context whose last CORESET symbol has already started
   in an earlier block, or whose last CORESET symbol time ``T`` is past, ends
   as DROPPED (some RE was lost), unless its writes, those in flight
   included, have reached ``n * 54``.
2. Arming. Every PENDING context of carrier ``c`` with slot ``s`` and first
   symbol ``l`` that the block-start event names is armed if the ring has
   ``n * 54`` free slots (``n`` used CCEs) and carrier ``c`` has fewer than
   two ARMED contexts with writes still to come. Otherwise it is SKIPPED.
   Contexts are taken in the order their commands were accepted.
3. Missing. Every PENDING context, of any carrier, whose first CORESET symbol
   time ``T`` is past is MISSED.

Arming allocates ``n * 54`` consecutive slots from the allocation pointer
``base``, in arming order. An ARMED context becomes CLOSED in the cycle when
its count of issued writes reaches ``n * 54``. The cut entry of an FFT reset
ends every ARMED context that has fewer writes as ABORTED, when it reaches
the head of the writer's queue with no write in flight.

Closing can end the oldest armed contexts, and their slots are released one
context a cycle from the cycle after closing. The slots released in a cycle
count as free in it. An occasion without room waits only while a release is
under way and the next context in arming order has ENDED too, so it never
waits for a gather. So the slots of every
context closed at the block start that is the oldest, or behind only contexts
that closing also ended, are free before an occasion is skipped for want of
room. A context closed behind an older one that is still
held (being gathered, say) keeps its slots until that one is released.

CLOSED contexts are gathered one at a time in arming order. The gather of an
occasion starts (``gather_start``, a one-cycle pulse) when it is the oldest
armed context still holding slots, and no gather is running. It ends when
every read of every candidate has been granted; the context then ends as DONE.
The oldest armed context's slots are released when it has ENDED, so slots are
freed strictly in arming order. A DROPPED or ABORTED occasion that is the
oldest is released at once.

A context is FREE again when its report has been sent and, if it was armed,
its slots released. Reports go out one a cycle, lowest context index first.
The occasion count (2 bits a carrier) is given to a command when it is
accepted into the queue and travels with its reports and lane beats.

Two ARMED occasions of one carrier may share REs (CORESETs that overlap). Each
keeps its own mapping, and a shared RE is written once for each. The writer
performs one write a cycle, and with two occasions it needs at most 18 writes
for every 12 REs, which arrive over 24 core cycles. A third occasion of a
carrier that would overlap in time is SKIPPED.

REG-to-slot mapping
-------------------

For one ARMED context with ``N`` CORESET symbols (1 to 3), bundle size ``L``,
interleaver size ``R`` and shift ``nshift``:

- ``NREG = NRB * N`` where ``NRB`` is six times the number of bitmap bits set.
  ``NBUN = NREG / L``. For the interleaved mapping ``C = NBUN / R``, which must
  be an integer.
- An RB's rank ``rbr`` is its position among the CORESET's RBs (the writer
  counts CORESET RBs as their first data RE arrives). Its REG in symbol
  ``t = l - first`` is ``rbr * N + t``. Each bundle spans ``P = L / N`` RBs,
  so the physical bundle is ``b = rbr / P`` and the REG within the bundle is
  ``(rbr mod P) * N + t``.
- Interleaved: ``b' = (b - nshift) mod NBUN``, ``r = b' / C``,
  ``c = b' mod C`` and the logical bundle is ``x = c * R + r``
  (TS 38.211 clause 7.3.2.2). Non-interleaved: ``x = b``. The writer steps
  ``b'``, ``r`` and ``c`` once per bundle from start values computed by the
  candidate generator, so it needs no divider.
- CCE ``j = x / (6 / L)`` and the REG within the CCE is
  ``g = (x mod (6 / L)) * L + (rbr mod P) * N + t``.
- The data RE index ``d`` is the position of ``sc`` among 0, 2, 3, 4, 6, 7, 8,
  10, 11.
- If CCE ``j`` is used, with rank ``rank(j)`` among the used CCEs, the RE goes
  to slot ``(base + 54 * rank(j) + 9 * g + d) mod NS``. REs of unused CCEs are
  not stored and not counted.

The stored value is the RE rounded to 8-bit I and Q: each 16-bit component
``v`` becomes ``clamp((v + 128) >>> 8, -128, 127)``. Antenna ``a`` of the
128-bit RE holds I in bits ``32a+15:32a`` and Q in ``32a+31:32a+16``, and the
64-bit stored RE holds I in ``16a+7:16a`` and Q in ``16a+15:16a+8``.

Candidate generation
--------------------

For each search-space set of the occasion (set 0, then set 1) and each
aggregation level ``AL`` in 1, 2, 4, 8, 16 with ``M`` candidates, candidate
``m`` starts at CCE

.. code-block:: text

   AL * ((Y + floor(m * NCCE / (AL * M))) mod floor(NCCE / AL))

and covers ``AL`` consecutive CCEs (TS 38.213 clause 10.1, with
``n_CI = 0``). ``NCCE = NREG / 6``. For a common set ``Y = 0``. For a
UE-specific set ``Y`` is ``Y(slot)`` with ``Y(-1) = RNTI`` and
``Y(k) = (A * Y(k-1)) mod 65537``, where ``A`` is 39827, 39829 or 39839 for
CORESET id mod 3 equal to 0, 1 or 2.

Candidates are numbered in the order AL 1, 2, 4, 8, 16 and, within a level,
set 0's before set 1's. The number is ``pdcch_cand`` on the lanes. The
candidate generator stores in the context each candidate's start CCE, the
used-CCE mask (135 bits), a rank prefix table (the number of used CCEs below
each multiple of 8) and the writer's start values for ``b'``, ``r`` and ``c``.

A command is REJECTED when its occasion has no candidate, more than 36
candidates, more than 56 used CCEs, a level with candidates whose ``AL``
exceeds ``NCCE``, an empty bitmap, a duration of 0 (a CORESET entry never
written), CORESET symbols beyond 13, a bundle size
not allowed for its duration (``L`` in 2 and 6 for 1 or 2 symbols, 3 and 6
for 3 symbols, ``L = 6`` when not interleaved), or, when interleaved,
``NBUN`` not a multiple of ``R``.

Gather
------

Everything in this section is cycle exact. Cycle ``S`` is the cycle in which
``gather_start`` is high.

RE order
~~~~~~~~

Engine ``e`` serves aggregation level ``AL = 2^e`` and takes that level's
candidates in order. For one candidate with start CCE ``j0`` the logical
bundles are ``x0 = j0 * 6 / L`` up to ``x0 + nb - 1`` with
``nb = AL * 6 / L``. The engine builds the candidate's bundle list sorted by
physical bundle ``b``. For each entry it keeps
``base + 54 * rank(x / (6 / L)) + 9 * L * (x mod (6 / L))``, the slot of the
bundle's first REG.

The RE sequence of the candidate is, in order (TS 38.211 clause 7.3.2.5):

.. code-block:: text

   for t in 0 .. N-1                  CORESET symbol
     for each bundle in the list      rising frequency
       for k in 0 .. P-1              RB within the bundle
         for d in 0 .. 8              data RE
           slot = (entry + 9 * (k * N + t) + d) mod NS

so a candidate has ``AL * 54`` REs. Each RE gets a sequence number ``q`` (8
bits, running across the engine's candidates and occasions, reset to 0).

Timing of the RE stream
~~~~~~~~~~~~~~~~~~~~~~~

- An engine with no candidate is idle for the whole gather.
- Otherwise its first RE is offered to its window in cycle ``S + 2 * nb + 4``
  (``nb`` of its first candidate). The list of each later candidate is built
  while the previous one is walked, so from then on the engine offers one RE
  in every cycle until its last RE has entered the window. An offered RE that
  is not taken is offered again in the next cycle.

Window and credit
~~~~~~~~~~~~~~~~~

Each engine holds a window of up to four REs in registers, each with its bank,
row and ``q``. In every cycle:

1. The engine requests the bank of the window head if the window is not empty.
2. The arbiter answers (below).
3. A granted engine removes its head. A refused engine moves its head to the
   tail, behind the other entries.
4. If the window now holds fewer than four REs and an RE is offered, the RE
   enters at the tail when ``(q - rdptr) mod 256 < 128``, where ``rdptr`` is
   the lane's reorder-buffer read pointer at the start of the cycle.

An RE owns its reorder-buffer entry from the moment it enters the window, so
the oldest RE can always issue and no entry is overwritten before it drains.

Arbitration
~~~~~~~~~~~

The writer's request (valid, bank) comes from the writer's output register and
always wins its bank. Every other bank ``b`` grants one of the engines that
request it, searching from its pointer ``ptr[b]`` (0 to 4) upwards modulo 5.
``ptr[b]`` then moves to the engine after the one granted, and is unchanged
when the bank grants nobody. Pointers reset to 0. The request, arbitration,
window update and pointer update all happen in the one cycle (cycle 0 below),
which is the loop that must close at 983.04 MHz.

The grant trace is, for every cycle from ``S``, the writer's bank (or none) and
for each bank the engine granted (or none).

Read pipeline
~~~~~~~~~~~~~

======= ================================================================
cycle   stage
======= ================================================================
0       request, arbitration, window and pointer update, grant and the
        issued row and ``q`` registered
1       bank port selects the row (and the writer's data), macro captures
2       read data through crossbar level one (per bank row), registered
3       crossbar level two, registered beside the reorder buffers
4       reorder buffer write port captures the RE at entry ``q mod 128``
======= ================================================================

The entry is readable from cycle 5.

Reorder buffer and lane
~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a three-entry output queue whose head is the port register, a
written bit for each of the 128 entries, and ``rdptr``. In every cycle the
lane issues a read of entry ``rdptr`` when its written bit is set and the
queue occupancy at the start of the cycle plus the read issued in the previous
cycle (0 or 1) is below 3. Issuing clears the written bit and increments
``rdptr``; the data enters the queue at the end of the next cycle. The head
leaves when ``pdcch_valid`` and ``pdcch_ready`` are both high.

The candidate's number, the occasion tag and its length ``AL * 54`` go into a
four-entry tag queue when the candidate's first RE enters the window. The lane
marks ``pdcch_first`` and ``pdcch_last`` from a count of REs issued from the
buffer.

Gather end
~~~~~~~~~~

The gather ends in the cycle after the last grant of the occasion. The
context is then DONE, its report is queued and its slots are released. The
next occasion's ``gather_start`` comes no earlier than two cycles later.

Status
------

Reports and flags are listed in the interface specification. Each context
sends one report when it ends. Sticky flags are set by the unit that sees the
event and cleared only by a clear packet or ``core_reset``.

Clock gating
------------

Six ICG cells near the root of ``core_clk`` gate the classifier and compactor
(``u_cg_input``), the writer (``u_cg_writer``), the candidate generator
(``u_cg_cand``), the gather core (``u_cg_gather``: engines, arbiter, bank
ports, crossbar and grid banks), the reorder buffers and lanes (``u_cg_rob``)
and the configuration tables (``u_cg_cfg``). Each ``clock_gate`` holds the ICG
cell and its enable flop ``en_q``, clocked by the free clock. ``scan_en``
drives the ICG test enable.

Each enable is the unit's reset OR its busy state OR its input's valid, taken
one cycle ahead, so a gate never closes on data in flight and synchronous
resets reach every gated flop. Busy counts every valid bit through the grant
pipeline and every buffer that holds data.

The gather gate (``u_cg_gather``) and the reorder-buffer gate (``u_cg_rob``)
follow a hold count instead of the bare activity. The crossbar's first level
holds a read for one cycle with no valid bit of its own, so the gather enable
stays high for three cycles after the last sign of gather activity (a start or
running gather, a bank write in the pipeline, a busy engine, or a valid bit at
a bank port, a bank read or the crossbar). The reorder-buffer enable is the
gather enable OR a busy lane.

Idle is both clocks running, no FFT input, no configuration traffic and no
occasion armed. Idle standard-cell power must be at most 15% of the
full-load workload's. Every clock gate, the FIFO entry gates included, must
be closed once the block has been at rest for 16 core cycles, at rest meaning
every input sent and every output taken, counted from the last port
transfer. The last RE of a case takes about 10 cycles through the FIFO, the
classifier and the writer when nothing waits ahead of it, and the 16 cycles
cover it. A block of fewer than 12 REs can end while the writer still works
on its block start, which delays its last RE by up to about 6 cycles, so a
case that ends with such a block after a block start with armings can keep
the gates open past 16 cycles.

Sizes and margins
-----------------

- Ring: ``NS = 4096`` slots at ``NB = 16``, or 75 CCEs of 54 slots. The
  full-load occasion takes 56 CCEs (3,024 slots), which leaves 19 CCEs for the
  occasions that overlap it in time.
- Throughput: the full-load occasion has 6,696 REs, 1,728 of them at AL 16 and
  1,728 at AL 8. One engine takes at most one RE a cycle, so the occasion
  takes at least about 1,830 cycles (3.66 REs a cycle). The target is 3.0.
- Arbiter loop: one cycle of 1,017 ps, with 100 ps kept for the late change
  at the slow corner.
- Reorder buffer: 128 entries cover the four-cycle grant-to-write latency, the
  window and the lane queue many times over. A lane stall only stops that
  lane's engine once its 128 credits are taken.
- Block start: one writer cycle for closing and missing, one for each
  occasion armed or skipped, one for each release that an occasion without
  room waits behind, and one for the setup, which is the first cycle when
  nothing is to be armed. Each context is armed, skipped or released at most
  once, and the cycle of the last release also decides, so a block start takes
  at most 5 cycles, or 6 when the event names all four contexts.
- FIFO: 16 entries. The FFT sends an RE every 1.996 core cycles at the
  fastest (``fft_clk`` 0.2% above half the core rate). The writer takes at
  most 2 cycles for an RE (two ARMED occasions of its carrier) and none for
  DMRS, PDSCH and unused REs. A block of ``R`` REs has at least 3 DMRS REs in
  each of its ``floor(R / 12)`` whole RBs, so it costs the writer at most
  ``2 * R - 6 * floor(R / 12)`` cycles of writes and its block start. With a
  block start of at most 5 cycles, a block of 12 REs or more leaves the core
  side at least 0.9 cycles ahead of its input. A 6-cycle block start that
  arms two occasions on a block of 12 to 23 REs can lose up to 0.1 cycles.
  Those occasions are still ARMED or are dropped at the next block start,
  since such a block cannot complete one, so the next block start names at
  most two contexts and gains again. No backlog therefore builds up over any
  run of blocks, whatever came before. The three DMRS REs of a block's last
  RB give back 5.99 cycles before the next block start, so the work waiting
  at any time is at most about one block start and the RE in service, 8
  cycles.
- PDSCH latency: an RE is sampled into the port register, loaded into the
  FIFO's write register on the next ``fft_clk`` edge and into its entry, with
  the write pointer, on the edge after. The pointer crosses in 2 core cycles
  and the clock phase adds up to one. The pop, the classifier's stages, the
  PDSCH buffer and the port transfer take 5 more, 2 ``fft_clk`` and 8 core
  cycles in all. The classifier can be held behind the writer's work (at most
  8 cycles), by the PDSCH pace (one cycle) and while it takes a block's first
  entry twice, as event and as RE (one cycle). So with ``pdsch_ready`` high
  every PDSCH RE has left the port within 11 ``fft_clk`` cycles of being
  sampled, while every block holds at least 12 REs.
- FIFO fill: with the classifier never held, an entry is popped about 1.5
  ``fft_clk`` cycles after it is written, and the write side sees the pop 2
  to 3 of its edges later. With the write register, about 5 entries are then
  taken as the write side sees them. The longest hold of the classifier (10
  core cycles, above) adds 5, so at most 11 of the 16 entries are taken and
  no RE is lost.

Gather core ports
-----------------

The gather units sit directly under ``redm``. Their ports are fixed so that the
top, the gather unit testbench and the units agree. ``BW = $clog2(NB)`` and
``SW = $clog2(NB * 256)``. Every unit has ``clk`` (its gated ``core_clk``) and
``rst`` (``core_reset``, active high, synchronous). Engine numbers are 0 to 4.

``gather_engine #(NB, ENGINE)``

=========================== ===== ================================================
port                        dir   meaning
=========================== ===== ================================================
``gather_start``            in    one-cycle pulse, cycle ``S``
``ctx_base[SW-1:0]``        in    first slot of the occasion
``ctx_duration[1:0]``       in    ``N``, 1 to 3
``ctx_bundle[2:0]``         in    ``L``, 2, 3 or 6
``ctx_interleave[2:0]``     in    ``R``, 2, 3 or 6
``ctx_columns[7:0]``        in    ``C``
``ctx_bundles[8:0]``        in    ``NBUN``
``ctx_shift[8:0]``          in    ``nshift mod NBUN``
``ctx_interleaved``         in    interleaved mapping
``ctx_tag[3:0]``            in    carrier (3:2) and occasion count (1:0)
``ctx_first_cand[5:0]``     in    number of this level's first candidate
``ctx_num_cand[4:0]``       in    candidates at this level, 0 to 16
``ctx_cand_start[287:0]``   in    start CCE of candidate ``n`` in ``8n+7:8n``
``ctx_mask[134:0]``         in    used-CCE mask
``ctx_prefix[101:0]``       in    used CCEs below CCE ``8i`` in ``6i+5:6i``
``grant``                   in    same-cycle grant from the arbiter
``rob_rdptr[7:0]``          in    the lane's read pointer
``tag_full``                in    the lane's tag queue is full
``req_valid``               out   window not empty (from flops)
``req_bank[BW-1:0]``        out   bank of the window head (from flops)
``issue_valid``             out   registered: granted in the previous cycle
``issue_row[7:0]``          out   registered row of that RE
``issue_q[7:0]``            out   registered ``q`` of that RE
``tag_push``                out   a candidate's first RE entered the window
``tag_cand[5:0]``           out   its number
``tag_occ[3:0]``            out   ``ctx_tag``
``tag_length[9:0]``         out   ``AL * 54``
``done``                    out   every RE of this gather granted, or idle
``busy``                    out   list, window or offered RE holds work
=========================== ===== ================================================

The ``ctx_*`` inputs hold from ``gather_start`` until every ``done`` is high.
The engine does not start a candidate while ``tag_full`` is high.

``bank_arbiter #(NB)``: inputs ``wr_valid``, ``wr_bank[BW-1:0]`` (the writer's
output register), ``req_valid[4:0]``, ``req_bank[5*BW-1:0]``; outputs
``grant[4:0]`` (combinational, same cycle) and the registered
``bank_valid[NB-1:0]``, ``bank_write[NB-1:0]`` and ``bank_engine[3*NB-1:0]``
of cycle 1. These registered outputs, shifted back one cycle, are the grant
trace.

``bank_port``: inputs ``bank_valid``, ``bank_write``, ``bank_engine[2:0]``,
``wr_row[7:0]`` and ``wr_data[63:0]`` (the writer's issue register, cycle 1),
``issue_row[39:0]`` (the five engines' issue rows); outputs ``ram_ce``,
``ram_we``, ``ram_addr[7:0]``, ``ram_wdata[63:0]`` (cycle 1, to the bank) and
the registered ``read_valid``, ``read_engine[2:0]`` of cycle 2.

``grid_bank``: ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
``rdata[63:0]``, read data in the cycle after the access.

``read_xbar #(NB)``: inputs ``rdata[64*NB-1:0]``, ``read_valid[NB-1:0]``,
``read_engine[3*NB-1:0]`` (cycle 2); outputs ``lane_valid[4:0]`` and
``lane_data[319:0]`` registered at the end of cycle 3. Level one selects within
each bank row (banks 0 to ``NB/2 - 1`` north, the rest south) and registers
there, level two merges the two rows.

``reorder_buffer #(LANE)``: inputs ``issue_valid``, ``issue_q[7:0]`` (cycle
1, from its engine), ``wr_valid``, ``wr_data[63:0]`` (cycle 4, from the
crossbar), ``tag_push``, ``tag_cand[5:0]``, ``tag_occ[3:0]``,
``tag_length[9:0]``, ``lane_ready``; outputs ``rdptr[7:0]``, ``tag_full``,
``lane_valid``, ``lane_first``, ``lane_last``, ``lane_cand[5:0]``,
``lane_occ[3:0]``, ``lane_data[63:0]`` (the port registers) and ``busy``. It
holds ``rob_ram u_rob_ram`` with the macro ``fakeregfile_128x64 u_ram``.

The writer drives ``wr_valid``, ``wr_bank`` (its output register, cycle 0)
and ``wr_row``, ``wr_data`` (its issue register, cycle 1). The writer pops its
output register in every cycle in which it is valid.

Floorplan and clocking
----------------------

The floorplan is built by the layout scripts from the netlist's measured area.
The die was fixed at RTL freeze, and the core has since grown into its
margins with the 16-entry FIFO (the placement and sign-off run records give
their runs).

- Core: 283.392 x 177.120 um (1.6:1, long side west to east). The floorplan
  sizes it from the synthesized netlist: standard cells after the scan swap,
  taps and the macros' 12,640 um2, 25,765 um2 in all. The core's height is
  the smallest multiple of the 2.16 um macro grid at which these take at most
  52% of it, and its width is 1.6 times the height on the site grid. They take
  51.3%, and one grid step lower would take 52.6%. Placement, the clock tree
  and repair then add cells, and the routed design fills 53.2% of the core
  (54.5% one grid step lower). The same 52% rule sized the core at RTL
  freeze, 279.936 x 174.960 um.
- Die: 286.848 x 179.280 um (51,426 um2), also 1.6:1, since the die is the
  outline that chip integration places, and the outline goal of the RTL
  freeze. The north and south margins are 1.08 um and the west and east
  margins 1.728 um (32 sites, 6 M4 pitches). Macro origins stand on the die's
  2.16 um grid, so the south bank row starts 1.08 um above the core's edge.
- Grid banks: two rows of eight along the north and south edges, in facing
  pairs (MY then R0) so that each pair's pins face a shared channel. A channel
  must take 2 x 139 pins on 32 free vertical tracks per um (8.7 um) and the
  bank ports plus about five hold buffers per bank input at 60% density
  (10.6 um), so it is 10.8 um. Every macro keeps a 2.16 um halo.
- Reorder buffers: the east end of the centre band, pins facing west, each
  west edge on an M5 track and at least 2.16 um from a core M5 strap, since
  edges closer to a strap left the router with markers at the 48 nm pin pitch.
  Each lane's pins take an 8.64 um slice of the east edge level with its
  buffer.
- Pins: FFT inputs, ``fft_clk`` and ``fft_rst_n`` on the west edge (M4, M6);
  lanes and PDSCH on the east edge; configuration, status, scan, ``core_clk``
  and ``core_rst_n`` on the north edge (M5, M7). The clocks and resets sit at
  the middle of their edges.
- Supply: M1 and M2 rails, M5 and M6 straps at 5.4 um, M5 at 2.7 um over the
  macros to reach their M4 rails, M7 straps of 0.544 um under an M8 and M9
  mesh of 1.6 um straps at 10.8 um, block supply pins on M9. The drop is judged
  at 16 um bumps on a 50 um array for each rail.
- Signal routing uses M2 to M7, the clock tree M4 to M7.
- Clock tree: the six root clock gates and their enable flops are fixed under
  the ``core_clk`` pin, each enable flop clocked from its own gate's net. The
  ``core_clk`` insertion delay is about 300 ps at SS with about 20 ps of skew
  at the registers, and ``fft_clk`` about 170 ps. Each SRAM's clock pin has its
  own buffer beside a leaf of its own gated clock.
- Scan: 14 ``core_clk`` chains of 1,372 or 1,373 flops (the spare flops
  included) and 2 ``fft_clk`` chains of 1,299 and 1,300,
  stitched by location after global placement for the placer, and stitched
  again once the clock tree is built, in the order of a walk down the tree:
  consecutive flops share a leaf wherever they can, and a chain leaves a leaf
  for the nearest leaf below the same branch. The ``u_cg_gather`` tree is cut
  over all ``core_clk`` chains, which each end on their share of it, so that
  the late change can add a flop to any chain. The links that the root
  gates' enable flops launch are held by hold buffers; the flow can put a
  lockup latch there, but no kind tried served (``runs/scan_order.rst``).
  No chain ends on a synchronizer's first stage.

Spare cells
~~~~~~~~~~~

The base layout carries 862 spare cells (about 1.1% of the placed cells) in
54 clusters, so that a fix after tapeout can be made in metal alone. Their
number and mix come from the largest fix that we plan for: the flag mask of
the metal-only revision mapped onto 8 flops and 83 gates on release 1.2's
base (32 NAND2, 20 inverters, 12 NOR2, 10 OAI21 and 9 AOI21, with every gate
that drives more than four loads cloned), and onto 8 flops and 68 gates on
the current one. The grid keeps one cluster for about 1,000 um2 of the core,
and 48 of its 84 points find a usable bin in the current layout. On release
1.2's layout a trial mapping of twice the flag mask mapped at the decoder
with all 16 spare flops of ``u_cg_cfg``, and elsewhere only with its
registers on that gate. Within 80 um of the arbiter there were 17 spare flops
over three gates, 9 of them on ``u_cg_rob``, and 13 on that gate in the whole
core, so a doubled fix of gather state did not map (``runs/spare_trial.rst``).
Gates were not the limit: the doubled fix needs 64 NAND2, and 52 lay within
80 um of the decoder. The trial was not repeated on the current layout.

============ ===== ==================================================================
cluster      count cells
============ ===== ==================================================================
grid         47    2 INVx1, BUFx2, HB1xp67, 2 NAND2x1, 2 NOR2x1, 2 AOI21x1, OAI21x1,
                   AO22x1, XOR2x1, SDFHx1, TIELOx1
arbiter edge 2     as a grid cluster
dense        4     4 INVx1, BUFx2, HB1xp67, 4 NAND2x1, 3 NOR2x1, 6 AOI21x1, 3 OAI21x1,
                   AO22x1, XOR2x1, 3 SDFHx1, TIELOx1
============ ===== ==================================================================

- Places: the plan (``flow/spare_plan.py``) runs on the globally placed
  layout. Grid clusters stand on a 24 um grid over the core, each moved to
  the nearest 5.4 um bin within 12 um that is free of macros and their halos,
  outside the arbiter's region, below the top 15% of a wire-density estimate
  of global placement (the crossbar's busiest bins) and among at least half
  the median count of cells. Points with no such bin are dropped. The dense
  clusters stand at the configuration decoder's centre, and two more just
  outside the region that the arbiter's cells span (their 10th to 90th
  percentiles), which global placement keeps sparse and the guarded revision
  fills, so they stay off ``u_cg_gather``'s leaves.
- Connections: each cluster's logic inputs and its flops' data inputs are
  tied low by its own tie cell, and its outputs are open. The flops' clock,
  scan enable and scan input are those of any scan flop. Spare cells are inserted before detailed placement,
  legalized with the rest and then fixed, and every repair and the ECO stage
  leave them untouched (the tree builder stops on an untouchable sink, so the
  flops are made untouchable once the tree and the chains are built).
- Clocks: a spare flop is clocked from the leaves of the nearest root clock
  gate that is off at idle (``u_cg_input``, ``u_cg_writer``, ``u_cg_cand``,
  ``u_cg_rob`` or ``u_cg_cfg``, never ``u_cg_gather``), so a metal change
  never touches the tree. The dense clusters' flops sit on ``u_cg_cfg``. Its
  enable holds the core reset and ``table_write_soon``, the last word of every
  packet one cycle ahead of its decode, and the gate registers it, so the
  gated clock passes exactly the edge at which a decoded packet is acted on.
  A mask packet is decoded there like a clear, so the mask register sees its
  load edge, and it sees the reset.
- Scan: spare flops are scan flops on the chains from the start, so a used
  one needs no restitch and the chains stay balanced. Their data input is
  tied low, so in shift mode they shift like any other flop.
- Sign-off: spare flops are registers that the synthesized netlist lacks.
  Their outputs reach only the next scan input, which ``scan_en`` held low
  cuts off, so the equivalence checks see no output depend on them. Spare
  gates drive nothing. Mutants are drawn in the RTL and do not meet them, and
  the gate-level simulation starts them at random values that reach nothing.
  The cell counts, area, leakage and placed-cell figures include them.

Timing margins
~~~~~~~~~~~~~~

The base revision keeps margins for the late change, whose new logic and
reroutes sit beside the arbiter and can take slack from the paths around it.

- Setup: repaired to +10 ps at SS on estimated wires, and closed with more
  than +30 ps at SS in the sign-off.
- Hold: repaired to +17 ps at FF in both modes on the extracted wires of the
  routed block. The last repair runs after detailed routing and again on the
  new routes until it meets the margin to within 1 ps. The flow extracts the
  routed block with the sign-off's extractor and rules, and single endpoints
  still read up to 6.6 ps less at sign-off (``runs/flow_vs_signoff.rst``,
  ``runs/hold_missed.rst``). A repair that stops 1 ps short of the margin
  could leave 9.4 ps in the worst case, so the sign-off's figure is the one
  that counts (+16.7 ps on the hold-missed base). Every
  hold repair, on estimated wires (5 ps) and on extracted wires alike,
  buffers only the ends that miss its margin. Padding ends that already met
  it cost up to 3,000 buffers, and the chain order decided which ends got
  them. The ECO stage repairs to the same margin in the same way. New loads
  and rerouted wires of a functional ECO shift hold by a few picoseconds on
  the paths they touch.
- Arbiter loop: 100 ps at SS kept for the late change's mask.
- Slew: repaired with 10% of each limit in hand, on the trees of ``scan_en``
  and ``scan_mode`` too. Case analysis holds those ports in every mode, so the
  timer sees their slews only with the case values lifted.

RTL freeze
----------

The RTL is frozen from commit 60ed3b8 onwards (the reset of the status report
fields and the PDSCH port tags, found by the four-state reset check, was the
last change before the freeze). A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with that reason.

========= ==================================================================
commit    change and reason
========= ==================================================================
5efe081   16-entry input FIFO, the FFT reset as a cut entry, and three grid
          writer repairs (shared REs, bundle lookahead, ring release before
          arming). Five failing cases at the ports (``runs/port_faults.rst``).
abb6c2c   PDSCH pace after a block-start hold, stage-3 REs offered once, the
          cut ahead of later REs. Faults of 5efe081's plan found by its
          review (design review, port faults).
15caa83   The block's REs follow its block start into the writer's queue,
          which arms only the contexts that the event names and counts
          writes in flight. Chains of one-RB blocks that pairs of occasions
          share overflowed the FIFO (fault test record, chains of shared
          one-RB blocks).
========= ==================================================================

Crossing budgets
----------------

Crossing paths are bounded with ``set_max_delay -ignore_clock_latency``, and
hold is not checked on them.

- Gray pointers, both of them, at one ``core_clk`` period (1.017 ns). The bits
  of one pointer change must arrive within one period of the pointer's
  launching clock, or the far side can sample two changes as one. The read
  pointer is launched by ``core_clk`` and can change every core cycle, so it
  takes the core period. With the ``fft_clk`` period (2.035 ns) the FFT side
  could see 00101, 00100, 01100 as 01101, a pointer ahead of the reader, and
  overwrite an unread entry.
- FIFO storage into the core-side read register, at one ``core_clk`` period.
  An entry is read through the mux no earlier than two core edges after its
  write pointer is sampled, so the bound keeps a period in hand.
- Reset inputs into their first synchronizer stages, at the ports' input
  budget (0.9 ns) plus one ``core_clk`` period (1.917 ns).

Full-load occasion
------------------

The workload's occasion is one carrier with a 2-symbol CORESET of 168 RBs (the
bitmap's 28 lowest bits), 56 CCEs, interleaved with ``L = 2``, ``R = 3`` and a
nonzero shift. Set 0 is UE-specific with ``M`` of 8, 8, 4, 2 and 1 at AL 1 to
16, and set 1 is a common set with 4, 4, 2, 2 and 1, so there are 12, 12, 6, 4
and 2 candidates. Two UE-specific sets on one CORESET share ``Y``, so set 1's
candidates would repeat set 0's and at most 51 CCEs could be used. The RNTI is
the first from 0x4601 upwards that gives 56 used CCEs with no candidate
repeated. The next occasion (at most 19 CCEs) is on another carrier, and its
CORESET symbols overlap so that its writes run during the gather. Lanes are
always ready. The figure is the REs gathered divided by the cycles from the
occasion's first grant to its last grant (at the ports: from its first lane
beat to its last).

Late change: starvation guard
-----------------------------

The late change ships as a second revision of the block. It adds a 2-bit
count of consecutive refusals to each engine (``refusals[e]`` in
``u_bank_arbiter``, reset to 0 by the core reset). An engine requests in
every cycle in which its window holds an RE, whatever bank that RE is in.
The count is read as it stands at the start of the cycle. It counts up,
saturating at 3, in every cycle in which the engine requests and is not
granted (also when the writer takes the bank), and clears in every cycle in
which the engine is granted or does not request. An engine whose count is 3
is starved.

A bank that the writer does not take grants a starved engine before any
other, searching the starved engines from its pointer ``ptr[b]`` upwards
modulo 5. The pointer then moves to the engine after the one granted, as in
every other grant. A starved engine refused by the writer stays starved and
competes again in the next cycle. The base revision has no such count.

Note that when two starved engines want one bank in the same cycle, only the
first from ``ptr[b]`` wins and the other stays starved, so the rule that a
starved engine wins the next cycle holds for one starved engine a bank. The
guard bounds an engine's run of consecutive refusals, not the wait of one RE,
since a refused RE goes to the back of its window. The testbench reports the
longest run of refusals of each revision.

- Model: the reference model's gather core with its guard option is the
  guarded revision's model. Each revision's RTL is compared with its own
  model's grant trace, cycle by cycle. The guarded trace departs from the
  base trace within the first few hundred cycles of the full-load occasion,
  so the decoder's blind-decode schedule must be taken from the guarded model
  for this revision.
- Structure: each bank's requests are masked to the starved ones when any
  starved engine requests that bank, ahead of the unchanged round-robin
  search. The mask adds an AND-OR level and a 2:1 select to the loop, about
  40 ps at SS with local wires, inside the 100 ps reserve that the base keeps
  on the arbiter loop.
- Counts of the change: cells moved or resized in the base layout are at most
  200. Added cells (the new logic, the count flops and their buffers) and
  removed cells (the base gates that the new logic replaces) are counted and
  listed apart, and do not count against the 200.
- Clocking: the count flops must see a clock edge in every cycle in which an
  engine requests and in the cycle after, so they sit on leaves of the gather
  clock gate ``u_cg_gather``, as the arbiter's pointers do. Its enable holds
  ``engine_busy``, which is set in every cycle in which an engine's window
  holds an RE, and stays on for three cycles after the last activity, so a
  count that must clear the cycle after the last request still sees an edge.
  The core reset opens it too.
- Scan: the ten count flops join existing chains, at most one in each
  ``core_clk`` chain, so that no chain grows past an even split of the clock's
  flops, the spare flops included (1,373). Each takes the place nearest it in a chain with room, and its
  clock from the nearest flop on the gather gate's leaves.
- Equivalence: the ECO netlist is proved equal to the patched RTL with
  ``scan_en`` held low, in two steps. The guarded synthesized netlist is proved
  against the patched RTL, and the ECO netlist against the guarded netlist with
  every register paired by name. ``scan_mode`` stays free in both, since the
  count flops take the reset after its test-mode bypass.

Metal-only change: flag mask
----------------------------

The flag mask ships as a third revision of the block, made on the guarded
revision's routed layout in metal alone. The change request has the
``fifo_overflow`` flag rising on every FFT restart and hiding real overflows,
so the layer-1 controller masks flags with a new configuration packet, type 7
(format in the interface specification). In the RTL a restart of at least the
minimum pulse does not raise the flag (``runs/restart_flags.rst``), and the
mask serves any flag.

- Decode: the packet is one word whose bits 27:8 are zero, and bits 7:0 are
  the mask. Any other length or a set bit in 27:8 discards it and sets
  ``cfg_error``, as for every other packet. A valid mask packet is not an
  error.
- Timing: the mask register ``flag_mask_q[7:0]`` in ``u_cfg_decoder`` loads
  when the packet's word is accepted, at the same clock edge at which a clear
  packet would clear its flags. Events in that cycle are judged by the old
  mask, and events from the next cycle on by the new one.
- Effect: a flag whose mask bit is set is not raised by its event. A flag that
  is already set stays set until a clear packet or a core reset clears it. A
  masked event in the same cycle as the clear of its flag leaves the flag
  clear. Reports, queues and tables do not change.
- Reset: the core reset clears the mask, so every flag is raised by its event
  after reset, as in the other revisions.
- Clocking: the mask register sits on the leaves of the configuration clock
  gate ``u_cg_cfg``. Its enable is held by the core reset and by every last
  word of a packet one cycle ahead of the packet's decode, so the register
  sees an edge at every mask write and during reset. At idle the gate is
  closed.
- Layout: the revision starts from the guarded revision's final routed
  database. Only connections change. The mask register and its logic use
  spare cells of the base layout, and cells, masters and places stay as they
  are. Where a flag's next-state gate, or a gate that drives it, has an input
  that carries the flag's event alone, the mask holds that input at its
  neutral value, and the flag's clear and reset stay in the base gates (six
  flags in the current layout, one of them one gate before its next-state
  gate). The other flags take their next state ANDed with an enable that
  keeps a masked flag unless it is cleared. The mask packet's decode is built
  from nets of the clear's decode, with bit 28 in place of its complement.
- Model and tests: the reference model's flag-mask option is this revision's
  model. The mask cases are generated from it in their own case folder and
  run within the configuration run of this revision's testbench, so the
  revision keeps twelve runs.
