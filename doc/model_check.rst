Model checking of the grid protocol
===================================

Two Murphi models are checked before the grid, gather and reorder-buffer RTL
is written. ``formal/occasion.m`` holds the occasion protocol: commands, the
FFT stream as seen in the core, the writer, the gather and the ring allocator.
``formal/gather.m`` holds the gather pipeline cycle by cycle: the writer and
the engines at the bank arbiter, the four grant stages, the reorder buffers and
the lanes. ``make model`` (``formal/model.mk``) generates the verifiers with
rumur, compiles them with ``-O2 -mcx16`` under ``build/model/`` and runs them
on 4 threads. A run passes only when the verifier exits 0 and prints
``No error found``, and every run is killed after 300 s, which counts as a
failure. rumur comes from the Debian package of that name and is not installed
by the target.

Fields that hold nothing in a state (a free context, a drained buffer entry,
an empty window slot, a bubble in the grant pipeline) are undefined. Without
that the state count grows by orders of magnitude.

Occasion model
--------------

Each context goes through FREE, PENDING, ARMED, then CLOSED, GATHERING and DONE,
or DROPPED, ABORTED, or back to FREE with a skipped or missed report. Every
component changes a context only by sending it a message (arm, skip, miss,
complete, drop, abort, gather, last read, release). A message that the
context's state does not expect is an error.

Slot numbers are kept relative to the stream's current slot, so the model does
not carry the absolute slot and its rotations. Carriers are a scalarset and
are reduced by symmetry.

.. list-table:: Occasion model sizes
   :header-rows: 1

   * - quantity
     - design
     - model
   * - occasion contexts
     - 4
     - 3
   * - carriers
     - 4
     - 2
   * - slot numbers (modulo)
     - 20
     - 4
   * - symbols per slot
     - 14
     - 2
   * - CORESET duration
     - 1 to 3 symbols
     - 1 to 2 symbols
   * - used CCEs per occasion
     - 1 to 56
     - 1 to 2
   * - ring slots
     - NB x 256 (54 per CCE)
     - 3 (1 per CCE)
   * - armed occasions per carrier
     - 2
     - 2

The environment can issue a command into the lowest free context at any time,
start the next carrier block, move to the next symbol once every carrier's
block has begun, store or lose an RE of a covered occasion, reset the FFT
domain (the stream then resumes 0 to 2 symbols later, or up to a whole frame
later when pending contexts survive the reset), and reset the core.

Properties:

* No ring slot belongs to two allocated occasions, and the ring's used count
  equals the sum of their sizes.
* No RE is written into a slot of another allocated occasion, which covers the
  slots of a CLOSED occasion until they are released.
* Every slot that a gather reads was written by that occasion since it was
  armed. Slots lose their writer when they are released.
* An occasion is gathered only when every older one in arming order has ended,
  and released only when every older one has been released.
* Every command gets exactly one report (done, dropped, aborted, skipped or
  missed), and a context is freed only after its report. A core reset clears
  this record.
* A context is armed or skipped only at the block of its first CORESET symbol,
  missed only when that block is behind the stream, and never left pending
  once that block is behind. The model tracks the true distance to the start
  for this.
* At most two armed occasions per carrier.
* The oldest occasion in arming order can always move without help from the
  FFT, or it is ARMED, and then its own carrier's blocks end it (closed,
  dropped at the next block start after its last symbol, or aborted). This is
  how we check deadlock. The verifier's own stuttering check is also on, but the
  stream always has a move.

Gather model
------------

Each cycle the inputs are the writer's bank (or none), each lane's ready and
the bank of the RE that each engine offers to its window (or none). The bank of
an RE is a free choice, which stands in for every slot table. Sequence numbers
are counted from the lane's next RE, and the model renumbers them and rotates
the buffer after each delivery, so sequence numbers stay small.

.. list-table:: Gather model sizes
   :header-rows: 1

   * - quantity
     - design
     - model
   * - engines and lanes
     - 5
     - 2
   * - grid banks
     - 16
     - 2 (1 in the wait run)
   * - window
     - 4
     - 2
   * - reorder buffer depth
     - 128
     - 3
   * - lane queue, output register included
     - not stated
     - 2
   * - grant to buffer write
     - 4 cycles
     - 4 cycles
   * - writer requests in a row
     - not bounded
     - at most 2

Properties:

* No reorder-buffer entry is written while it holds an undrained RE. A write
  to the entry that is read in the same cycle also counts as a failure.
* The buffer reads the entry of its read pointer, and that entry holds that
  sequence number.
* Each lane delivers sequence numbers in order, so every RE comes out exactly
  once.
* Every RE between window entry and drain is in exactly one place (window,
  grant stage or buffer entry) and owns its own buffer entry, and the next
  sequence number is never more than the depth ahead of the read pointer.
