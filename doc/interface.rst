REDM interface specification
============================

This note gives everything that can be seen at the ports of ``redm``: the
ports, the configuration packets, the status reports and flags, the stream
handshakes, the behaviour under reset and the outcome wherever two requests
meet on one address or resource. A testbench written from it alone must be
able to predict every output transaction. The internal rules behind it are in
the REDM specification.

Ports
-----

All ports are registered inside the block except ``scan_en``, ``scan_mode``,
the resets, ``pdcch_ready`` and ``pdsch_ready`` (which drive the load enable
of their output registers directly).

============================ ===== ========= ============================================
port                         dir   clock     function
============================ ===== ========= ============================================
``core_clk``                 in              983.04 MHz
``core_rst_n``               in    async     core reset, active low
``fft_clk``                  in              491.52 MHz, asynchronous to ``core_clk``
``fft_rst_n``                in    async     FFT-side reset, active low
``fft_valid``                in    fft_clk   an RE is present
``fft_first``                in    fft_clk   first RE of a carrier-symbol block
``fft_carrier[1:0]``         in    fft_clk   carrier of the block
``fft_slot[4:0]``            in    fft_clk   slot number 0 to 19 within the frame
``fft_symbol[3:0]``          in    fft_clk   OFDM symbol 0 to 13 within the slot
``fft_data[127:0]``          in    fft_clk   antenna a: I in 32a+15:32a, Q in 32a+31:32a+16
``cfg_valid``                in    core_clk  configuration word valid
``cfg_ready``                out   core_clk  word accepted when both are high
``cfg_first``                in    core_clk  first word of a packet
``cfg_last``                 in    core_clk  last word of a packet
``cfg_data[31:0]``           in    core_clk  configuration word
``status_valid``             out   core_clk  one-cycle report strobe
``status_event[2:0]``        out   core_clk  report code (below)
``status_carrier[1:0]``      out   core_clk  carrier of the reported occasion
``status_count[1:0]``        out   core_clk  occasion count of the reported occasion
``status_flags[7:0]``        out   core_clk  sticky error flags (below)
``pdcch_valid[4:0]``         out   core_clk  lane i carries aggregation level 2^i
``pdcch_ready[4:0]``         in    core_clk  demodulator accepts the beat
``pdcch_first[4:0]``         out   core_clk  first RE of a candidate
``pdcch_last[4:0]``          out   core_clk  last RE of a candidate
``pdcch_cand[29:0]``         out   core_clk  lane i in 6i+5:6i, candidate number 0 to 35
``pdcch_occ[19:0]``          out   core_clk  lane i in 4i+3:4i, carrier in 4i+3:4i+2,
                                             occasion count in 4i+1:4i
``pdcch_data[319:0]``        out   core_clk  lane i in 64i+63:64i, rounded RE
``pdsch_valid``              out   core_clk  PDSCH RE valid
``pdsch_ready``              in    core_clk  equalizer accepts the beat
``pdsch_first``              out   core_clk  first forwarded RE of a block
``pdsch_dmrs``               out   core_clk  RE lies in a DMRS symbol
``pdsch_carrier[1:0]``       out   core_clk  carrier
``pdsch_symbol[3:0]``        out   core_clk  symbol
``pdsch_data[127:0]``        out   core_clk  the RE as received
``scan_en``                  in              scan shift enable, also ICG test enable
``scan_mode``                in              test mode, bypasses the reset synchronizers
``scan_in[15:0]``            in              scan chain inputs
``scan_out[15:0]``           out             scan chain outputs, free in functional mode
============================ ===== ========= ============================================

Streams
-------

Every stream uses valid and ready. A beat moves in a cycle where both are
high. While valid is high and ready low, the beat and its tags hold. The block
never withdraws a beat.

FFT input
~~~~~~~~~

The FFT port has no ready. The FFT delivers one carrier-symbol block at a
time, its REs in rising subcarrier order, starting with ``fft_first``. The
subcarrier index counts from 0 at ``fft_first``, and RB ``k / 12`` is the
carrier's RB. ``fft_carrier``, ``fft_slot`` and ``fft_symbol`` are read with
``fft_first`` and hold for the block. The block absorbs one RE in every
``fft_clk`` cycle as long as every block holds at least one RB (12 REs). Each
block start costs the core a few cycles, so a run of shorter blocks at the
full rate can overflow the input FIFO; the lost REs are then flagged as
``fifo_overflow``.

PDCCH lanes
~~~~~~~~~~~

