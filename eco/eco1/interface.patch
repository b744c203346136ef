--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -141,7 +141,7 @@
 TLAST on reference beat 8 or on     Committed. The anti-noise packet is sent. The missing mic
 mic beats 1 to 3                    samples of frame n are written as 0 in the mic history. The
                                     adjoint filter and the tap update are skipped for this frame.
-                                    MIC_ERRORS counts it.
+                                    MIC_ERRORS counts it, and CTRL.adapt_en is cleared.
 TLAST on mic beat 4                 Committed normally.
 No TLAST on mic beat 4              Committed normally, with all four mic beats. The beats after
                                     mic beat 4 are accepted and discarded up to and including the
@@ -152,6 +152,11 @@
 mic beats arrived. The adjoint filter waits for the mic beats; they may arrive at any time after
 the commit.
 
+A committed frame with missing mic beats (a mic fault) clears ``CTRL.adapt_en`` in the cycle in
+which MIC_ERRORS counts it. Later frames then do not adapt until the host writes CTRL again.
+``CTRL.leak_en``, MU, LAMBDA and the counters are not changed by the clear, and the faulty frame
+itself is handled as the table above gives.
+
 REG_WRITE
 ---------
 
@@ -261,7 +266,8 @@
 ======= ============ ===== ======= =============================================================
 Address Name         Width Reset   Function
 ======= ============ ===== ======= =============================================================
-0x00    CTRL         2     0       bit 0 adapt_en: adaptation on; bit 1 leak_en: leakage on
+0x00    CTRL         2     0       bit 0 adapt_en: adaptation on, cleared by a mic fault
+                                   (see `FRAME`_); bit 1 leak_en: leakage on
 0x01    MU           5     0       Step shift (0..31)
 0x02    LAMBDA       5     0       Leakage shift (0..31)
 0x10    FRAMES       16    0       Committed frames (read only)
@@ -330,3 +336,17 @@
   makes the outcome defined.
 - Each single-port memory is read or written, never both, in one cycle. Since headers wait for
   the idle engine, a load, clear or readback never meets a pass on a memory.
+- A REG_WRITE is never applied in the cycle in which a mic fault clears ``CTRL.adapt_en``,
+  because headers wait for the idle engine and packets are applied in stream order. If the two
+  met, the clear would win.
+
+Change history
+==============
+
+======= =========================================================================
+Release Change
+======= =========================================================================
+1.0     First release.
+1.1     ECO 1: a committed FRAME with missing mic beats clears ``CTRL.adapt_en``
+        (`FRAME`_, `Registers`_).
+======= =========================================================================
