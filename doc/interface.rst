=====================
anc_engine interface
=====================

The engine takes one ingress stream and drives one egress stream, both AXI4-Stream with 32-bit
data, on the single clock ``clk_core``. Everything that can be seen at the ports is fixed here,
fully enough to build a checker from. Cycle counts are in ``clk_core`` cycles. A beat is
*accepted* in a cycle in which its ``TVALID`` and ``TREADY`` are both high at the rising edge.

Ports
=====

============== ===== ====== ==========================================================
Port           Dir   Width  Function
============== ===== ====== ==========================================================
clk_core       in    1      Core clock, 110.592 MHz (period 9.0422 ns)
rst_n          in    1      Reset, active low, asserted asynchronously
s_axis_tdata   in    32     Ingress data
s_axis_tvalid  in    1      Ingress data valid
s_axis_tlast   in    1      Ingress last beat of a packet
s_axis_tready  out   1      Ingress ready (from a flip-flop)
m_axis_tdata   out   32     Egress data (from flip-flops)
m_axis_tvalid  out   1      Egress data valid (from a flip-flop)
m_axis_tlast   out   1      Egress last beat of a packet (from a flip-flop)
m_axis_tready  in    1      Egress ready
scan_en        in    1      Scan shift enable; also the test enable of every clock gate
test_mode      in    1      Test mode; bypasses the reset synchronizer
scan_in        in    16     Scan chain inputs
scan_out       out   16     Scan chain outputs (driven low in the RTL; the chains are
                            stitched in the layout)