Lane ``i`` carries every candidate of aggregation level ``2^i`` of each
gathered occasion, in candidate order. A candidate is ``54 * 2^i`` beats, in
the order of TS 38.211 clause 7.3.2.5 (frequency first, then time, over the
candidate's data REs). ``pdcch_first`` marks its first beat and ``pdcch_last``
its last. ``pdcch_cand`` and ``pdcch_occ`` hold for the whole candidate.
Occasions are gathered one at a time, so a lane never interleaves two
candidates. The data is each 16-bit component ``v`` rounded to
``clamp((v + 128) >>> 8, -128, 127)``, antenna ``a`` with I in
``16a+7:16a`` and Q in ``16a+15:16a+8``.

Candidates are numbered 0 to 35 in the order of aggregation levels 1, 2, 4, 8
and 16, and within a level search-space set 0's candidates before set 1's.
Candidate ``m`` of a set at level ``AL`` with ``M`` candidates starts at CCE
``AL * ((Y + floor(m * NCCE / (AL * M))) mod floor(NCCE / AL))`` of the
CORESET, with ``Y`` as in TS 38.213 clause 10.1 (``Y = 0`` for a common set,
``Y(-1) = RNTI`` and ``A`` from the CORESET id for a UE-specific set, ``k``
the command's slot) and ``n_CI = 0``. The CCE-to-REG mapping is that of
TS 38.211 clause 7.3.2.2 with the CORESET's bundle size, interleaver size and
shift. REG numbering counts only the RBs whose bitmap bit is set.

PDSCH
~~~~~

REs are forwarded unchanged in arrival order. ``pdsch_first`` marks the first
forwarded RE of each carrier-symbol block. ``pdsch_dmrs`` is set when the RE's
symbol is a DMRS symbol of a command that covers it. An RE is PDSCH when an
active command covers its symbol and RB and no rate-matching pattern selected
by that command covers it. Occasions never change PDSCH tagging, so the
controller covers an overlapping CORESET with a rate-matching pattern.

The PDSCH output buffer holds 16 REs, counting the one on the port. A PDSCH RE
is dropped when the buffer holds 16 REs at the start of the cycle in which the
RE reaches it (a beat leaving in that cycle does not make room). Every later
PDSCH RE of the same block is then dropped too, and flag ``pdsch_drop`` is
set. The next block is forwarded normally. With the buffer empty,
``pdsch_ready`` may stay low for 16 core cycles without a loss. A longer stall
may drop REs, and the point at which it does depends on the input FIFO's fill.
PDCCH traffic is never affected by ``pdsch_ready``.

Configuration packets
---------------------

A packet is one or more words. Its first word has ``cfg_first`` set and
carries the type in bits 31:28. Its last word has ``cfg_last`` set. Fields not
listed must be zero. ``cfg_ready`` is low during core reset and while the
occasion queue (4 commands) or the PDSCH command table (8 commands) is full.
Every packet type then waits, table writes included.

==== ================== ===== =====================================================
type packet             words fields
==== ================== ===== =====================================================
1    CORESET entry      3     w0: 3:0 CORESET id.
                              w1: frequency bitmap 31:0 (bit i covers RBs 6i to 6i+5).
                              w2: 12:0 bitmap 44:32, 14:13 duration (1 to 3),
                              15 interleaved, 17:16 bundle size L (0: 2, 1: 3, 2: 6),
                              19:18 interleaver size R (0: 2, 1: 3, 2: 6),
                              28:20 shift index (0 to 274)
2    search-space entry 2     w0: 3:0 search-space id.
                              w1: 0 common, 7:4 M for AL 1, 11:8 AL 2, 15:12 AL 4,
                              19:16 AL 8, 23:20 AL 16 (each 0 to 8)
3    rate-matching      2     w0: 1:0 pattern index.
     pattern                  w1: 8:0 first RB, 17:9 RB count, 31:18 symbol bitmap
                              (bit 18 + l: symbol l of the slot)
4    occasion command   2     w0: 27:26 carrier, 25:21 slot (0 to 19), 20:17 first
                              CORESET symbol (0 to 13), 16:13 CORESET id, 12:9 set 0
                              id, 8:5 set 1 id, 4 set 1 present.
                              w1: 15:0 RNTI
5    PDSCH command      3     w0: 27:26 carrier, 25:21 slot, 20:17 first symbol,
                              16:13 length (1 to 14), 3:0 rate-matching pattern mask.
                              w1: 8:0 first RB, 17:9 RB count.
                              w2: 13:0 DMRS symbol bitmap (bit l: symbol l of
                              the slot)
6    clear flags        1     w0: 7:0 flags to clear
7    flag mask          1     w0: 7:0 flags to mask (metal-only revision only)
==== ================== ===== =====================================================

- Tables and the clear take effect when the last word is accepted.
- A command copies the table entries that it names when its last word is
  accepted. A later write to those entries does not change it.
- A packet with an unknown type, a wrong number of words, a first symbol plus
  length beyond 14, or any field out of the ranges above is discarded and sets
  ``cfg_error``. A word with ``cfg_first`` set in the middle of a packet
  discards the unfinished packet (``cfg_error``) and starts a new one.
- After a core reset, words are discarded until one with ``cfg_first``.

Occasions
~~~~~~~~~

Each accepted occasion command gets the next occasion count of its carrier
(2 bits, from 0 after reset). It ends in exactly one report. The controller
must not send a command for a carrier until the command of that carrier
accepted four commands earlier has been reported, so that the count names one
occasion. Commands are taken in acceptance order.
Four occasion contexts hold occasions from candidate generation to their
report; a command's candidate generation starts when it is at the head of the
queue and a context is free, and takes at most 2,000 core cycles. A command
applies only in its own slot.

Block times are ``T = 14 * slot + symbol`` modulo 280, and a time ``A`` is
past ``B`` when ``(A - B) mod 280`` lies in 1 to 139. At the start of each
block of carrier ``c``, slot ``s``, symbol ``l``:

- An ARMED occasion that has not stored every RE ends as DROPPED once its last
  CORESET symbol has started in an earlier block or its time is past.
- A pending occasion of carrier ``c`` with slot ``s`` and first symbol ``l``
  is ARMED if the ring has room for all its used CCEs and carrier ``c`` has
  fewer than two ARMED occasions, else it is SKIPPED. Occasions that start
  together are taken in acceptance order.
- A pending occasion of any carrier whose first CORESET symbol time is past
  is MISSED.

Because times wrap every frame, a command must name a first CORESET symbol
at most 140 symbol times (10 slots) ahead of the stream, or it is taken as
past and MISSED. For the same reason, if the FFT stream stops for more than
half a frame (after an FFT reset, say) while a command is pending, the command
can be armed one frame late; the controller must then reset the core or let
such commands end before it sends new ones.

An ARMED occasion that has stored every data RE of its used CCEs closes and
is gathered. Occasions are gathered one at a time in arming order, and each
gathered occasion is reported DONE when its last RE has been read from the
grid, before the lanes have drained it. The ring holds ``NB * 256 / 54`` CCEs
(75 at ``NB = 16``). The layer-1 controller must keep the used CCEs of all
occasions that are ARMED or not yet gathered at the same time within that
figure, and at most two overlapping occasions per carrier.

A command is REJECTED when it has no candidate, more than 36 candidates, uses more than 56
CCEs, has a level whose ``AL`` exceeds the CORESET's CCEs while it has
candidates there, names a CORESET with an empty bitmap, CORESET symbols beyond
13, a bundle size not allowed for its duration (2 or 6 for 1 or 2 symbols, 3
or 6 for 3 symbols, 6 when not interleaved), or, when interleaved, a REG
bundle count that is not a multiple of the interleaver size.

PDSCH commands
~~~~~~~~~~~~~~

A PDSCH command is active for the blocks of its carrier and slot. It covers
symbols ``first`` to ``first + length - 1`` and RBs ``first RB`` to
``first RB + count - 1``, less the REs of each rate-matching pattern in its
mask (pattern RBs in the pattern's symbols). A command leaves the table at the
first block start, of any carrier, whose time is past symbol 13 of its slot.
If no block of its carrier and slot started before that, it sets
``pdsch_missed``. A command accepted during a block of its carrier and slot
applies from the next block.

Status
------

``status_valid`` is high for one cycle per report. Reports come one per
cycle. The block never drops a report.

===== ========== ===========================================================
code  event      meaning
===== ========== ===========================================================
0     DONE       every candidate read from the grid
1     DROPPED    an RE of a used CCE was lost (FIFO overflow or gap)
2     ABORTED    an FFT reset cut the REs of the ARMED occasion
3     SKIPPED    no ring room, or two occasions of its carrier already ARMED
4     MISSED     its start passed before candidate generation finished
5     REJECTED   the command failed a check of candidate generation
===== ========== ===========================================================

===== ====================== ==============================================
flag  name                   set by
===== ====================== ==============================================
0     ``fifo_overflow``      an RE arrived with the input FIFO full
1     ``pdsch_drop``         a PDSCH RE was dropped
2     ``cfg_error``          a configuration packet was discarded
3     ``pdsch_missed``       a PDSCH command's slot passed before it started
4     ``occasion_skipped``   a SKIPPED report
5     ``occasion_rejected``  a REJECTED report
6     ``occasion_missed``    a MISSED report
7     ``occasion_lost``      a DROPPED or ABORTED report
===== ====================== ==============================================

Flags are cleared by a clear packet or a core reset. A flag set in the same
cycle as its clear stays set. ``status_flags`` is a register. A clear and the
``cfg_error`` of a discarded packet show from the second ``core_clk`` edge
after the accepting edge of the packet's last word, and a report's flag rises
on the edge that ends its ``status_valid`` cycle. The cycle in which
``fifo_overflow``, ``pdsch_drop`` and ``pdsch_missed`` rise is free.

In the metal-only revision, a flag mask packet (type 7) loads an 8-bit mask
when its word is accepted, at the edge at which a clear would act. A flag whose
mask bit is set is not raised by its event from the next cycle on. A flag that
is already set stays set until cleared, and a masked event in the cycle of its
flag's clear leaves the flag clear. In the base and guarded revisions, type 7
is an unknown type and sets ``cfg_error``.

A core reset clears the mask, so the controller must send the mask packet
again as its first packet after every core reset. Events before the mask is
loaded raise their flags as usual. The first word after a core reset can be
accepted on the fifth rising edge of ``core_clk`` after ``core_rst_n`` rises
(the sixth if a reset synchronizer resolves late), and a mask accepted then
masks events whose flags would rise from the eighth edge on (the ninth if it
is accepted on the sixth). An FFT reset alone leaves the mask in
place, so a mask meant to cover an FFT-only restart must be accepted before
``fft_rst_n`` falls. An FFT restart of at least the minimum pulse does not
raise ``fifo_overflow`` by itself.

Resets
------

Each reset input is synchronized by two flops in every domain that it resets
(``core_rst_n`` in both, ``fft_rst_n`` in the ``fft_clk`` domain alone), so its
effect begins on the second or third rising edge of that domain's clock after
the input falls, and ends likewise after it rises. The minimum pulse on either
input is 8 ``fft_clk`` cycles. In ``scan_mode`` the inputs act directly.

================= =============================================================
reset             effect at the ports
================= =============================================================
``core_rst_n``    ``cfg_ready``, ``status_valid``, ``status_flags``, every
                  ``pdcch_valid`` and ``pdsch_valid`` go low. Every table,
                  queue, occasion and flag is cleared and the ring is empty.
                  REs at the FFT port are discarded during the reset and until
                  the next ``fft_first``. Configuration words are discarded
                  until the next ``cfg_first``. Occasion counts restart at 0.
``fft_rst_n``     REs sampled before the reset acts (up to the second or third
                  ``fft_clk`` edge after the fall) are processed as usual,
                  and their block ends after them. Later REs are discarded
                  during the reset and until the next ``fft_first`` after
                  it.
                  Every ARMED occasion that those REs do not complete is
                  reported ABORTED and its slots released in arming order.
                  Occasions already closed are gathered and reported DONE.
                  Tables, queued commands, the PDSCH buffer and the lanes are
                  not affected.
================= =============================================================

No port accepts a transfer while the logic behind it is in reset:
``cfg_ready`` and the ``valid`` outputs are forced low by the synchronized
reset in the cycle it asserts. The first configuration word can be accepted
in the first cycle after ``cfg_ready`` rises. REs that have not come out
when the reset acts are lost with the FIFO and the PDSCH buffer. With
``pdsch_ready`` high and every block of at least 12 REs, these are at most
the REs sent in the last 11 ``fft_clk`` cycles before ``core_rst_n`` falls,
so the block they belong to may be cut short; after a run of shorter
blocks, every RE still in the input FIFO may be lost as well. The first
reset after power-up must include ``core_rst_n``.

Where requests meet
-------------------

================================================ =====================================
case                                             outcome
================================================ =====================================
writer and an engine want one bank in a cycle    the writer; the engine retries later
several engines want one bank in a cycle         round robin per bank (specification); in
                                                 the guarded revision starved engines first
two ARMED occasions own one RE                   stored once for each
an RE of an ARMED CORESET inside a PDSCH         stored and forwarded, unless a
allocation                                       selected pattern excludes it
two PDSCH commands cover one RE                  forwarded once, DMRS if either says so
two occasions of one carrier start together      armed in acceptance order while room and
                                                 the two-per-carrier limit allow
a table write while a command that uses it is    the command keeps its copied values
queued
an occasion's candidates ready within a few      it is armed at that block start or MISSED
cycles of its first block's start                at the next; the order is free
a gather that ends within a cycle of a block     its slots count for that block start's
start whose arming needs them                    arming or not; the order is free
a flag set and cleared in one cycle              set
several occasions end in one cycle               reported one per cycle, lowest context
                                                 first; order between them is free
``cfg_first`` inside a packet                    old packet discarded, new one starts
================================================ =====================================
