Mutant tests: MISSED timing, context wait and arbiter pointers
==============================================================

The sign-off's mutant check left three mutants of the RTL alive on the
top-level bench. Two of them are in the grid writer and change only when
something happens at the ports, which that bench does not check: its reports
are compared as a set, and its configuration words go out as soon as
``cfg_ready`` allows. The third is in the bank arbiter and changes the grant
order but not the lane beats, which the top-level bench compares in order
without their timing. We applied each mutation by hand to a scratch copy of
the RTL outside the tree, saw ``make bench`` pass on it, and wrote one test
for each from the rules below. The RTL was not changed.

Mutants
-------

============ ============================== ===================================================
mutant       change                         effect
============ ============================== ===================================================
missing step ``grid_writer``, the block     a pending command whose first CORESET symbol is
             start's missing step under     past the last block start is MISSED as soon as its
             ``if (ev_begin)`` inverted     candidates are ready, and not at a block start
full queue   ``grid_writer``,               the candidate generator takes the head of the
             ``ctx_available`` tied to 1    occasion queue with all four contexts in use, so
                                            ``cfg_ready`` rises one command early
held pointer ``bank_arbiter``, the pointer  after engine 2 wins the bank, the bank's pointer
             update under ``win[b][2]``     stays in place instead of moving to 3
             disabled for one bank
============ ============================== ===================================================

The rules that the first two break are in the REDM interface specification
(Occasions): a pending occasion whose first CORESET symbol time is past is
MISSED at the start of a block, and a command's candidate generation starts
when it is at the head of the queue and a context is free. Under
Configuration packets, ``cfg_ready`` is low while the occasion queue (4
commands) is full. The grant order is fixed cycle by cycle in the REDM
specification (Gather, Arbitration) and is checked by the gather unit
bench against the model.

The held pointer is equivalent at the ports as far as the interface
specification goes. It moves lane beats in time but leaves their content
and order as they were, and the interface fixes no beat timing. It is not
equivalent to the specification, so its test is a gather unit case.

The sign-off's report does not say which bank the held-pointer mutant was
drawn on. The scratch copy therefore read the bank from a plusarg
(``win[b][2] & (b != mutant_bank)``), and a second copy fixed it at bank 15
(``win[b][2] && b != 15``) for the make targets. The top-level bench passed
on every one of the 16 banks (11 runs each).

Tests
-----

``tests/occasion_wait_tb.sv`` drives the ports only. Its core clock period is
1,018 ps with ``fft_clk`` at exactly twice that. CORESET 1 covers RBs 0 to 5
in one symbol (one CCE) and search space 1 is common with one candidate at
AL 1, so candidate generation is short. Blocks carry 12 REs.

- ``missed_at_block`` sends blocks of carrier 0, slot 0, symbols 0 to 3. It
  then sends a command for slot 0, symbol 1, which is already past, and
  keeps the FFT stream quiet for 6,000 core cycles (three times the 2,000
  cycles of candidate generation). No report may come in that time. A block
  at symbol 4 must then bring MISSED for carrier 0, count 0, after its first
  RE is sent and within 1,000 core cycles. It is the only report, and the
  flags end at 40.
- ``queue_full`` sends no block at first, so no occasion can end. One command
  for slot 1, symbol 0 and seven for slot 5, symbol 0 are sent (carriers 0
  to 3 in turn), which fills the four contexts and the queue. The ninth
  command's first word is then offered and held. It must not be taken
  before a block at slot 1, symbol 1 misses the first command and that
  report has been seen, and it must be taken within 17,000 core cycles of
  its offer (the block is sent 6,000 cycles after the offer). One report (MISSED, carrier 0, count 0) and flags 40.
- ``gather_pointer`` is a gather unit case made by the model. It has the
  inputs of ``gather_full`` with the lane readies of seed 1 instead of 5. In
  ``gather_full`` the pointer move after a grant to engine 2 decides no later
  grant at banks 2, 12 and 15. The generator replays each bank's pointer
  from the model's arbitration log as if it stayed in place after such a
  grant, and takes the first seed from 1 at which every bank then grants
  otherwise somewhere in the trace. With seed 1 the latest bank to differ is
  bank 6, at cycle S+1260.