============== ===== ====== ==========================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` is ignored.

Number formats
==============

References x, mic errors e, model taps S, filtered errors f and anti-noise y are Q1.15 (16-bit
two's complement, value/32768). Controller taps w are Q1.31. In a 32-bit beat that carries two
16-bit samples, the lower-numbered sample is in bits 15:0.

Reset and clear
===============

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer, so the
engine leaves reset on the second rising edge of ``clk_core`` after ``rst_n`` rises (with
``test_mode`` high the synchronizer is bypassed). The minimum reset pulse is 2 cycles of
``clk_core`` with the clock running; a shorter pulse is not supported. Reset returns every
register to the value given in `Registers`_, empties both streams' buffers, and discards any
packet in progress on either stream: an egress packet cut by reset is not completed, and an
ingress packet cut by reset is not resumed.

Packet boundaries after a reset of this block alone
---------------------------------------------------

The engine cannot find a packet boundary in a stream that was cut in the middle, because tap
and model words are arbitrary 32-bit values. The neighbours must therefore restart their
streams with the engine: ``rst_n`` of this block is also the stream reset of the sensor hub's
ingress port and of the output mixer's egress port, so that after it the hub's first beat is a
header and the mixer expects a header. The SoC integration notes repeat this rule.

After reset the engine clears its memories: every tap, model and history word is written to
zero, which takes 1,024 cycles. ``s_axis_tready`` stays low until the clear's last write cycle
and is high in that cycle, so a header can be accepted on the 1,026th rising edge of
``clk_core`` after ``rst_n`` rises, counting the first edge after the rise as edge 1. Such a header is decoded after the clear has ended. The
same clear runs on a ``CLEAR`` packet. A clear does not change the registers, the status
counters or the frame index.

Ingress packets
===============

The engine takes packets one at a time, in stream order. Every packet begins with a header
beat, whose bits 31:28 give its type.

========== ====== ============================== =====================================================
Type       Code   Header fields                  Payload
========== ====== ============================== =====================================================
FRAME      0x1    15:0 frame tag                 8 reference beats, then 4 mic beats (13 beats in all)
REG_WRITE  0x2    23:16 register, 15:0 value     none
MODEL_LOAD 0x3    25:16 word count - 1,          2 beats per word, bits 31:0 first
                  9:0 first word address
TAP_LOAD   0x4    25:16 word count - 1,          2 beats per word, bits 31:0 first
                  12:0 first word address
CLEAR      0x5    none                           none
READBACK   0x6    25:24 space, 12:0 address      none
========== ====== ============================== =====================================================

Header bits that the table does not name are ignored. ``TLAST`` marks the last beat of every
packet.

Accepting a header
------------------

A header is accepted only while the engine is idle. The engine is idle when all of these hold:

- the last tap write of the previous FRAME's update has been made (or, where the frame did not
  adapt, its anti-noise has been handed to the egress buffer: a waiting header is then accepted
  in cycle C + 16,384/LANES + 14, where C is the cycle of the commit, or, if one of these is
  later, 4 cycles after the 4th mic beat, 5, 6 or 7 cycles after the last mic beat of a frame that
  ends on mic beat 3, 2 or 1, or 2 cycles after the last beat of a discarded tail);
- the previous packet has been applied completely (a load's last word written, a register
  written, a clear finished);
- a READBACK's memory read has landed in the reply buffer, and, for a READBACK header, the
  reply buffer is empty.

After the last beat of a REG_WRITE, a load, a dropped FRAME or a packet discarded whole, accepted
in cycle L, a waiting header is accepted in cycle L + 2 or, for a load, 4 cycles after the beat
that completed its last word if that is later.

While the engine is not idle, ``s_axis_tready`` is low at a header position. When the engine
becomes idle, ``s_axis_tready`` rises in the next cycle. After a FRAME that adapts, the last
tap write is in cycle t and ``s_axis_tready`` is high in cycle t + 1 if the next beat is a
header. Payload beats of the packet in progress are accepted whenever the engine can take them,
which for every type above is at once (``s_axis_tready`` high), busy or not.

So a FRAME sees one set of registers, one model and one set of taps, all chosen at its header,
and no memory is read by a pass and written by a packet in the same cycle.

With ``m_axis_tready`` high, the longest time that a header is held is one FRAME with
adaptation (4,200 cycles at 16 lanes, 7,300 at 8 lanes, counted from its header) plus a clear
(1,024 cycles) if a CLEAR came first. A READBACK header also waits while the reply buffer holds a
reply that has not been sent, which lasts as long as the mixer holds ``m_axis_tready`` low.

The reply header echoes bits 12:0 of the READBACK header as received, in every space.

FRAME
-----

A FRAME has a header, 8 reference beats (beat i = {x[2i+1], x[2i]}, i = 0..7) and 4 mic beats
(beat p = {e[2p+1], e[2p]}, p = 0..3), with ``TLAST`` on the 13th beat.

The frame *commits* when its 8th reference beat is accepted. At the commit the frame index n
advances, the 16 references become x[n] in the reference history, and the FIR starts at once;
it never waits for the mic beats.

=================================== ==============================================================
How the FRAME ends                  Outcome
=================================== ==============================================================
TLAST on the header or on reference Dropped: no FIR, no anti-noise, the frame index and both
beats 1 to 7                        histories unchanged. FRAME_DROPS counts it.
TLAST on reference beat 8 or on     Committed. The anti-noise packet is sent. The missing mic
mic beats 1 to 3                    samples of frame n are written as 0 in the mic history. The
                                    adjoint filter and the tap update are skipped for this frame.
                                    MIC_ERRORS counts it.
TLAST on mic beat 4                 Committed normally.
No TLAST on mic beat 4              Committed normally, with all four mic beats. The beats after
                                    mic beat 4 are accepted and discarded up to and including the
                                    one with TLAST. MALFORMED counts it once.
=================================== ==============================================================

A committed frame adapts (adjoint filter and tap update) when ``CTRL.adapt_en`` is 1 and all 4
mic beats arrived. The adjoint filter waits for the mic beats; they may arrive at any time after
the commit.

REG_WRITE
---------

A one-beat packet: bits 23:16 select a register and bits 15:0 are written to it (the register's
width is taken from the low bits). ``TLAST`` must be set on the header. A write to an address
that holds no writable register is ignored. A REG_WRITE header without ``TLAST`` is not applied;
the beats that follow are discarded up to and including the one with ``TLAST``, and MALFORMED
counts it once.

MODEL_LOAD and TAP_LOAD
-----------------------

A load writes ``count`` consecutive 64-bit words, where count is header bits 25:16 plus 1
(1 to 1,024), starting at the header's word address. Each word is sent as two beats, bits 31:0
first. The address wraps within the memory's space: model word addresses run 0 to 1,023, tap
word addresses 0 to 8,191, where bits 12:10 select the tap bank b and bits 9:0 the word.

================================== ===============================================================
How the load ends                  Outcome
================================== ===============================================================
TLAST on beat 2 x count            Every word written.
TLAST earlier (the header          The words completed before TLAST stay written; a half word is
included)                          discarded. LOAD_ERRORS counts it.
No TLAST on beat 2 x count         Every word written; later beats are discarded up to and
                                   including the one with TLAST. MALFORMED counts it once.
================================== ===============================================================

CLEAR
-----

A one-beat packet with ``TLAST`` set. It writes zero to every tap, model and history word
(1,024 cycles); the engine is not idle until it ends. A header waiting behind it is accepted in
the 1,026th cycle after the CLEAR's header is accepted. Without ``TLAST`` on the header it is not
applied, the rest is discarded to ``TLAST``, and MALFORMED counts it.

READBACK
--------

A one-beat packet with ``TLAST`` set. It reads one 64-bit word and queues a reply (see
`Egress packets`_).

===== ==================== ==================================================================
Space Address              Word returned
===== ==================== ==================================================================
0     7:0 register address The register's value in bits 31:0, zero above; 0 for an address
                           that holds no register
1     9:0 model word       The model word
2     12:0 tap word        The tap word of bank bits 12:10, word bits 9:0
3     (none)               Zero
===== ==================== ==================================================================

Without ``TLAST`` on the header it is not applied, the rest is discarded to ``TLAST``, and
MALFORMED counts it.

Other types
-----------

A header of any other type is dropped with all beats up to and including the one with
``TLAST``, and MALFORMED counts it once.

Memory words
============

================ ============================== ======================================================
Memory           Word layout (bits 63:0)        Address
================ ============================== ======================================================
Tap bank b       {w[s][2b+1][k], w[s][2b][k]}   k x 8 + s (k = 0..127 tap, s = 0..7 speaker)
(b = 0..7)
Model            {S[s][4g+3][j], S[s][4g+2][j], s x 128 + g x 64 + j (g = 0..1 mic group,
                 S[s][4g+1][j], S[s][4g][j]}    j = 0..63 lag)
================ ============================== ======================================================

w[s][r][k] is the controller tap from reference r to speaker s at delay k. S[s][m][j] is the
secondary-path model from speaker s to mic m at a lag of j + 1 frames. A tap word that a load
writes or a readback returns is in the layout above. For 8 lanes the tap and model layout is
the same.

Arithmetic
==========

All sums below are exact (no wrap), because each lane's 48-bit accumulator cannot overflow and
the cross-lane reduction is 52 bits wide. round(v) adds 2^22 and shifts right arithmetically
by 23 (round half up); sat16 clamps to -32,768..32,767 and sat32 to -2^31..2^31-1.

Anti-noise of frame n, for speaker s = 0..7::

    y[s] = sat16(round( sum_{r=0..15} sum_{k=0..127} x[r][n-k] * (w[s][r][k] >>> 8) ))

Filtered error of frame n::

    f[s] = sat16(round( sum_{m=0..7} sum_{j=0..63} S[s][m][j] * e[m][n-63+j] * 2^8 ))

which is the half-up rounding of the 16 x 16-bit sum at bit 15.

Tap update of frame n, for every s, r and k::

    g  = (f[s] * x[r][n-64-k]) * 2                      (33 bits)
    w' = sat32( w + (g >>> MU) - (LEAK_EN ? (w >>> LAMBDA) : 0) )

computed without intermediate overflow. A shift of 0 leaves the value unshifted, so LAMBDA = 0
with leakage on subtracts the whole tap. History samples older than the first frame after a
clear are 0. The FIR of frame n uses the taps before frame n's update.

Registers
=========

======= ============ ===== ======= =============================================================
Address Name         Width Reset   Function
======= ============ ===== ======= =============================================================
0x00    CTRL         2     0       bit 0 adapt_en: adaptation on; bit 1 leak_en: leakage on
0x01    MU           5     0       Step shift (0..31)
0x02    LAMBDA       5     0       Leakage shift (0..31)
0x10    FRAMES       16    0       Committed frames (read only)
0x11    FRAME_DROPS  16    0       FRAMEs dropped before their commit (read only)
0x12    MIC_ERRORS   16    0       Committed FRAMEs with missing mic beats (read only)
0x13    LOAD_ERRORS  16    0       Loads that ended early (read only)
0x14    MALFORMED    16    0       Unknown types and over-long packets (read only)
0x15    EGRESS_DROPS 16    0       Anti-noise packets discarded (read only)
======= ============ ===== ======= =============================================================

The counters wrap at 2^16. Only reset clears them.

Egress packets
==============

================= ========================================== =============================
Packet            Header                                     Data beats
================= ========================================== =============================
Anti-noise        0x8 in 31:28, frame tag in 15:0            4 beats, beat i = {y[2i+1],
                                                             y[2i]}; TLAST on the 4th
Readback reply    0x9 in 31:28, space in 25:24, address in   bits 31:0, then bits 63:32;
                  12:0                                       TLAST on the 2nd
================= ========================================== =============================

Header bits not named are 0.

The egress holds one anti-noise packet and one reply. A packet is *started* once its header has
been offered, that is, once ``m_axis_tvalid`` has been high with its header on
``m_axis_tdata``. ``TDATA``, ``TLAST`` and ``TVALID`` never change while ``TVALID`` is high and
``m_axis_tready`` is low, and a started packet is always sent to its end.

- When a frame's anti-noise is ready, it goes into the anti-noise buffer. If the buffer holds an
  anti-noise packet that has not started, the new packet replaces it; if the buffered packet has
  started, the new packet is discarded whole. Either way EGRESS_DROPS counts one. The reduction
  never waits for the egress. The anti-noise of a frame committed in cycle C is ready in cycle
  C + 16,384/LANES + 14. The rules apply to the egress as it is in that cycle: a packet whose
  header is offered in it has started, and one whose last beat is accepted in it is still in the
  buffer. With the egress free, the new header is offered in the next cycle.
- When no packet is being sent, an anti-noise packet goes before a reply. A packet that waits
  behind another has its header offered in the cycle after the other's last beat is accepted.
- A reply that has started is sent to its end before an anti-noise packet starts.
- ``m_axis_tvalid`` stays high between the beats of a packet while data are held, so a packet
  is sent back to back when ``m_axis_tready`` stays high.

Anti-noise latency
==================

With ``m_axis_tready`` held high, the last anti-noise beat of frame n is accepted at most
16,384 / LANES + 40 cycles after the frame's 8th reference beat was accepted (1,064 cycles at
16 lanes, 2,088 at 8), including the case in which a 3-beat reply has just started.

Frame time
==========

At 16 lanes a FRAME that adapts makes its last tap write less than 5,000 cycles after its header
is accepted, provided its mic beats arrive with the reference beats.

Shared resources inside the engine
==================================

These rules are not visible at the ports, but the schedule relies on them.

- Operand register file: 32 entries of 32 bits, 8 read ports and 4 write ports. A write in cycle
  t is read by a read addressed in cycle t + 1. When two write ports write one entry in the same
  cycle, the lowest-numbered port's data are stored. The sequencer never does this; the rule
  makes the outcome defined.
- Each single-port memory is read or written, never both, in one cycle. Since headers wait for
  the idle engine, a load, clear or readback never meets a pass on a memory.
