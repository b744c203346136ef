--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -101,7 +101,7 @@
 - the previous packet has been applied completely (a load's last word written, a register
   written, a clear finished);
 - a READBACK's memory read has landed in the reply buffer, and, for a READBACK header, the
-  reply buffer is empty.
+  reply buffer is empty and no earlier READBACK is still on its way to it.
 
 After the last beat of a REG_WRITE, a load, a dropped FRAME or a packet discarded whole, accepted
 in cycle L, a waiting header is accepted in cycle L + 2 or, for a load, 4 cycles after the beat
@@ -118,8 +118,30 @@
 
 With ``m_axis_tready`` high, the longest time that a header is held is one FRAME with
 adaptation (4,200 cycles at 16 lanes, 7,300 at 8 lanes, counted from its header) plus a clear
-(1,024 cycles) if a CLEAR came first. A READBACK header also waits while the reply buffer holds a
-reply that has not been sent, which lasts as long as the mixer holds ``m_axis_tready`` low.
+(1,024 cycles) if a CLEAR came first. A READBACK header also waits until the earlier reply has
+been sent, which lasts as long as the mixer holds ``m_axis_tready`` low.
+
+READBACK headers
+----------------
+
+Cycles are counted from t0, in which a READBACK header is accepted. A register READBACK (space 0
+or 3) is decoded in t1 and its reply is in the reply buffer from t2. A memory READBACK (space 1 or
+2) keeps the engine busy until t5, and its word is in the reply buffer from t6, so a header of
+another type first offered in t1 to t5 is accepted in t6. The reply leaves the buffer when its
+last beat is accepted, and the buffer is empty from the next cycle.
+
+While a reply is on its way to the buffer or in it, and in the cycle after its last beat is
+accepted, ``s_axis_tready`` stays low at a READBACK header. A header of another type that finds the
+engine otherwise idle is accepted in the cycle after it is first offered, because ``s_axis_tready``
+comes from a flip-flop. After a register READBACK, a header of another type offered in t1 is
+therefore accepted in t2, as in release 1.1, and one first offered in t2 is accepted in t3, one
+cycle later than in release 1.1.
+
+A READBACK header that is offered in the cycle in which the earlier reply's last beat is
+accepted, or that has waited up to that cycle, is accepted two cycles later. With
+``m_axis_tready`` high, a READBACK header offered in t1 is accepted in t7 behind a register
+READBACK and in t11 behind a memory READBACK, which is the longest wait. A register reply that
+waits for an anti-noise packet that has started moves it to t10 (bench test ``readback_pair``).
 
 The reply header echoes bits 12:0 of the READBACK header as received, in every space.
 
@@ -349,4 +371,6 @@
 1.0     First release.
 1.1     ECO 1: a committed FRAME with missing mic beats clears ``CTRL.adapt_en``
         (`FRAME`_, `Registers`_).
+1.2     ECO 2: a READBACK header also waits while an earlier READBACK is on its way
+        to the reply buffer, so that no reply replaces another (`READBACK headers`_).
 ======= =========================================================================
