Equivalence of the routed netlist and the two surviving mutants
===============================================================

The sign-off's rtl check passed on the layout of commit 12eefc5 with a note
that it is not a full proof::

  not a full proof: 9 of 64205 compare points rest on 20000 random cycles
  (u_cand_gen.bits_q[0], u_cand_gen.bits_q[1], u_cand_gen.bits_q[2] and 6 more)

The nine points are the next states of ``u_cand_gen.bits_q[5:0]``,
``u_cand_gen.rejected_q`` and ``u_cand_gen.used_q[2:1]``. All nine are sums of
bits: ``bits_q`` counts the 45 bits of the CORESET bitmap, ``used_q`` adds the
count of eight mask bits, and ``rejected_q`` compares ``bits_q``, the candidate
total and ``used_q``. The RTL writes each count as a chain of additions, and
synthesis built it as a tree of full adders (``FAx1``). The sign-off compares
register by register with a bounded number of SAT conflicts, so these
restructured sums stay undecided and go to its random runs.

We close this with the equivalence checker's own sequential proof instead.
The checker compares the outputs and the SRAM pins from both resets with
registers free (mode ``replace``), and its certificate is replayed by its
proof checker, so a pass leaves no point to simulation.

Routed netlist against the RTL
------------------------------

``make equiv-final`` proves ``$(PNR_DIR)/final.v`` against the RTL that
``DESIGN_JSON`` lists, with fill, tap and decap cells left out, ``scan_en``
held low and ``scan_out`` removed, as ``equiv-placed`` does. ``FINAL_NETLIST``
and ``FINAL_HINTS`` name another netlist and the stages of its synthesis, so
the late change's netlist is proved against its patched RTL by the same rule.
The rule fails unless the checker exits 0 and its report shows every compare
point proved with none open, skipped or one-sided.

On the signed-off layout (``PNR_DIR`` and ``SYNTH_DIR`` of the clean clone of
commit 12eefc5, whose RTL is the frozen RTL)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), ...; instances dropped: 0 in the golden,
  638535 in the candidate
  equivalence complete: 2511 of 2511 compare points proved (539 outputs, 1930 macro pins,
  42 sequential inputs), wall 24 s at 4 threads

The whole rule took 26 s at 4 threads and 2.7 GB. The reference holds an x
where ``u_cand_gen.group_bits`` and three other reads can pass the end of
their arrays, so the job sets ``golden_x: dont_care``, as the sign-off also
does for an x of the RTL. ``scan_mode`` is left free.

Two variants did not prove and are not used:

- Without the synthesis stages as hints, the search for a relation between
  the registers ran out at 1,557 s (INCONCLUSIVE, exit 2).
- With registers paired one to one (mode ``strict``, ``golden_x: free``, no
  reset), 38,469 registers found no partner (INCONCLUSIVE, exit 2, 44 s).

As a bad input, a scratch copy of ``final.v`` had the inverter ``_14303_``
(bit 27 of the CORESET bitmap into the bit counter of ``bits_q``) changed to a
buffer. ``make equiv-final FINAL_NETLIST=<copy>`` failed::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
  share at 1498 s; no-proof no relation between the registers was found
  make: *** [tools/synth.mk:113: equiv-final] Error 2

Note that the checker gave no counterexample for this fault within its
budget. The rule failed on the missing proof, not on a found difference.

Surviving mutants
-----------------

The mutants check of the second whole sign-off left two survivors in its
``all`` draw:

- Survivor 11, ``rtl/redm.v:135``: ``gather_hold_q - 2'd1`` becomes
  ``gather_hold_q - 2'd0``. The hold counter then stays at 3 from reset, so
  the gather and reorder-buffer clock gates never close.