``make fault-bench`` runs all three after its earlier tests and prints one
PASS or FAIL line each. A run passes only when its last line is ``OCCASION
PASS NAME`` (or ``BENCH PASS`` for the gather case), so a crash, a missing
case file or the 200 us watchdog fails it. The gather case is also picked up
by ``make bench-gather`` with every other folder that holds a
``gtrace.hex``, and ``make cases-check`` regenerates it identically.

Results
-------

On the mutant copies the new test of each mutant fails, and every other
test of ``make fault-bench`` passes. Missing step::

    cycle 6678: report event 4 carrier 0 count 0 in cycle 743, with no block start since the command (quiet for 6000 core cycles)
    cycle 7680: no report within 1000 core cycles of the block start in cycle 6680
    OCCASION FAIL missed_at_block
    FAIL  missed_at_block      port bench, failed: OCCASION FAIL missed_at_block  .../faults/runs/missed_at_block.log

Full queue::

    cycle 6284: ninth command taken in cycle 316, 56 core cycles after it was offered, with four contexts held and the queue full
    OCCASION FAIL queue_full
    FAIL  queue_full           port bench, failed: OCCASION FAIL queue_full  .../faults/runs/queue_full.log

Held pointer at bank 15 (the first of 12 cycles with a mismatch)::

    trace cycle 4187 (trace line 729) bank 15: expected engine 4, got 2
    grant trace: 2569 cycles compared, 12 with a mismatch
    BENCH FAIL
    FAIL  gather_pointer       gather bench, failed: BENCH FAIL  .../faults/runs/gather_pointer.log

On the RTL every test passes::

    block start in cycle 6680, report event 4 carrier 0 count 0 in cycle 6695
    OCCASION PASS missed_at_block
    ninth command offered in cycle 260, taken in cycle 6279, block start in cycle 6260, report event 4 carrier 0 count 0 in cycle 6275
    OCCASION PASS queue_full
    grant trace: 2569 cycles compared, 0 with a mismatch
    BENCH PASS
    PASS  missed_at_block      port bench
    PASS  queue_full           port bench
    PASS  gather_pointer       gather bench
    fault-bench: every test passed

=============== ========================= ==================== ===================== ==============
run             RTL                       missing step         full queue            held pointer
=============== ========================= ==================== ===================== ==============
``make bench``  11 pass                   11 pass              11 pass               11 pass, each
                                                                                     of 16 banks
gather_full     pass                      not run              not run               fails at 13
                                                                                     banks, passes
                                                                                     at 2, 12, 15
missed_at_block pass                      FAIL                 pass                  pass
queue_full      pass                      pass                 FAIL                  pass
gather_pointer  pass                      not run              not run               FAIL at each
                                                                                     of 16 banks
=============== ========================= ==================== ===================== ==============

For the held pointer at each bank, the first trace line that differs on the
RTL copy is the cycle that the model's replay gives (bank 6 at line 1260,
bank 15 at line 729), so the replay in the generator predicts the RTL.

The added run time of ``make fault-bench`` at 4 threads is about 14 s for
building the port bench and 0.15 s for the three runs. The gather bench's
build (14 s) is shared with ``make bench-gather`` and is paid only when that
has not run in the same build folder. From a clean build folder the whole
target took 84 s on the RTL.

The bench's other checks were seen to fail on further bad inputs outside
the tree. A copy of the bench that expects event 5, two reports and flags 00
fails both tests on the RTL with the wrong event, the report count and the
flags. A copy of the RTL with ``ctx_available`` tied to 0 generates no
candidates, and there ``queue_full`` fails with words not taken, no report,
the ninth command not taken and flags 00. An unknown or missing test name
fails. Two checks were not seen to fail, because no bad input that we had
reaches them: a report after the quiet time but before the block's first RE,
and a ninth command taken after the block start but before its report.

Not run or open
---------------

- The documents give no bound on the time from a block start to its MISSED
  report, or on when a command that waits for a context leaves the queue
  (at the start or at the end of its candidate generation). The bench allows
  1,000 core cycles for the report and about 11,000 after the block for the
  ninth command, which are our choices.
- The same hold of the pointer after a grant to another engine is not a
  drawn mutant. A replay of the model's log finds one such pair that neither
  ``gather_full`` nor ``gather_pointer`` decides (engine 0 at bank 10), and
  no ready seed that we tried decides all 80 pairs in one case.
- The held pointer at bank 15 lowers the workload run's figure from 3.477
  to 3.437 REs a cycle. The bench does not judge the figure, and it stays
  above the sign-off's target of 3.0.
