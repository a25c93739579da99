Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below has its failing case, its
severity, the fix taken into the specification (or the reason for none) and
the testbench run, model or layout run that covers it. Bench runs are named as
in the testbench (``+test=NAME``). The second table holds the cases of a
second reading of the plan, the third the review of the changed plan (the
specification and interface specification as they then stood), and the
fourth the review of the late change (the starvation guard), read from the
requirements and the specification alone.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 56-CCE occasion holds most of the ring, a second carrier's
       overlapping occasion arms late after the first is freed and is gathered
       over stale slots or never completes.
     - high
     - An occasion is armed or skipped once, at its first CORESET symbol,
       and never armed later. Parameters are copied when the command is
       accepted. An occasion closes at the end of its last CORESET symbol and
       is dropped if any RE is missing.
     - run ``overlap``, occasion model
   * - DR-2
     - With a lane stalled and the buffer nearly full, a refused RE rotates
       in the window while younger REs write over undrained entries.
     - high
     - An RE takes its reorder-buffer entry when it enters the window.
     - run ``credit``, gather unit bench, gather model
   * - DR-3
     - A 270-RB CORESET has 90 CCEs (4,860 slots), more than the ring.
     - high
     - Only the CCEs used by the candidates are stored, at most 56, packed by
       rank. An occasion using more is rejected.
     - run ``big_coreset``
   * - DR-4
     - A long ``pdsch_ready`` stall backs up into the FIFO and loses CORESET
       REs at the FFT port.
     - high
     - The classifier never waits on ``pdsch_ready``. A full PDSCH buffer
       drops PDSCH REs to the end of the block with a sticky flag. The
       tolerated stall is stated.
     - run ``pdsch_stall``
   * - DR-5
     - A reset of one domain in mid-occasion loses REs and blocks the ring,
       or restarts subcarrier counting in mid-symbol.
     - high
     - After any FIFO reset the core discards REs until the next
       ``fft_first``. An FFT reset aborts armed occasions. Occasions close by
       symbol, not by count.
     - runs ``reset_fft``, ``reset_core``, ``reset_both``
   * - DR-6
     - Setting the bank count by cell count can land at 12 to 14 banks,
       where the locked 3.0 REs a cycle is not reachable.
     - medium
     - None to the sizing rule, which the requirements set. The throughput
       target follows the bank count as the requirements state.
     - trial synthesis cell counts, model throughput by bank count
   * - DR-7
     - The grant order depends on the phase between the two clocks.
     - medium
     - The grant order is defined on the writer's core-side requests and
       the lane readies, and compared cycle by cycle in a unit bench. The top
       bench runs clocks whose edges never coincide.
     - gather unit bench, all top-level runs
   * - DR-8
     - Root clock gates block synchronous reset and close on reads in
       flight.
     - medium
     - Each enable is the unit's reset or busy state, and busy covers every
       valid bit of the read pipeline and every buffer.
     - four-state reset check ``make check-reset-x`` (RTL and netlist), every
       run ends with an idle drain
   * - DR-9
     - Registered ready inputs halve the lane rate.
     - medium
     - Ready inputs drive the output registers' load enable directly.
     - run ``workload`` (throughput), run ``lanes`` (random readies)
   * - DR-10
     - Over a bank row only about 420 M6 tracks remain for 458 bits.
     - low
     - Read data and PDSCH run in the centre band on M4 and M6.
     - global-route usage of the routing record (no overflow, 23% of M4 and
       M6 used)
   * - DR-11
     - The scan swap adds about 2 points of utilization after the outline
       is frozen.
     - low
     - Utilization is measured on the placed design with scan flops, clock
       gates and taps before the outline is fixed.
     - floorplan check script
   * - DR-12
     - Lanes do not say which occasion a candidate belongs to, so a dropped
       occasion shifts the demodulator's count.
     - low
     - ``pdcch_occ`` (carrier and a 2-bit count) on every lane beat and a
       report for every occasion.
     - run ``lanes``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The FFT port carries no slot, so a command for slot 6 is armed by
       symbol 0 of slot 5 and gathered with the wrong hashing.
     - high
     - ``fft_slot[4:0]`` is added, valid with ``fft_first`` and carried
       through the FIFO. Occasions arm and PDSCH commands apply only in their
       own slot. A command not ready when its slot's first CORESET symbol
       begins is reported missed.
     - run ``slots``: carrier 0's commands for slots 4 and 6 are queued in
       slot 3, the slot-6 command is still pending at slot 5's CORESET
       symbol and is gathered with slot 6's REs, the slot-7 command
       accepted after its symbol is MISSED, and the slot-5 PDSCH commands
       forward nothing in slots 3, 4 and 6
   * - SR-2
     - A reset synchronizer that asserts asynchronously reaches running core
       flops on different edges, so the abort is seen by some flops and not
       others and ring slots leak.
     - high
     - Every reset enters each domain through a plain two-flop synchronizer,
       so assertion and release are both synchronous.
     - run ``reset_fft``: after two aborts, 56 and 19 CCEs are armed
       together in slot 4 and gathered, which needs all 75 CCEs of the
       ring. Runs ``reset_both``, crossings check
   * - SR-3
     - An FFT reset before an armed occasion stores its first RE leaves it
       open forever. A reset during a gather releases slots under the
       engines.
     - high
     - An FFT reset aborts every occasion that is armed and not closed,
       whatever it has stored. Closed occasions finish their gather.
     - run ``reset_fft``: carrier 0's occasion on a one-symbol CORESET at
       RBs 168 to 215 is armed, meets an FFT reset 600 REs into the block,
       before its first RE, and is reported ABORTED. Carrier 1's occasion
       of that slot is then armed and gathered. The 32-CCE occasion under
       gather at the first reset delivers every beat, ``pdcch_last``
       included, and is DONE. Occasion model
   * - SR-4
     - After a core reset in mid-packet the decoder takes a payload word as
       a header.
     - medium
     - ``cfg_first`` marks the first word of a packet. After reset the
       decoder discards words until ``cfg_first``.
     - run ``reset_core``: a CORESET packet cut after its second word, the
       third held with ``cfg_valid`` high through a core reset, leaves the
       CORESET empty, so the command naming it is REJECTED. An occasion
       command cut after its first word by a scan-mode core reset forms no
       command, and the next occasion has count 0. Run ``config``
   * - SR-5
     - Two CORESETs of one carrier share REs. The writer stores each RE once,
       so one occasion is always dropped.
     - medium
     - Each armed occasion keeps its own mapping and a shared RE is written
       once for each. At most two overlapping occasions per carrier, a third
       is skipped.
     - run ``overlap``: carrier 3's CORESETs on RBs 0 to 47 and 0 to 167
       in symbols 0 and 1, with 16 and 40 used CCEs, are both gathered
       with every beat checked

