FFT restarts, flag 0 and the flag mask
======================================

The change request behind the metal-only revision says that
``fifo_overflow`` rises on every FFT restart and hides real overflows. The
interface sets flag 0 only for an RE that meets a full input FIFO. Review
findings MECO-1 and MECO-2 asked whether a restart raises the flag in the
RTL, and how soon after a core reset the mask can be in place. The locked
bench checks the flags only at the end of a case and holds ``fft_valid`` low
through every reset, so it cannot answer either.

Benches
-------

- ``make restart-trace`` binds two monitors (``tests/flag_events.sv``,
  ``tests/mask_events.sv``) into the locked bench and runs its restart cases
  on the base RTL and the configuration and reset cases on the metal-only
  sources. They print every reset edge, flag change, gap entry and mask
  load with the core and FFT cycle.
- ``make restart-bench`` runs two benches of their own.
  ``tests/restart_stress_tb.sv`` resets either domain or both at random
  times, with pulses of 8 to 12 ``fft_clk`` cycles, while the FFT streams
  blocks of 12 to 200 REs at the full rate (through the reset in half the
  cases). Its ``fft_clk`` of 2.03731 ns is off the exact ratio, so every
  phase between the clocks comes round. It ends with a run of two-RE blocks
  that must overflow. ``tests/mask_first_tb.sv`` sends the flag mask as the
  first word after each reset while two-RE blocks overflow the FIFO through
  every reset.
- Neither is one of the sign-off's twelve runs.

Results
-------

In the base RTL an FFT restart alone does not raise flag 0. From the
``reset_fft`` case (``make restart-trace``, base)::

    EVENT  15305.375 ns  core  15035  fft   7517  port fft_rst_n 0
    EVENT  15310.211 ns  core  15040  fft   7519  status_flags 80
    EVENT  16251.861 ns  core  15964  fft   7982  first block start after the read reset, 911 core cycles and 451 entries after its release
    EVENT  64972.577 ns  core  63824  fft  31911  RE meets full FIFO, write reset 0, wr_ptr 2, read gray seen 1110
    EVENT  65000.827 ns  core  63852  fft  31925  status_flags 81

Flag 7 (the aborted occasion) rises at the restart, and flag 0 only at the
case's deliberate overflow 48,000 cycles later. ``reset_both`` and
``reset_core`` raise flag 0 at none of their resets.

================================================= ================ =====================
``make restart-bench`` run                        resets           flag 0 raised by a reset
================================================= ================ =====================
pulses of 8 to 12 ``fft_clk`` cycles, seeds 1-3   400 each         0 (``STRESS PASS``)
pulses of 2 cycles, core alone, seed 7 (bad input) 300             142 (``STRESS FAIL``)
mask as first word, core reset alone              200              0 left set
mask as first word, both resets                   200              0 left set
mask 52 cycles late, both resets (bad input)      200              100 left set
================================================= ================ =====================

Every stress run's closing burst raised flag 0, so the watch works.

Why a restart leaves flag 0 alone
---------------------------------

- The gap bit of a FIFO entry comes only from an RE that met a full FIFO
  (``lost_next`` in ``rtl/fft_fifo.v``), and the classifier raises flag 0
  only for such an entry.
- Each FIFO side is reset by its own reset or the other domain's, brought
  across by two flops. The read side enters reset first and cannot show its
  zeroed pointer to the write side before the write side's own reset acts,
  so the write side never sees a false full. On release the read side
  finds an empty FIFO, and REs before the write side leaves reset are
  dropped at the port without a gap.
- Until the next ``fft_first`` the classifier discards entries at up to one
  a core cycle, twice the FFT's rate, so the FIFO cannot fill.
- A pulse shorter than about three ``fft_clk`` cycles lets one side leave
  reset before it sees the other's pointer. The read pointer then runs ahead
  over stale entries, the write side sees a full FIFO and writes gap
  entries. The interface's minimum pulse of 8 ``fft_clk`` cycles rules this
  out, and the two-cycle runs above show it.

So the premise of the change request is not borne out for resets of the
specified length. The mask is still built as requested, since it serves any
flag. We did not trace, by simulation, an overflow in the last few cycles
before a restart. Reading the RTL, its gap entry is dropped with the FIFO's
contents, so such an overflow goes unflagged.

When the mask is in place
-------------------------

After a core reset the first word can be accepted on the fifth rising edge
of ``core_clk`` after ``core_rst_n`` rises, and a mask accepted then loads
at the seventh and judges events from the eighth on. In the metal-only
``config`` run (``make restart-trace``)::

    EVENT     38.175 ns  core     37  first word after the core reset accepted at edge 5, type 1 first 1 last 0 data 10000000
    EVENT  44115.539 ns  core  43335  first word after the core reset accepted at edge 35, type 7 first 1 last 1 data 70000055
    EVENT  44118.593 ns  core  43338  flag_mask 55, first load after the core reset, edge 37

With two-RE blocks at the full rate through the reset, the first overflow
after a core reset came 54 to 56 edges after the release, so a mask sent as
the first word hides it, and one accepted after edge 50 may not. An
FFT-only reset leaves the mask in place, since the decoder is reset by the
core reset alone. The interface now says so (Status).

Not run
-------

- A case in the model's format with both resets and the mask as the first
  word. The finding's cover is ``tests/mask_first_tb.sv``, an extra bench
  that the sign-off does not count.
- Gate-level and four-state simulation of the restart benches.
- A synchronizer that resolves on its third edge: the RTL's ``sync_cell``
  always resolves on its first. That case would move the figures above by
  one edge, as the interface states.