- The guarded and metal-only revisions, gate-level netlists and the
  four-state simulator were not run with the new tests.

Survivors of the draw on the RTL of 15caa83
-------------------------------------------

The sign-off's mutant check at function level left six survivors on the
top-level bench with the RTL of 15caa83. We applied each one by hand to a
scratch copy of the RTL outside the tree and ran ``make bench``, ``make
fault-bench`` and ``make restart-bench`` on it, with the copy as
``BENCH_RTL`` and a build folder of its own. The RTL was not changed.

For 97 and 98 the statement that the check's text names is not the one that
the change reaches, so the copies follow the mutated netlist that the check
simulates. There,
``win[63]`` is bit 3 of bank 3 in the flattened ``win`` and drives only the
enable of ``pointer[3] <= 3'd4`` (the text names line 78, ``pointer[b] <=
3'd3``). The inverted ``ev_begin`` drives only the enable of
``st_q[3] <= ST_ENDED`` in the missing step, while ``code_q[3]`` still
takes MISSED only at a block start. Both differ from the mutants of the
earlier draw that carry the same names in the table above.

====== ================================================ ============================================
number change as applied                                  killed by
====== ================================================ ============================================
14     ``fft_fifo``: first stage of the read-pointer     ``reset_cut``, the four phase tests and
       synchronizer's bit 4 held at 1                    ``block_stall``, the restart stress runs