Review of the changed plan
--------------------------

The specification and interface specification, with the second reading's
fixes, were read again against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - Four carriers each send a current and a next PDSCH command, but the
       table of four held ready low with two entries free, so three commands
       fit and every other packet waited.
     - high
     - Eight PDSCH entries, and ``cfg_ready`` falls only when a queue is
       full.
     - run ``config``
   * - CR-2
     - The check that the bundle count is a multiple of ``R`` rejected every
       non-interleaved CORESET of an odd number of 6-RB groups.
     - high
     - The check applies to the interleaved mapping only.
     - run ``lanes`` (non-interleaved CORESET of 5 groups)
   * - CR-3
     - PDSCH tagging excluded ARMED CORESETs, so the forwarded REs changed
       with ring occupancy and with the writer's latency after an occasion
       closed early.
     - high
     - PDSCH tagging uses only the command and its rate-matching patterns.
     - runs ``pdsch_stall``, ``overlap``
   * - CR-4
     - A 3-symbol CORESET starting at symbol 12 is armed, never closes and
       blocks every later release.
     - medium
     - Rejected when its symbols pass 13.
     - run ``config``
   * - CR-5
     - A lost ``fft_first`` or a carrier that stops leaves a context ARMED or
       PENDING for good.
     - medium
     - Closing, missing and PDSCH removal compare block times of any
       carrier.
     - run ``slots``, occasion model
   * - CR-6
     - The two documents gave opposite slot-distance rules for MISSED.
     - medium
     - One rule on block times, stated once in the interface specification.
     - run ``slots``
   * - CR-7
     - Arming in context order differs from acceptance order once contexts
       are reused.
     - medium
     - Arm in acceptance order.
     - run ``overlap``
   * - CR-8
     - Seven occasions of one carrier can be in flight, so the 2-bit count
       repeats before a report.
     - medium
     - The controller keeps at most four commands of a carrier between
       acceptance and report (integration notes).
     - none in the bench; stated for the controller
   * - CR-9
     - The four-context limit was not stated, so the 2,000-cycle promise was
       wrong behind four held contexts.
     - medium
     - The interface states the contexts and when generation starts.
     - run ``slots``
   * - CR-10
     - A command with no candidates never closes or has no last grant.
     - medium
     - Rejected.
     - run ``config``
   * - CR-11
     - The next block start can be applied while the last RE of a block is
       still queued, so a complete occasion is dropped.
     - medium
     - A block start waits until the writer is empty, and closing counts
       issued writes.
     - run ``workload`` (CORESET to the carrier's top RB)
   * - CR-12
     - A 30-cycle stall drops when the FIFO holds a backlog.
     - medium
     - The stated stall is 16 core cycles, allowing for a backlog of 8.
     - run ``pdsch_stall``
   * - CR-13
     - Registered ready and valid outputs lag the synchronized reset by a
       cycle, so one transfer can complete in reset, and REs just before a
       reset are lost silently.
     - low
     - ``cfg_ready`` and valid outputs are forced low by the synchronized
       reset. The interface states the 4-cycle loss window.
     - runs ``reset_core``, ``reset_fft``
   * - CR-14
     - A FIFO gap flagged on a block's first RE discards a clean block.
     - low
     - A gap entry with ``fft_first`` starts its block. Blocks must hold at
       least one RB, since blocks of 1 to 4 REs at the full rate overflow
       the FIFO.
     - run ``reset_fft`` (ends with 44 two-RE blocks that overflow the FIFO)
   * - CR-15
     - The late change's grant rules were not specified.
     - medium
     - The specification's late change section gives them.
     - the late change's bench
   * - CR-16
     - The kit's SRAM models OR the written word into the old one, and the
       register file model has a single port.
     - medium
     - Own models with plain overwrite and the Liberty pins. Macro timing is
       typical only and marked as an estimate.
     - every run (own models)
   * - CR-17
     - The crossing had no bound, inviting a blanket false path.
     - low
     - The specification gives the maximum delays.
     - constraints, sign-off ``constrained``
   * - CR-18
     - The full-load occasion and its measurement window were not defined.
     - low
     - The specification defines both.
     - run ``workload``
   * - CR-19
     - The plan had no floorplan section, and 8 banks side by side are too
       long for 250 um only if turned.
     - low
     - The floorplan is derived in the layout scripts and the README.
     - floorplan check script

Review of the late change
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - Two engines reach a count of 3 in the same cycle (one refused by the
       writer) and both request one bank next. Only the first from
       ``ptr[b]`` wins, so the other is refused a fourth time although the
       writer does not take the bank. Five one-RE windows on one bank repeat
       this every cycle.
     - high
     - The specification states that the first starved engine from
       ``ptr[b]`` wins and the others stay starved, so a starved engine wins
       the next cycle only when it is its bank's one starved requester. The
       testbench reports the longest run of refusals.
     - gather unit bench, directed case of two starved engines on one bank
   * - ECO-2
     - The guarded grant trace departs from the base trace within the first
       few hundred cycles of the full-load occasion, and no model or
       comparison covered the guarded revision.
     - high
     - The reference model's guard option is the guarded revision's model.
       Each revision's RTL is compared with its own model's trace, and the
       interface specification gives the guarded outcome.
     - gather unit bench on each revision with its own trace
   * - ECO-3
     - Plain structures of the guard add one to three gate levels to the
       arbiter loop, and the 100 ps reserve was not derived for any of them.
     - medium
     - The specification names the structure (a starved-request mask per
       bank ahead of the round-robin search) and its delay.
     - arbiter loop slack in the late change's run record
   * - ECO-4
     - The freeze of all but 200 moved or resized cells did not say whether
       added cells count. A structure of about 200 cells would use it up.
     - medium
     - Moved and resized base cells count against the 200; added and removed
       cells are counted and listed apart.
     - sign-off of the guarded revision (``frozen`` and its goal)
   * - ECO-5
     - Count flops on a leaf of a gate that is off during a gather without an
       overlapping occasion keep their counts at 0, so the guard never fires,
       and RTL simulation does not show it.
     - medium
     - The count flops join a leaf whose gate is on whenever any engine's
       window holds an RE. The run record names the gate.
     - late change's run record, gate-level bench of the guarded revision
   * - ECO-6
     - Ten more flops no longer fit 14 chains of 1,367.
     - medium
     - The new flops join the chains beside them. The run record gives the
       new chain lengths.
     - scan shift check on the guarded layout
   * - ECO-7
     - The specification did not say when the count is read, its reset
       value, what "requests" means, or that the guard bounds refusals and
       not an RE's wait.
     - low
     - The specification says each of these.
     - gather unit bench directed cases
   * - ECO-8
     - The specification did not set up the guarded revision's equivalence
       proof (new registers, ``scan_en`` held low, clock gates).
     - low
     - The specification says how the ECO netlist is proved.
     - equivalence proof of the ECO netlist

Review of the spare cells and the metal-only change
---------------------------------------------------

A reader with the requirements and the changed plan alone (the spare cells,
the timing margins, the flag mask and the packet tables) looked for
failing cases. Where a finding stays open, the fix column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - MECO-1
     - The change request says ``fifo_overflow`` rises on every FFT restart,
       while the interface sets it only for an RE that meets a full FIFO and
       says REs until the next ``fft_first`` are discarded. A bench written
       from the interface would expect the flag clear after an FFT reset.
     - high
     - Traced: a restart of at least the minimum pulse does not raise flag
       0 in the RTL, and one of two ``fft_clk`` cycles can. The specification
       and the interface say so (``runs/restart_flags.rst``).
     - ``make restart-trace`` on the restart cases, ``make restart-bench``
       (1,200 random resets at every clock phase, two-cycle pulses as the
       bad input)
   * - MECO-2
     - A restart that includes a core reset clears the mask, and the first
       mask word is taken only once ``cfg_ready`` rises, which a full PDSCH
       table can hold off until after the restart. The mask can miss the
       overflow that it exists to hide.
     - high
     - The interface now says that a core reset clears the mask, that the
       mask must be the first packet after it (accepted at the fifth edge,
       acting from the eighth) and that an FFT-only restart keeps it. The
       case is an extra bench, not a model case in a counted run.
     - ``make restart-bench``: the mask as the first word hides every
       overflow in 200 resets of each kind, and one sent 52 cycles late
       leaves flag 0 set after 100 of 200
   * - MECO-3
     - The load edge of the mask is given as the clear's edge, one cycle after
       the word reaches the port register; for flags set through the FIFO
       crossing or the report queue the event's cycle cannot be seen at the
       ports.
     - medium
     - The specification ties the load to the clear's edge, and the model
       refuses cases with non-configuration events near a mask change
       (``doc/model.rst``). A window in port terms is still to be written.
     - configuration run of the metal-only bench (flag_mask case)
   * - MECO-4
     - With bit 2 masked, a discarded command raises nothing, and a malformed
       unmask packet leaves the old mask in place without a sign.
     - medium
     - Open, as the change request asks for all eight bits to be maskable.
       Listed for the controller's team.
     - metal-only bench, malformed mask packets in the flag_mask case
   * - MECO-5
     - The guarded proof pairs every register by name, and the base layout
       now holds 62 spare flops that the guarded synthesized netlist lacks;
       the metal-only revision's mask register is a spare instance.
     - high
     - The ECO stage's netlist checks leave spare flops out of the register
       list and the metal-only check renames each used spare flop after its
       register. The sign-off's equivalence check passed on the base with
       spares. The guarded two-step proof and the metal-only sign-off are
       listed in the run records.
     - sign-off ``equiv`` of each level, ``make eco-equiv``
   * - MECO-6
     - At one grid cluster for about 1,000 um2 a fix of twice the flag mask
       finds 20 clusters only within about 80 um, and 20 grid clusters hold
       40 AOI21 against 48 needed.
     - medium
     - Run: the doubled fix maps at the decoder (18 AOI21, not 48) with all
       16 spare flops of ``u_cg_cfg``. Elsewhere it maps only with its
       registers on that gate, 190 to 250 um away; on ``u_cg_rob`` it stops
       with 13 spare flops for 16. Open for the next base: spare flops per
       gate (``runs/spare_trial.rst``).
     - ``make meco-trial``
   * - MECO-7
     - A spare flop beside the arbiter takes the nearest root gate's leaves,
       which may be ``u_cg_writer`` or ``u_cg_cand``, closed during a gather
       without writes, so it could not hold arbiter state.
     - medium
     - Open. The plan's report names each cluster's gate, and the mapper
       puts a register only on a spare flop of its own gate, so a fix on
       gather state must take ``u_cg_rob``'s flops. The trial shows that a
       doubled fix there finds 13 of the 16 it needs.
     - spare plan report, ``make meco-trial`` (the ``u_cg_rob`` runs)
   * - MECO-8
     - If ``table_write_soon`` fired for table packets only, a lone mask packet
       after idle would never open ``u_cg_cfg``.
     - low
     - It is the last word of any packet (``word_valid_q & word_last_q``),
       unknown types included, so the gate opens for type 7.
     - metal-only bench, gate-level simulation of the metal-only revision
   * - MECO-9
     - Flag events may be raised far from the decoder, and an unbuffered spare
       route back could miss setup.
     - medium
     - The flags sit in the decoder and the patch reads their next-state nets
       there. The missed-PDSCH flag's next state arrives late, so the patch
       rebuilds its last base gate from that gate's inputs. Through the
       changed pins the metal-only layout reads +5.9 ps of setup at SS and
       +41.0 ps of hold at FF in the flow (run meco-3), a thin margin; the
       sign-off reads +13.6 ps of setup.
     - sign-off ``slack`` of the metal-only revision
   * - MECO-10
     - A hold repair that stops 1 ps short of 17 ps and a 6.2 ps sign-off
       shortfall leave 9.8 ps, not the 10 ps claimed.
     - low
     - The specification states that case; with the worst difference now
       6.6 ps it is 9.4 ps. The sign-off read +16.7 ps on the hold-missed
       base and on its guarded revision.
     - sign-off ``slack`` of the base
   * - MECO-11
     - The guard's chain rule quoted an even split of 1,368, which the
       spare flops already exceed.
     - low
     - The specification gives 1,373 with the spare flops.
     - floorplan check and scan shift check of the guarded layout
   * - MECO-12
     - "Inputs tied low" contradicted the spare flops' clock and scan
       connections, and type 7 in the base and guarded revisions has no case.
     - low
     - The specification says which inputs are tied. The model's case
       ``type7`` sends the one-word type-7 packet to the base and guarded
       revisions, which must discard it with ``cfg_error`` and mask nothing.
       The configuration runs themselves are unchanged.
     - ``make fault-bench`` (``type7`` in the locked bench, ``type7_guarded``
       in the guarded bench); not among the sign-off's bench runs

Findings of the release 1.2 plan
--------------------------------

The release 1.1 review found the base's hold margin short and the
functional hold buffers up, and the release 1.2 plan review looked for
failing cases in the spare cells and the metal-only flow. Each row names the
run or test that closes it. Run release-1.2 is the three-level release run
of commit 37fc391 (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - HOLD-1
     - The base's worst hold at sign-off was +3.1 ps at FF on
       ``g_bank[8]...wd_in[56]``. The post-route repair met 15 ps on wires it
       estimated, and the sign-off read the routed path 7.7 ps lower.
     - high
     - The flow extracts the routed block with the sign-off's extractor and
       repeats the last repair on the routed wires until it meets 17 ps. The
       ECO stage repairs in the same way.
     - sign-off ``slack``: +16.7 ps at FF in both modes in the base and the
       guarded revision (runs hold-missed-signoff and release-1.2)
   * - HOLD-2
     - The flow's last report and the sign-off were not compared by path
       class, and the SRAM clock arrived 3.8 ps later at sign-off.
     - medium
     - Measured by class, setup at SS and hold at FF. The later SRAM clock
       is the leaf net before the SRAM's clock buffer, whose capacitance the
       sign-off lumps differently (Elmore delay 28.3 against 25.1 ps). Hold
       on register paths agrees to +0.7 ps on average and 6.6 ps at worst,
       which the 17 ps margin covers.
     - ``make flow-vs-signoff`` (``runs/flow_vs_signoff.rst``,
       ``runs/hold_missed.rst``)
   * - HOLD-3
     - Functional hold buffers on ``core_clk`` register paths rose from
       1,214 to 2,023 with release 1.1's chain order, on the same tree.
     - medium
     - The tree and global-route repairs padded ends that already met their
       margin, and the chain order decided which. Every hold repair now
       buffers only the missed ends: 537 such buffers and 2,307 in all.
     - ``make hold-buffers`` (``runs/hold_by_order.rst``,
       ``runs/hold_missed.rst``)
   * - DR-13
     - Spare flops stop the ECO stage (base registers missing from the
       guarded netlist) and fail the scan shift check (scan flops off the
       chains), unless the scripts know them by their pattern.
     - high
     - One name pattern, set in the flow's settings, is read by the ECO
       stage's register lists and netlist checks. Spare flops sit on the
       chains from the tree stage on.
     - run release-1.2: the guarded revision built by the ECO stage with
       both proofs complete, and the scan shift check passing 16 chains on
       each layout
   * - DR-14
     - Untouchable spare flops stop the tree builder (ODB-0370).
     - high
     - Spare flops are made untouchable after the tree and the chains are
       built (``cts: 62 spare flops made untouchable``).
     - run release-1.2, base build from an empty folder
   * - DR-15
     - A 15 ps flow margin leaves about 7 ps at sign-off on SRAM inputs, and
       the ECO stage's 5 ps hold margin and 0 ps give-back floor can leave
       less on what it touches.
     - high
     - As HOLD-1. The ECO stage repairs to the base's margin on extracted
       wires.
     - sign-off ``slack`` of the guarded revision: +16.7 ps at FF (run
       release-1.2)
   * - DR-16
     - Dense spare clusters in the arbiter's region take the room that the
       guarded ECO lands in, and push it past 200 moved or resized cells.
     - medium
     - The plan keeps clusters outside the region that the arbiter's cells
       span and off ``u_cg_gather``'s leaves.
     - sign-off ``goals`` of the guarded revision: 8 moved and 27 resized
       of 200 (run release-1.2)
   * - DR-17
     - A thirteenth bench run fails the design check, and an extra bench
       does not count at a release, so the mask cases must sit in a counted
       run.
     - medium
     - The mask cases (``tests/cases/flag_mask``) run within the metal-only
       revision's ``config`` run, which keeps twelve runs. The release
       draw of 30 mutants held one in the decoder and none in the mask
       logic, so the counted runs' grip on the mask's mutants is not
       measured.
     - sign-off ``bench`` and ``mutants`` of the metal-only revision (run
       release-1.2)

Review of the FIFO and FFT reset change
---------------------------------------

Five faults at the ports led to commit 5efe081 (16 FIFO entries, the FFT
reset as a cut entry, three grid writer repairs). A reader with the
requirements and the changed specification and interface specification
alone worked cases through the change. Commit abb6c2c and the documents
that follow it answer the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PF-1
     - An occasion DROPPED behind an older one that is being gathered
       cannot be released at the block start, so "arming waits for the
       releases" either holds the classifier for the whole gather or is
       false, and a third occasion is SKIPPED within the 75-CCE rule.
     - high
     - Arming waits only for a release under way, which needs the dropped
       context to be the oldest. The specification says so, and the
       integration notes count a DROPPED or ABORTED occasion's CCEs until
       every older occasion has been gathered.
     - the ring-release case of ``make fault-bench``
   * - PF-2
     - After a 19-cycle hold the FIFO drains at one RE a cycle, so 17 PDSCH
       REs can reach an empty buffer during and just after a 16-cycle
       ``pdsch_ready`` stall, and the 17th is dropped.
     - high
     - The classifier holds every 17th PDSCH RE in a row for one cycle
       (abb6c2c).
     - ``make fault-bench``; the locked ``pdsch_stall`` run
   * - PF-3
     - One-RB blocks whose data REs two occasions share cost the writer 25
       core cycles against 24 of input, so the FIFO is not always empty when
       a hold starts, and a chain of such pairs armed back to back could
       overflow the 16 entries in its twelfth block.
     - medium
     - None in the RTL. With four contexts a chain needs a pair's candidate
       generation to end within about 75 cycles of the previous pair's
       release, which was not shown. The specification states the drift and
       that it was not measured.
     - open (not measured)
   * - PF-4
     - An RE sent on the first or second ``fft_clk`` edge after
       ``fft_rst_n`` falls is still taken, and can complete an occasion that
       the text called ABORTED.
     - medium
     - The interface names the REs taken before the reset acts, and
       ABORTED means an ARMED occasion whose REs the reset cut.
     - documents
   * - PF-5
     - A cut entry that finds the FIFO full is not described, and treated
       as an RE it would be lost, leaving the occasion armed and the
       restarted symbol stored twice.
     - medium
     - A pending cut waits for room and goes ahead of every later RE, and
       an RE that meets a pending cut is lost with ``gap`` (abb6c2c).
     - ``make restart-bench`` (two-RE blocks through every reset)
   * - PF-6
     - The crossing budgets gave one bound for every synchronizer input and
       another for the reset inputs.
     - medium
     - One bound a class of path, with its reason.
     - documents, constraints unchanged
   * - PF-7
     - 1,144 more storage flops take utilization past 52% in the old
       outline, and the ``fft_clk`` chain lengths and the data-flow figure
       are stale.
     - high
     - The outline follows from the utilization target after the scan swap,
       so it grows with the netlist. The chain lengths follow the new
       layout.
     - floorplan check of the new layout
   * - PF-8
     - The two sections gave different instants for the cut's abort, and a
       shared RE's second write could fall after one of them.
     - medium
     - Both say that the cut acts at the head of the writer's queue with no
       write in flight, after the last owner of every earlier RE was served.
     - documents
   * - PF-9
     - ``fft_rst_n`` alone from an unknown state leaves the FIFO undefined,
       which the requirements' reset tests reach.
     - medium
     - The specification states it, and the reset tests from an unknown
       state reset the core first, as the four-state reset check does.
     - ``make check-reset-x``
   * - PF-10
     - A backlog at the end of a case keeps the writer busy 15 to 18 cycles
       after the last RE is sent, beyond the 16 cycles of rest.
     - low
     - The specification states the delay. The locked cases end without a
       backlog.
     - the gate check bound in the locked bench
   * - PF-11
     - Wording: the freeze sentence, the pointer reset table, "one a cycle"
       for releases, a four-bit Gray example, the port register's resets.
     - low
     - Edited.
     - documents

Review of the block-start change
--------------------------------

Chains of one-RB blocks that pairs of occasions share overflowed the FIFO at
b98e462, so commit 15caa83 lets a block's REs follow its block start into the
writer's queue, and the writer arms only the contexts that the event names
and counts writes in flight. A reader with the requirements and the changed
specification and interface specification alone worked cases through the
change. The documents that follow it answer the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BS-1
     - The classifier section still called an RE CORESET data only for an
       ARMED context, so a one-CCE occasion's first block, tagged while the
       occasion is PENDING, would be dropped and the occasion DROPPED.
     - medium
     - The rule names the contexts on the block, PENDING or ARMED, and the
       writer stores for those ARMED when it serves the RE, as the RTL does.
     - every case of ``make bench`` with an occasion, since each occasion's
       first block is now tagged while it is PENDING
   * - BS-2
     - "Waits while more ENDED occasions are to release theirs" reads as a
       wait for a whole gather when a DROPPED occasion sits behind one that
       is being gathered, which would stop the writer for about 1,800 cycles
       and overflow the FIFO.
     - medium
     - The rule says that an occasion waits only while a release is under
       way and the next context in arming order has ENDED too. The writer
       decides at once when the oldest is still held.
     - ``ring_release`` in ``make fault-bench``
   * - BS-3
     - The FIFO derivation had wrong steps: ``1.5 * R`` writes fails at 13
       REs, a 6-cycle block start with two armings loses up to 0.1 cycles on
       a short block, the block before it can have held an ARMED occasion,
       and the DMRS give back 5.99 cycles, not 6.
     - low
     - Rewritten on ``2 * R - 6 * floor(R / 12)`` writes and on the rule
       that a losing block start is followed by one that names at most two
       contexts.
     - the FIFO view check of the phase runs in ``make fault-bench``
   * - BS-4
     - The interface said that runs of 1 to 4 REs overflow the FIFO, which
       the 1-cycle block start no longer makes true for every such run.
     - low
     - It says that shorter blocks can overflow.
     - documents
   * - BS-5
     - The rest paragraph blamed a block-start hold that is gone.
     - low
     - It names a last block of fewer than 12 REs after a block start with
       armings, which delays the last RE by up to about 6 cycles.
     - documents
   * - BS-6
     - The RTL freeze table had no row for the change.
     - low
     - Added, with its reason.
     - documents
   * - BS-7
     - Two meets that the change moves were not listed: candidates ready
       near an occasion's first block start, and a gather that ends within a
       cycle of a block start that needs its slots.
     - low
     - Both are listed in the interface's table of meets, with the order
       free.
     - documents