* The oldest RE of a window is granted within a bounded number of cycles. We
  check this with a counter of the cycles that the oldest RE of each window
  has stayed the oldest, asserted below ``WAITMAX``. The counter multiplies the
  states, so this run uses one bank, where every request meets every other.
  The writer takes that bank at most 2 cycles in a row and the lanes may stall
  for ever. The smallest bound that passes is 17 cycles, and 16 fails.

Every RE then drains: the oldest RE of each window is granted in bounded time,
reaches its buffer entry 4 cycles later, and the buffer drains in order
whenever the lane queue has room. This last step, which needs ready to be
high now and then, is argued here and not checked. rumur's liveness check
would cover it, but on the gather model it proved about 1,300 states a second
with a million still open, so we dropped it.

Results
-------

All figures are from one ``make model`` run with the default constants on 4
threads. The whole target took 5 min 29 s.

.. list-table:: make model
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - occasion
     - 5,867,898
     - 45,936,846
     - 143 s
     - no error
   * - gather
     - 1,958,846
     - 30,259,606
     - 167 s
     - no error
   * - gather wait (one bank, ``WAITMAX`` = 17)
     - 273,618
     - 2,384,420
     - 12 s
     - no error

Every property was seen to fail once on a deliberate fault or on a rule as
first written. Each row is one ``make`` call with the variable shown. The
states explored before the failure change from run to run, because 4 threads
search in parallel.

.. list-table:: Failing variants
   :header-rows: 1

   * - variable
     - fault
     - failed property
     - states
   * - ``OCCASION_SET=BAD_RELEASE=1``
     - an ended occasion releases before older ones
     - released out of arming order
     - 21,496
   * - ``OCCASION_SET=BAD_GATHER=1``
     - any closed occasion may be gathered
     - gathered out of arming order
     - 4,926
   * - ``OCCASION_SET=LITERAL_MISS=1``
     - missed rule as first written (counterexample 1)
     - context missed before its start
     - 408
   * - ``OCCASION_SET=LATE_EDGE=1``
     - commands up to half the slot count late (counterexample 2)
     - context left pending after its start
     - 1,749,471
   * - ``OCCASION_SET=FFT_RESET_MISSES=0``
     - pending contexts survive an FFT reset (counterexample 3)
     - context left pending after its start
     - 6,927
   * - ``GATHER_SET=BAD_CREDIT=1``, target ``model-gather-wait``
     - an RE enters the window without credit
     - buffer entry written before it drained
     - 550,571
   * - ``GATHER_SET=BAD_GRANT=1``, target ``model-gather-wait``
     - a bank's pointer stays on the engine it granted
     - oldest RE not granted in time
     - 224,662
   * - ``GATHER_WAITMAX=16``, target ``model-gather-wait``
     - bound one cycle too tight (counterexample 4)
     - oldest RE not granted in time
     - 214,752

The credit fault was first run on the two-bank model. It was stopped by the
300 s limit at 7.6 million states without a verdict, because the window refills
without limit. So it is shown on the one-bank run, where it fails after 12
cycles.

Counterexamples
---------------

Each of these becomes a testbench case. The design figures are given first,
and the model's trace follows.

1. **Missed rule read literally.** Read as written, a context is missed when
   (s - slot) mod 20 is 10 or more, with s the stream's slot. A command for the
   next slot then gives 19 and is missed at once. Input: the stream is in slot
   5, and a command names slot 6, symbol 0. The literal rule reports it missed
   at the next fft_first of its carrier. The model's trace is a command for
   slot s + 1 and that carrier's block start in slot s, where it is missed
   (the trace also holds two commands for slot s that play no part). Fix, as modelled: a pending context is missed when
   (slot - s) mod 20 is 10 or more (its slot is 1 to 10 slots back), or when
   the slot is s and the symbol is past its first symbol. Test: the command
   above is armed at slot 6, symbol 0.

2. **Late command taken for a future one.** A command that names a slot 10
   slots back is missed only if its carrier's next block is still in the same
   slot. Input: the stream is at the last symbol of slot 5 and that carrier's
   block has begun, and a command names slot 15 (10 back). The next block is in
   slot 6, where slot 15 looks 9 ahead, so the context stays pending and is
   armed one frame late over the wrong REs. The model found this with a
   command 2 slots back (half its slot count) given after its carrier's block
   at symbol 1, then the next symbol and that carrier's block start, where the
   context is left pending (``OCCASION_SET=LATE_EDGE=1``). Fix: a command
   must name a slot at most 9 slots before or after its carrier's current
   slot. The specification must give this limit to the layer-1 controller,
   and the model's command path keeps to it. Test: a
   command 9 slots late at the last symbol of a slot is reported missed at the
   next block.

