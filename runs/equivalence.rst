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
proof passes, so both mutants stay open.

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

All runs used 4 threads. The backward proofs were not reached, because the
forward ones failed first. The two runs with SRAM models were made by hand
with their own synthesis and reference, and those models are not kept in the
repository.

For survivor 11 the checker's difference is one of its SRAM abstraction. A
macro compared at its pins gives new read data in every cycle, so the
mutant's reorder buffer, whose clock keeps running, loads new data into its
idle port register while the original's clock is stopped. The simulation
model holds its read data between reads, so this difference cannot occur in
the block. With the memories modelled, the checker found no relation within
its budget. The mutant changes no port if every register of the gather and
reorder-buffer domains, and every enable of their SRAMs, is at rest in each
cycle in which the original's gate is closed. That is an invariant of the
whole block, since the gate's enable is gathered from the grid writer, the
engines, the banks and the crossbar. No port-level test can see the difference, because only the gated
clock differs.

For survivor 17 the two comparisons differ only for a context that is still
armed when a block start of its own carrier and slot arrives past its last
symbol. Such a block start closes the context when it reaches the head of the
writer's queue (``close_now``, since the block time is past ``time_last_q``),
and ``on_block`` is read only at ``ev_setup``, at least one cycle later. A
proof needs two facts from the surrounding RTL as well: the candidate
generator rejects a duration of 0 (without that, a context with ``first = 9``
and ``duration = 0`` differs at its own block start), and the classifier
pushes no second block start before ``block_ack``, so ``ev_symbol`` holds from
the start to the set-up. A module-level proof of the grid writer under those
two assumptions, with the invariants on ``time_last_q`` and on armed
contexts, was not written.

Not done
--------

- Neither survivor is killed or proved. Both stay open in the mutants check.
- The bad-input run of the mutant rule was not made, because the rule fails on
  both survivors already.
- The late change's routed netlist was not proved here. The rule takes it
  with ``DESIGN_JSON``, ``FINAL_NETLIST`` and ``FINAL_HINTS``.