- Survivor 17, ``rtl/grid_writer.v:507``: ``ev_symbol[3]`` reads as 0 in
  ``{1'b0, ev_symbol} <= ctx_last``, the end test of ``on_block``.

Each is a patch in ``formal/mutants``. ``make equiv-mutant-NAME`` applies it
to a copy of the RTL, synthesizes the copy, proves that netlist against the
frozen RTL and then proves the routed netlist against the mutated RTL, both
with ``equiv-final``. ``make equiv-mutants`` runs both survivors. Neither
top-level proof passed:

========== ======================================= ========================================= ==========
Mutant     Check                                   Result                                    Time
========== ======================================= ========================================= ==========
11         mutant netlist against the RTL          NOT-EQUIVALENT (exit 1), ``pdcch_data``    4.7 min
           (SRAMs compared at their pins)          differs after 18 cycles, witness partial
11         same, SRAMs as their simulation models  INCONCLUSIVE (exit 2), budget              30 min
           (1,193,938 cells)
11         same, SRAMs as a held read register     INCONCLUSIVE (exit 2), budget              23 min
           around an open store (102,554 cells)
17         mutant netlist against the RTL          INCONCLUSIVE (exit 2), budget              22 min
           (SRAMs compared at their pins)
17         same, with a budget of 5,400 s          INCONCLUSIVE (exit 2), search stopped      58 min
                                                   at 3,496 s
========== ======================================= ========================================= ==========

All runs used 4 threads. The two runs with SRAM models were made by hand
with their own synthesis and reference, and those models are not kept in the
repository.

Survivor 11: clock gates at rest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant changes no port, because only the gated clock differs. It breaks
the specification's rule that every clock gate is closed once the block has
been at rest for 16 core cycles (Clock gating section), which the idle-power
limit relies on. We now test that rule in simulation.

The testbench counts the core cycles at rest (every input sent, every
expected output taken, counted from the last port transfer). A check module
is bound into every ``ICGx2_ASAP7_75t_R`` cell and fails the run when the
cell's enable is still high while the count is above 16. The root gates and
the FIFO entry gates are covered. On the frozen RTL the gather,
reorder-buffer, candidate and configuration gates never open at rest in any
run, and the input and writer gates close within 10 cycles. The bind follows
the cells into the sign-off's flattened mutant copy of the RTL, which keeps
them as instances. Its gate-level netlists map the cells to other models, so
the gatesim runs have no instance of the check and are unchanged.

The sign-off's design check does not let the design's own bench reach below
the ports, and counts a bind as doing so::

  fail bench/inside: 2 places where the bench reaches inside the design:
  tb/redm_tb.sv:784 bind ICGx2_ASAP7_75t_R, tb/redm_tb.sv:785 bind grid_writer

The bound checks therefore sit in ``tb/redm_checks.sv``, which the sign-off
runs as an extra bench of the same eleven runs (``[[extra_bench]]`` of both
revisions). ``make bench``, ``make bench-sim`` and ``make eco-bench`` always
compile it.

The mutant, applied by hand to a copy of the RTL, failed every run that was
tried with the new check, in Verilator and in the simulator::

  %Error: redm_tb.sv:735: Assertion failed in redm_tb.dut.u_cg_gather.u_icg.u_rest_check:
  clock gate open 17 core cycles into rest

Survivor 17: writer input rules and the module proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two comparisons differ only for a context that is still armed when a
block start of its own carrier and slot arrives past its last symbol. Such a
block start closes the context when it reaches the head of the writer's queue
(``close_now``), and ``on_block`` is read only at ``ev_setup``, at least one
cycle later. This needs two rules from the surrounding RTL, both now stated in
the specification:

- The candidate generator rejects a duration of 0 (Candidate generation).
- The classifier pushes no second block start before ``block_ack`` (Input
  FIFO and classifier), so ``ev_symbol`` holds from the start to the set-up.

A second check module in ``tb/redm_checks.sv`` is bound into the grid writer
and fails the run when either rule is broken at the writer's ports. Two
scratch copies of the RTL showed it failing:

=========================================== ===================================================================
Copy of the RTL                             First failure (workload run)
=========================================== ===================================================================
classifier takes a block start while        "block start pushed before the previous one was acknowledged",
waiting for ``block_ack``                   at 81 ns
``res_duration`` of the candidate           "occasion accepted with a duration of 0", at 841 ns
generator tied to 0
=========================================== ===================================================================

``make proof-grid-writer`` proves the grid writer under the two rules as
assumptions. The rules and the invariants below are included into a copy of
``rtl/grid_writer.v``, and the mutant is made from another copy by
``formal/mutants/block_symbol.patch``. Both jobs use SymbiYosys with yices,
k-induction to depth 4, and every register starting at zero.

- ``rules``: the invariants on the original alone. The queue holds at most
  one block start, and only while the rule's wait flag is set. While a block
  start is processed, ``ev_time`` matches its slot and symbol, and no armed
  context of its carrier and slot lies behind it. Pending and armed contexts
  have a duration of 1 to 3 and a consistent ``time_last_q``. ``older_q`` is
  a strict order on the contexts in use. A running gather holds a CLOSED
  context. At every ``ev_setup`` the original's ``on_block`` equals the
  mutant's expression.
- ``miter``: the original copy with its rules and the mutant, joined by the
  synthesizer's equivalence pass into one module in which every register,
  wire and output of the same name is asserted equal (``on_block`` aside),
  together with the original's invariants.

=========== ============================================== ============== ==========
Job         Input                                          Result         Time
=========== ============================================== ============== ==========
rules       original with rules                            PASS           5 s
miter       original with rules against the mutant         PASS           219 s
rules       the duration rule removed                      FAIL, base     2 s
                                                           case, step 1
miter       the duration rule removed                      FAIL, base     6 s
                                                           case, step 1
rules       the block start rule removed                   FAIL,          3 s
                                                           induction
=========== ============================================== ============== ==========

So the mutant changes no output of the grid writer when both rules hold. The
sign-off still lists survivor 17, because its own proof is made at the top
and stays undecided within its minute, and no bench run can catch a mutant
that changes no output.

The writer's input rules on their drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make proof-writer-rules`` proves both rules where they are made. Each job
copies ``rtl/redm.v`` with the rule included, keeps the reset synchronizers,
the root clock gates ``u_cg_input``, ``u_cg_writer`` and ``u_cg_cand`` with
their enables, and the units that drive the rule, and reads every other unit
as a black box whose outputs are free. The duration job keeps
``cand_gen``. The block-start job keeps ``re_classifier`` and
``grid_writer``, because ``wq_ready`` and ``block_ack`` come from the writer
and the writer's gate enable holds ``classifier_busy``. Each rule is asserted
on the nets wired to the writer's ports, in the same form as the writer
proof assumes it, with helper invariants asserted alongside: after the size
check a command has a duration of 1 to 3 or is rejected, and at most one
block start is in flight between the classifier's stages and the writer's
queue. The clock gate cell is a latch-and-AND model (``formal/icg_cell.v``),
since the kit's model cannot be read by the synthesizer. Checking starts
after the first core reset that lasts two cycles; later resets of either
input may have any length, and the scan pins are free.

================== ====== ========================================= =======
Job                Task   Input                                     Result
================== ====== ========================================= =======
duration_rule      prove  RTL                                       PASS, 7 s
duration_rule      cover  RTL, zero duration reaches the writer     PASS, step 11
block_start_rule   prove  RTL                                       PASS, 13 s
block_start_rule   cover  RTL, push, ``block_ack``, next push       PASS, step 21
duration_rule      prove  size check without ``duration_q == 0``   FAIL, base case step 9
block_start_rule   prove  classifier takes a start in ST_WAIT       FAIL, base case step 9
================== ====== ========================================= =======

The two broken copies were kept in the build folder and run with
``RULES_RTL``. On each, the other job passed. The whole target took 41 s
at commit 1a0aa46's RTL.

Sign-off after the change
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/redm.toml --only bench,mutants`` on this change::

  PASS  mutants      2 of 2 items passed, 501 s
  all: 96.667 % (at least 85), 29 of 30 caught (5 others proved equivalent, 1 set aside)
  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  note: all: 93.3% by the design's own bench alone, which is what binds at a release
  note: survivor 17 (all): rtl/grid_writer.v:507: u_grid_writer.ev_symbol[3] stuck at 0 ...

======== ======================= ========================================
Mutant   Before                  After
======== ======================= ========================================
11       survived                caught, extra bench, ``test=pdsch_stall``
17       survived                survived, proved equal at module level
======== ======================= ========================================

The guarded revision carries the same checks. Its bench patch applies
without offsets, ``make eco-bench`` passed all twelve runs, and
``signoff run signoff/redm_eco.toml --only bench,mutants`` gave::

  PASS  mutants      2 of 2 items passed, 521 s
  note: all: 93.3% by the design's own bench alone, which is what binds at a release
  note: survivor 17 (all): .../eco/src/rtl/grid_writer.v:507: u_grid_writer.ev_symbol[3] stuck at 0 ...

There mutant 11 is caught by the extra bench's ``test=guard`` run.

Not done
--------

- Survivor 17 stays a survivor of the sign-off's mutants check. The module
  proof is not read by the sign-off.
- At a release only the design's own bench counts, so survivor 11 survives
  there too (28 of 30 in the ``all`` draw, still above the bar).
- The two writer rules are proved on the classifier and the candidate
  generator in the top's glue, but the writer proof starts from zeroed
  registers and the rule proofs start after a reset, so the two are not
  joined into one proof at the top. The ``fft_clk`` side is cut, and only
  the RTL is covered. The guarded and metal-only revisions were not run;
  their patches touch only the arbiter and the decoder, which the jobs cut.
- The gatesim runs and the idle-power check were not rerun. Neither compiles
  the bound checks.
- The control draw's survivors 97, 102 and 108 were already present and were
  not looked at.
- The bad-input run of the top-level mutant rule was not made, because the
  rule fails on both survivors already.
- The late change's routed netlist was not proved here. The rule takes it
  with ``DESIGN_JSON``, ``FINAL_NETLIST`` and ``FINAL_HINTS``.