3. **Pending context across a long FFT reset.** The rules abort armed
   occasions on an FFT reset but leave pending ones. If the stream comes back
   more than 10 slots later, a pending context whose start passed during the
   reset looks like a future one and is armed a frame late. Input: a command
   for carrier 0, slot s + 1, symbol 0, then an FFT reset after which the
   stream resumes in slot s + 12.
   The model trace is a command for the current slot, an FFT reset with the
   stream resuming 6 symbols (3 slots) later, then that carrier's block start,
   where the context is left pending. Fix, as modelled: an FFT reset seen in
   the core also reports every pending context as missed, because the core
   cannot tell how long the stream was away. Test: an FFT reset while a
   context is pending gives one missed report, and the context is never armed.

4. **Wait of the oldest RE.** No property fails, but the bound is long enough
   to matter for the gather schedule and the starvation guard. With one bank,
   two engines, both lanes stalled and the writer on that bank two cycles in
   three, an engine's oldest RE stays in its window for 17 cycles. Input, cycle
   by cycle from reset (W is the writer on the bank, "-" is idle, and the
   engines offering an RE are listed): 1 -, both; 2 W, engine 0; 3 W, both;
   4 -, both; 5 W, engine 1; 6 W, engine 1; 7 -, engine 1. From cycle 8 to
   cycle 18 the writer repeats W, W, - and no RE is offered. In the design each refused cycle moves the
   refused RE to the window's tail, so the oldest RE asks only every other
   cycle while younger REs still have credit. Test: the gather unit testbench
   repeats this pattern on bank 0 and checks that the oldest RE is granted by
   its 18th cycle.

Decisions
---------

The rules leave these open, and the models fix them as follows.

* The candidate generator fills the lowest free context. At one block start
  the pending contexts are taken in context order, so occasions that start
  together are armed, and later gathered and released, in context order.
* An armed occasion whose last CORESET symbol has begun is dropped at the next
  fft_first of any carrier, because blocks arrive one at a time.
* The gather follows arming order and waits while the oldest occasion is still
  armed. It does not start a younger closed one first. Dropped and aborted
  occasions are passed over.
* An FFT reset aborts every armed occasion, including one with no RE stored
  yet. The plan's section on clocks and resets speaks only of those with
  stored REs. One without any would lose REs and be dropped anyway.
* A context is freed when its slots are released. A skipped or missed one is
  freed at once.
* A core reset also returns the allocation pointer to slot 0.
* A lost RE (FIFO overflow) stops further stores for that occasion, which is
  then dropped. Otherwise the writer stores each symbol's share of REs before
  the next block begins.
* A window admits an RE on the read pointer at the start of the cycle, not on
  the one that the same cycle's read advances.
* A buffer read depends on the lane queue's occupancy at the start of the
  cycle and not on that cycle's ready, so ready drives only the output
  register's load enable. Two queue places (the read register and the output
  register) still carry one RE per cycle.
* In a cycle, a refused head goes to the tail before a new RE may enter.
* The writer's requests are bounded to 2 cycles in a row for the wait check.
  In the design it writes consecutive slots, which fall in different banks.

Left out
--------

* Model one stores one slot per CCE and counts REs per symbol. It has no
  subcarrier positions, bundle mapping or interleaver, and two armed
  occasions that share an RE are two independent writes.
* The stream delivers every symbol of every carrier in turn. A pause without
  an FFT reset is not modelled, and neither are the FFT reset's length as seen
  from the core (it is one event) and a core reset and an FFT reset arriving
  in the same cycle.
* Commands with more than 56 CCEs (rejected), the table copies and the status
  encoding are not modelled.
* A gather reads its slots in order, one read per step, and knows nothing of
  banks. Bank timing is the second model's job.
* Model two has no slot tables, candidate boundaries, clock-domain phase or
  starvation guard. The wait bound is checked on one bank only, and "every RE
  drains" is argued, not checked.
* Neither model checks liveness under fairness. Deadlock is covered by the
  invariant on the oldest occasion and by the wait bound.

Running
-------

``make model`` runs the three configurations. ``OCCASION_SET`` and
``GATHER_SET`` take ``NAME=VALUE`` pairs that set the models' constants, and
``GATHER_WAITMAX`` sets the wait bound. ``MODEL_DIR`` moves the build folder
and ``MODEL_TIMEOUT`` the limit per run. A constant that the model does not
have is an error.

Rules changed since these runs
------------------------------

Two rules of the specification were restated after the models ran, and the
models were not run again on them:

- Missing, closing and PDSCH removal compare block times
  ``14 * slot + symbol`` modulo 280, of any carrier. The modelled fix of
  counterexample 1 is the same rule at slot granularity, and counterexample 2
  became the controller's command window of the interface specification.
- Occasions that start together are armed in acceptance order. The model
  fills contexts in acceptance order and arms in context order, which agree
  until a context is reused out of order, which the model does not cover.

Counterexample 3 (a pending context across a long FFT stop) is left to the
controller, as the interface specification says, and not changed in the RTL.
