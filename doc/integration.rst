Integration notes
=================

REDM sits between the FFT, the layer-1 controller, the PDSCH equalizer and the
PDCCH demodulator. These notes list what the chip around it must provide and
what it can rely on. Port behaviour is defined in the interface
specification.

Clocks and resets
-----------------

- ``core_clk`` is 983.04 MHz (eight times the 122.88 Msps sample rate) and
  enters at the middle of the north edge. ``fft_clk`` is 491.52 MHz,
  asynchronous to ``core_clk``, and enters at the middle of the west edge.
  The block gates its own clocks. Nothing in the block is clocked by a
  divided or forwarded clock.
- ``core_rst_n`` and ``fft_rst_n`` may be asserted and released at any time.
  Each must be held low for at least 8 ``fft_clk`` cycles (16.3 ns). The
  first reset after power-up must include ``core_rst_n``, since only the core
  reset restarts the input FIFO's pointers.
- In scan mode both resets act directly. Leaving shift needs both resets.

Port timing
-----------

Budgets are taken from the mean clock arrival at the port registers, with a
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

============================ ===== ==========================================
interface                    edge  budget inside the block
============================ ===== ==========================================
FFT input                    west  inputs arrive up to 0.9 ns after the edge
configuration and status     north 0.46 ns in and out
PDCCH lanes                  east  0.41 ns in (``pdcch_ready``) and out
PDSCH                        east  0.51 ns in (``pdsch_ready``) and out
scan                         north 3.0 ns in shift mode
============================ ===== ==========================================

``pdcch_ready`` and ``pdsch_ready`` are not registered inside the block. The
neighbouring block must drive them from a flop close to the east edge.

Layer-1 controller
------------------

- Send each occasion command before its slot. Commands are taken in
  acceptance order. Four contexts hold occasions from candidate generation to
  their report, and a command waits in the queue of four until a context is
  free. Candidate generation then takes at most 2,000 core cycles.
- Do not send a command for a carrier until the command of that carrier
  accepted four commands earlier has been reported, so that the 2-bit
  occasion count names one occasion.
- Cover every CORESET that a PDSCH allocation overlaps with a rate-matching
  pattern of that PDSCH command. The block does not exclude CORESETs from
  PDSCH by itself.
- Keep the used CCEs of all occasions that are armed or waiting for their
  gather within the ring, 75 CCEs at 16 banks. A full-load occasion of 56
  CCEs leaves 19 for the occasions that overlap it in time. A DROPPED or
  ABORTED occasion keeps its CCEs until every occasion armed before it has
  been gathered, so count it until then.
- At most two occasions of one carrier may overlap in time. A third is
  skipped.
- Every command ends in one report on the status port. A missed, skipped,
  rejected, dropped or aborted occasion is never gathered, so the demodulator
  must not wait for it.
- When the next occasion's CORESET is written while an occasion is gathered,
  the writer takes bank cycles from the engines, so the gather takes longer
  and the lane schedule moves. The demodulator must rely on the handshake,
  never on a fixed beat schedule.

Equalizer
---------

The PDSCH buffer holds 16 REs. With continuous PDSCH input and the buffer
empty, ``pdsch_ready`` may stay low for 16 core cycles without a loss. A longer stall drops PDSCH REs to
the end of the block and sets ``pdsch_drop``. PDCCH traffic is never held up.

Supply and scan
---------------

- The supply pins ``VDD`` and ``VSS`` are on M9. The drop analysis assumes
  bumps on a 50 um array. Signal routing uses M1 to M7 only.
- 16 scan chains, each within one clock domain. ``scan_en`` also drives the
  test enable of every clock gate. A chain may hold lockup latches, which
  pass a bit on within the same shift cycle, so a chain's length in shifts is
  its count of flops. The scan chain file of each revision lists the order,
  latches included.

Revisions
---------

Three revisions of the block ship. The base revision (``redm``) has the
round-robin arbiter. The guarded revision (``redm_eco``) adds the starvation
guard of the late change, built as an ECO on the base's routed database. The
metal-only revision (``redm_meco``) adds the flag mask on spare cells of the
guarded layout, in metal alone. They are drop-in equivalents at the boundary:

- The ports, pin shapes and places, the outline (286.848 x 179.280 um), the
  supply pins, the macros and the clock tree are the same in all three.
- The lane beats carry the same candidates with the same contents. In the
  guarded and metal-only revisions the guarded arbiter grants in another
  order, so the beats come in other cycles, and the demodulator's
  blind-decode schedule must be taken from the reference model with its
  guard option.
- Packet type 7 (flag mask) is accepted only by the metal-only revision. The
  base and guarded revisions discard it and set ``cfg_error``.
- Scan chains: the base has 14 ``core_clk`` chains of 1,372 or 1,373 flops and
  2 ``fft_clk`` chains of 1,299 and 1,300. The guarded revision adds one count
  flop to ten ``core_clk`` chains, and the metal-only revision keeps the
  guarded chains, with the used spare flops under their registers' names.
  Each revision's scan chain file lists its order, which the test program's
  patterns must follow.

``make handoff`` builds the views of the three revisions from their final
layouts and reads each back: the base's into ``build/handoff``, the guarded
revision's into ``build/eco/handoff`` and the metal-only revision's into
``build/meco/handoff``. Each revision's Liberty, SPEF and netlist must be used
together and never mixed. ``make view-compare`` compares the first table
entry of every arc of the views (5,228 entries a corner). In the views of
commit e2a1dee (runs block-start, block-start-eco and meco-bs-7) every entry
not listed below is equal to within 0.5 ps.

================================= ============================== ==============================
arcs                              guarded against base           metal-only against guarded
================================= ============================== ==============================
``core_clk`` minimum period       +38.2 ps at SS (1,000.8 ps),   equal
                                  +4.2 ps at FF
``pdsch_data`` clock to output    53 pins, -6.5 to +14.1 ps at   equal
                                  SS, 46 pins, -3.4 to +7.0 ps
                                  at FF
``scan_out`` clock to output      7 pins, -2.2 to +2.3 ps at SS  equal
``status_valid`` clock to output  up to +59.7 ps at SS and       up to +0.9 ps at SS
                                  +33.1 ps at FF
``cfg_ready`` clock to output     up to +86.6 ps at SS and       equal
                                  +33.3 ps at FF
``fft_data`` setup and hold       2 pins, setup up to +32.5 ps   equal
                                  and hold down to -28.1 ps at
                                  SS
``status_flags`` clock to output  equal                          2 pins, up to +93.0 ps at SS
                                                                 and +36.6 ps at FF
``status_event`` clock to output  equal                          up to +7.7 ps at SS
``cfg_*`` setup and hold,         equal                          up to 1.4 ps
``scan_in`` hold
================================= ============================== ==============================

The minimum period of the timing models leaves out the removal of clock
reconvergence pessimism, so it reads 13 to 21 ps above the period less the
sign-off's setup slack: 962.7 ps at SS for the base (+67.6 ps of slack in
run block-start-signoff), 1,000.8 ps for the guarded revision (+37.2 ps) and
1,000.8 ps for the metal-only revision (+37.2 ps in run
block-start-meco-signoff).
