=========================
Interface: header cycles
=========================

The interface document left open the cycles in which a waiting header is taken after a FRAME that
does not adapt, after a CLEAR, after a memory READBACK, after a packet that starts no pass and in
the cycle after a reply's last beat, and the cycle in which a frame's anti-noise meets the egress
buffer. We ran these cases at the ports to fix the words, and changed documents only.

What was run
============

A probe testbench of the ports, written for this purpose and not kept in the repository, drove
the engine in the simulator with the kit's SRAM models at 16 and at 8 lanes, on the RTL of commit
08d600b: release 1.0 (``rtl/``), the sources patched for release 1.1 and 1.2 (``make eco1-src
eco2-src``) and the low-power RTL (``build/anc_engine_lp/src``). Cycle k ends at rising edge k, a
beat is accepted in the cycle at whose edge TVALID and TREADY are both high, C is the cycle in
which a FRAME's 8th reference beat is accepted, and the waiting header was offered from the cycle
after the packet's last beat. ``CTRL.adapt_en`` was 0, so no FRAME adapted. The four RTL gave the
same cycles in every case, and the two lane counts differ only in the pass, 16,384 / LANES.

Results
=======

=============================================================== ===============================
Case                                                            Waiting header accepted
=============================================================== ===============================
FRAME with its mic beats, egress free                           C + 1,038 (16), C + 2,062 (8)
Mic beats sent late, last in M                                  M + 4
Mic fault ending on mic beat 3, 2, 1, sent late, last in M      M + 5, M + 6, M + 7
Mic fault ending on reference beat 8                            C + 1,038 (16), C + 2,062 (8)
Mic fault on beat 2, last mic beat C + 1,029 to C + 1,041       C + 1,038, then M + 6
Over-long FRAME after late mic beats, tail of 1 and 5 beats     L + 3 (M + 4), L + 2
CLEAR accepted in t0                                            t0 + 1,026
Reset                                                           edge 1,026 after the rise
REG_WRITE, dropped FRAME, unknown type, load ending on its      L + 2
header, tail of a REG_WRITE, load, READBACK or CLEAR
Load whose last beat completes a word (1 or 2 words, or early)  L + 4
Load ending on a half word after a word in L - 1                L + 3
Load ending on the first half of its first word                 L + 2
Load with a 1-beat tail after its last word                     L + 3
Memory READBACK (space 1, 2) in t0, header offered t1 to t5     t6
Memory READBACK in t0, header first offered in t6, t7, t8       t7, t8, t9
=============================================================== ===============================

The anti-noise header was first offered in C + 1,039 and its last beat accepted in C + 1,043 at
16 lanes (C + 2,063 and C + 2,067 at 8), and a memory READBACK's reply in t7 and t9. After a
register READBACK in t0, whose reply's last beat was accepted in L = t5:

=============== ==================================== ====================================
First offered   REG_WRITE accepted                   READBACK accepted
=============== ==================================== ====================================
L - 1           L                                    L + 2
L               L + 1                                L + 2
L + 1           L + 2                                L + 2
L + 2           L + 2                                L + 2
L + 3           L + 3                                L + 3
=============== ==================================== ====================================

With the anti-noise of an older frame waiting behind a reply that was held on the port, and
``m_axis_tready`` high from C + 1,032 to C + 1,037 (16 lanes), the older packet was sent and the
new one discarded up to C + 1,035, and the new one replaced it from C + 1,036 (C + 2,059 and
C + 2,060 at 8 lanes). With the older packet started and held, the new one was discarded when the
older packet's last beat was accepted in R = C + 16,384 / LANES + 14 or later, and sent when it
was accepted in R - 1.

Diagnosis
=========

The rule that the new words state: the anti-noise is ready in R = C + 16,384 / LANES + 14, and
the egress rules act on the ports as they are in R. After a FRAME that does not adapt, the
waiting header is taken in R or later, 4 cycles after the 4th mic beat, one more cycle for each
mic beat that a mic fault leaves out, and 2 cycles after the last beat of a discarded tail. The
same measure of 2 cycles after the last beat, or 4 after the beat that completed a load's last
word, gives every packet that starts no pass. Two shorter rules fail on these cases: taking a mic
fault as a complete frame (4 cycles after its last mic beat) is 1 to 3 cycles early when its mic
beats come late, and L + 3 for every load that ends on a half word is one cycle late for a load
that ends on the first half of its first word.

Fix
===

doc/interface.rst (*Accepting a header*, *CLEAR*, *Egress packets*) and ECO 2's part of it,
*READBACK headers* (``eco/eco2/interface.patch``, regenerated with ECO 1's so that both apply
without offset or fuzz), state these cycles. The integration notes, the README and the comment in
the functional constraints now say that the ``rst_n`` bound times the release at the
synchronizer's recovery check (``RESET_B`` of ``sg13g2_sdfrbpq_1`` has recovery and removal
checks on its rising edge only in the kit's Liberty) and that the assertion has no timing
requirement. That change is a comment, and a CI dry run on a clean clone of 611edd0 rebuilt the
final DEFs of releases 1.0 to 3.0 to their recorded digests (runs/ci.rst).

Not checked
===========

- FRAMEs that adapt were not run here; the document's rule for them (last tap write in t, header
  in t + 1) stands as before.
- Releases 1.0 and 1.1 gave the READBACK cycles above as well, but only ECO 2's part of the
  document has a *READBACK headers* section, so the two rules on READBACK stand there alone.
- No bench test holds these cycles, and the probe is not in the repository, so a later change of
  the RTL could move them without a failing test.

Egress: a packet waiting behind another
=======================================

The document gave no cycle for the header of a packet that waits behind another on the egress,
and that cycle decides whether an anti-noise packet held behind a reply has started when the next
result is ready in R. A second probe of the ports (not kept in the repository) ran the RTL of
commit dbb3583 as above: release 1.0, the sources of 1.1 and 1.2 and the low-power RTL, at 16 and
8 lanes, ``CTRL.adapt_en`` 0.

- Case A: a register READBACK, then FRAMEs a1 and a2, with ``m_axis_tready`` low until the
  reply's 3 beats are accepted ending in R + d (R of frame a2), and high after. The anti-noise of
  a1 waits behind the started reply.
- Case B: the anti-noise of a FRAME started and held, a register READBACK behind it, and
  ``m_axis_tready`` high, or random, from t0 + 10 to t0 + 12.
- Case C: READBACK, FRAME, READBACK, FRAME, READBACK with ``m_axis_tready`` random from reset,
  three seeds.

======== ============================================== ==============================
d        Header of a1's anti-noise first offered        Sent; EGRESS_DROPS read after
======== ============================================== ==============================
-3 to -1 R + d + 1, one cycle after the reply's last    a1; 1
         beat
0 to 2   (replaced in R)                                a2, header R + d + 1; 1
======== ============================================== ==============================

In all 18 cases in which a packet waited behind another (6 in A, 6 in B, 3 of them with random
``m_axis_tready``, and 6 in C), its header was first offered in the cycle after the other's last
beat was accepted. The eight runs printed the same cycles apart from the cycle numbers, and 8
lanes differed from 16 only in R. The document's words are those of that rule (*Egress packets*,
doc/interface.rst, which holds for every release, since ECO 1 and ECO 2 change ``ing_stream``
only and the low-power RTL adds a clock gate on the egress data register). The arbitration in
``rtl/egr_stream.sv`` registers the next header at the edge at which the last beat is accepted.
A memory READBACK's reply behind an anti-noise packet was not run.
