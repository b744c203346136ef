diff --git a/model/anc_model.py b/model/anc_model.py
index 8878a95..71505d5 100644
--- a/model/anc_model.py
+++ b/model/anc_model.py
@@ -254,7 +254,9 @@ class Engine:
         errors = unpack_pairs(mic_beats)
         self.mic_history[n % MIC_SLOTS] = errors + [0] * (MICS - len(errors))
         if len(mic_beats) < FRAME_MIC_BEATS:
+            # a mic fault stops adaptation until the host writes CTRL again
             self.count(MIC_ERRORS)
+            self.registers[CTRL] &= ~1
             return egress
         if len(payload) > FRAME_REFERENCE_BEATS + FRAME_MIC_BEATS:
             self.count(MALFORMED)
@@ -414,10 +416,11 @@ def random_workload(rng, frames):
     """Packets in stream order: set-up, then frames mixed with every other packet kind."""
     # model taps of about 1/16 and controller taps of about 1/128 of full scale keep most
     # filtered errors and anti-noise samples clear of saturation
+    ctrl = rng.choice((1, 3))
     packets = [
         register_write_packet(MU, rng.randint(10, 16)),
         register_write_packet(LAMBDA, rng.randint(20, 31)),
-        register_write_packet(CTRL, rng.choice((1, 3))),
+        register_write_packet(CTRL, ctrl),
         load_packet(MODEL_LOAD, 0, [pack_word(random_samples(rng, 4, 1 << 11), 16)
                                     for _ in range(MODEL_WORDS)]),
     ]
@@ -430,20 +433,28 @@ def random_workload(rng, frames):
         errors = random_samples(rng, MICS, 1 << 13)
         packet = frame_packet(tag, references, errors)
         roll = rng.random()
+        mic_fault = False
         if roll < 0.08:
             # ended before or after the commit
             end = rng.randint(0, len(packet) - 2)
             packet = packet[:end] + [(packet[end][0], 1)]
+            mic_fault = end >= FRAME_REFERENCE_BEATS
         elif roll < 0.12:
             packet = packet[:-1] + [(packet[-1][0], 0)] + beats_of(
                 [rng.getrandbits(32) for _ in range(rng.randint(1, 3))])
         packets.append(packet)
+        # the host turns adaptation on again after a mic fault
+        if mic_fault:
+            packets.append(register_write_packet(CTRL, ctrl))
         roll = rng.random()
         if roll < 0.15:
             packets.append(readback_packet(rng.randrange(4), rng.randrange(1 << 13)))
         elif roll < 0.20:
-            packets.append(register_write_packet(rng.choice((CTRL, MU, LAMBDA, FRAMES, 0x7F)),
-                                                 rng.getrandbits(16)))
+            address = rng.choice((CTRL, MU, LAMBDA, FRAMES, 0x7F))
+            value = rng.getrandbits(16)
+            if address == CTRL:
+                ctrl = value & 3
+            packets.append(register_write_packet(address, value))
         elif roll < 0.25:
             kind = rng.choice((MODEL_LOAD, TAP_LOAD))
             load = load_packet(kind, rng.getrandbits(13),
diff --git a/model/test_anc_model.py b/model/test_anc_model.py
index 35ce44b..187c82d 100644
--- a/model/test_anc_model.py
+++ b/model/test_anc_model.py
@@ -1,4 +1,6 @@
+import copy
 import os
+import random
 import tempfile
 import unittest
 
@@ -239,6 +241,69 @@ class FrameOutcomeTest(unittest.TestCase):
         self.assertEqual(anti_noise(packet), (2, [1000] + [0] * 7))
 
 
+class MicFaultTest(unittest.TestCase):
+    """A committed FRAME with missing mic beats clears CTRL.adapt_en and nothing else.
+
+    S[0][0][63] = 0.5 and e[0] = 0.25 in every complete frame give f[0] = 4096. Every delayed
+    reference is set to 1000, so an adapting frame moves each tap of speaker 0 with CTRL = 1 too.
+    """
+
+    def engine(self, ctrl):
+        engine = Engine()
+        engine.packet(load_packet(MODEL_LOAD, 63, [16384]))
+        engine.packet(load_packet(TAP_LOAD, 8, [0x40000000]))
+        for address, value in ((MU, 9), (LAMBDA, 4), (CTRL, ctrl)):
+            engine.packet(register_write_packet(address, value))
+        engine.reference_history = [[1000] * 16 for _ in range(256)]
+        return engine
+
+    def complete_frame(self, engine):
+        engine.packet(frame_packet(engine.frame_index + 1, references({0: 500}), errors({0: 8192})))
+
+    def test_fault_stops_adaptation_until_ctrl_is_written(self):
+        # TLAST on reference beat 8 (length 9) or on mic beats 1 to 3
+        for ctrl in (3, 1):
+            for length in (9, 10, 11, 12):
+                case = f"CTRL {ctrl}, length {length}"
+                engine = self.engine(ctrl)
+                taps = copy.deepcopy(engine.taps)
+                self.complete_frame(engine)
+                self.assertNotEqual(engine.taps, taps, case)
+
+                taps = copy.deepcopy(engine.taps)
+                engine.packet(cut(frame_packet(9, references({0: 700}), errors({0: 8192})), length))
+                values = [read_register(engine, a) for a in (CTRL, MU, LAMBDA, MIC_ERRORS, FRAMES)]
+                self.assertEqual(values, [ctrl & 2, 9, 4, 1, 2], case)
+                self.complete_frame(engine)
+                self.complete_frame(engine)
+                self.assertEqual(engine.taps, taps, case)
+                self.assertEqual(read_register(engine, CTRL), ctrl & 2, case)
+
+                engine.packet(register_write_packet(CTRL, ctrl))
+                self.complete_frame(engine)
+                self.assertNotEqual(engine.taps, taps, case)
+
+    def test_other_endings_keep_adapt_en(self):
+        packet = frame_packet(9, references({0: 700}), errors({0: 8192}))
+        endings = [cut(packet, length) for length in range(1, 9)] + [packet, extend(packet, 2)]
+        for ending in endings:
+            engine = self.engine(3)
+            engine.packet(ending)
+            self.assertEqual(read_register(engine, CTRL), 3, f"{len(ending)} beats")
+
+    def test_workload_turns_adaptation_on_again(self):
+        # the random workload writes CTRL after each mic fault, as the host would
+        rng = random.Random(5)
+        packets = model.random_workload(rng, 300)
+        faults = 0
+        for position, packet in enumerate(packets):
+            if packet[0][0] >> 28 == model.FRAME and 9 <= len(packet) <= 12:
+                faults += 1
+                following = packets[position + 1][0][0]
+                self.assertEqual(following >> 16, (model.REG_WRITE << 12) | CTRL)
+        self.assertGreater(faults, 0)
+
+
 class LoadTest(unittest.TestCase):
 
     WORDS = [0x11111111_22222222, 0x33333333_44444444, 0x55555555_66666666]