17     ``grid_writer`` line 525: ``ev_symbol[3]`` read   none, proved to change no writer output
       as 0 in ``{1'b0, ev_symbol} <= ctx_last``         under the writer's two input rules
96     ``re_classifier``: ``latching`` without           ``block_stall`` (new)
       ``~stall``
97     ``bank_arbiter``: bank 3 keeps its pointer        ``gather_pointer``
       after a grant to engine 3
98     ``grid_writer``: context 3 ends MISSED outside    ``missed_last_context`` (new)
       a block start, its code set only at one
103    ``ctx_available`` tied to 1                       ``queue_full``
====== ================================================ ============================================

For 17 we only confirmed that line 525 holds the expression, which the
mutant patch of the grid writer proof still changes (equivalence run
record, Survivor 17). ``make proof-grid-writer`` was not run again.

Survivor 14
~~~~~~~~~~~

With bit 4 of the synchronized read pointer at 1, the write side reads a
read pointer ``r`` below 16 as ``31 - r``, and its full test fires when the
next write pointer is ``15 - r``. An empty FIFO at rest on entry 7, for
example, loses the second RE of the next block, and the rest of the block
is discarded after its ``gap``. The top-level bench's cases do not meet such
a pointer pair, but the fault bench does at the ports, and the phase runs' FIFO view, which is taken from the
synchronized pointer, reads 31 at every seed. We added no test::

    reset cut: 480 trials, 73 failed, 8209 REs sent 5 or more cycles before a fall lost (leads up to 454 cycles), 0 REs out of place
    status_flags 01, expected 00
    PHASE FAIL fifo_pair seed 1: fifo view 31 above 5
    trial 0 (block A of 1 REs, gap 0): 8 of 25 PDSCH REs came out
    after 400 resets: flag 0 rose 12 times, status_flags 00
    STRESS FAIL

On the RTL the stress run's flag 0 rises 0 times after 400 resets.

Survivor 96
~~~~~~~~~~~

The mutant changes the outputs only when the classifier stalls with the
next block's first entry in stage 1 and the last RE of the block before it
in stage 2. The block tags are then latched a cycle early, and that RE
leaves with the next block's symbol and DMRS tag. The classifier stalls
only when the writer's queue is full, which needs REs back to back from a
FIFO backlog. With blocks of at least one RB the writer keeps up (Sizes and
margins), and a probe bound into the classifier in a scratch build counted
no stall cycle in the top-level bench's eleven runs, the eight fault cases
or seeds 1, 5 and 9 of the four phase tests.

``tests/block_stall_tb.sv`` drives the ports only, with the clocks of the
reset bench. Each trial uses its own slot of carrier 0, with a PDSCH
command over RBs 0 to 9 of the slot (DMRS in symbol 3) and two commands for
symbol 2 on the one-CCE CORESET of the occasion bench. Three one-RE blocks
of carriers 1 to 3 go ahead of block A (symbol 2), and their block starts
hold the classifier while the FFT goes on. A's REs then arrive back to back,
and the writer's queue fills behind A's start, which arms both occasions.
Block B (symbol 3, 24 REs) follows A and drops them. A takes 1 to 16 REs,
with 0 or 1 idle cycles before B. Every PDSCH RE of A and B must come out
in order with its own tags, both reports are DROPPED and the flags are 80.
``make fault-bench`` runs seeds 1 to 3 with ``fft_clk`` within 0.2 % of
half the core clock. On the mutant six of the 32 trials fail at every seed
(A of 9, 10, 13 and 14 REs)::

    trial 16 (block A of 9 REs, gap 0): PDSCH RE 8: expected first 0 dmrs 0 carrier 0 symbol 2 data 04f9896b8c9793106ddf8077eee6bd0a, got first 0 dmrs 1 carrier 0 symbol 3 data 04f9896b8c9793106ddf8077eee6bd0a
    block stall: 32 trials, 6 failed
    BLOCK STALL FAIL
    FAIL  block_stall           seeds 1 2 3, failed: 1 2 3  .../faults/runs/block_stall_SEED.log

A copy of the bench that expects DONE reports fails on the RTL at both
reports of its first trial.

Survivors 97, 98 and 103
~~~~~~~~~~~~~~~~~~~~~~~~

``gather_pointer`` kills 97 at bank 3::

    trace cycle 5010 (trace line 1552) bank 3: expected engine 1, got 3
    grant trace: 2569 cycles compared, 15 with a mismatch
    BENCH FAIL

``missed_at_block`` puts its command in context 0 and passes on 98. The
new ``missed_last_context`` in ``tests/occasion_wait_tb.sv`` sends three
commands for slot 5 of carriers 1 to 3 first, so the past command takes
context 3. On the mutant it ends as soon as its candidate is ready, with
the code that the fill gave it (REJECTED)::

    cycle 7189: report event 5 carrier 0 count 0 in cycle 1254, with no block start since the command (quiet for 6000 core cycles)
    cycle 8190: no report within 1000 core cycles of the block start in cycle 7190
    cycle 9190: status_flags 20, expected 40
    OCCASION FAIL missed_last_context

``queue_full`` kills 103 as before::

    cycle 6284: ninth command taken in cycle 316, 56 core cycles after it was offered, with four contexts held and the queue full
    OCCASION FAIL queue_full

Results
~~~~~~~

``make fault-bench`` on the RTL (4 threads)::

    PASS  reset_cut             seeds 1 2 3
    PASS  block_stall           seeds 1 2 3
    PASS  missed_at_block       port bench
    PASS  missed_last_context   port bench
    PASS  queue_full            port bench
    PASS  gather_pointer        gather bench
    fault-bench: every test passed

with every earlier test passing as well. The lines of the new tests::

    block stall: 32 trials, 0 failed
    BLOCK STALL PASS
    block start in cycle 7190, report event 4 carrier 0 count 0 in cycle 7205
    OCCASION PASS missed_last_context

======= ============== ================================================ ===================
copy    ``make bench`` ``make fault-bench``                             ``restart-bench``
======= ============== ================================================ ===================
RTL     11 pass        every test passes                                pass
14      11 pass        FAIL the four phase tests, ``reset_cut`` and     FAIL, stress seed 1
                       ``block_stall``
96      11 pass        FAIL ``block_stall``                             pass
97      11 pass        FAIL ``gather_pointer``                          pass
98      11 pass        FAIL ``missed_last_context``                     pass
103     11 pass        FAIL ``queue_full``                              pass
======= ============== ================================================ ===================

The block stall bench's build adds about 14 s to ``make fault-bench`` at 4
threads, and its three runs about 0.5 s. ``missed_last_context`` takes
0.02 s in the occasion bench, which was built already. With the top-level
and gather benches built, the whole target took 82 s.

Not run or open
~~~~~~~~~~~~~~~

- The sign-off's mutant check runs only the top-level bench and its extra
  run, so it will still list these survivors. The fault benches are not
  among its runs.
- The interface promises no loss only while every block holds at least one
  RB. That the three one-RE blocks ahead of A lose no RE is our expectation,
  which the RTL meets at every trial and seed.
- No check of ``block_valid`` (one pulse for each block start) was added,
  since the port bench sees the mutant.
- Gate-level and four-state runs, the guarded and metal-only revisions and
  the sign-off were not run with the new tests.
