--- a/model/anc_model.py
+++ b/model/anc_model.py
@@ -325,6 +325,33 @@
                  (word >> 32, 1)]]
 
 
+# HEADER TIMING
+# Cycles count from t0, in which a register READBACK header (space 0 or 3) is accepted; the
+# engine is otherwise idle and m_axis_tready is high from t0 on.
+REPLY_HEADER_CYCLE = 3
+REPLY_BEATS = 3
+
+
+def reply_last_beat(anti_noise_beats=0):
+    """Cycle of the reply's last beat, behind the beats that a started anti-noise packet still
+    has to send from t1."""
+    return max(REPLY_HEADER_CYCLE, anti_noise_beats + 1) + REPLY_BEATS - 1
+
+
+def header_accepted(kind, offered, last_beat):
+    """Cycle in which a header first offered in cycle `offered` (t1 or later) is accepted, where
+    the reply's last beat is accepted in cycle `last_beat`. A READBACK header waits until two
+    cycles after that beat. A header of another type is taken in the cycle after its offer while
+    the reply is on its way or in the buffer, since s_axis_tready comes from a flip-flop."""
+    if offered < 1 or last_beat < REPLY_HEADER_CYCLE + REPLY_BEATS - 1:
+        raise ValueError(f"offer in cycle {offered} or last reply beat in cycle {last_beat} out of range")
+    if kind == READBACK:
+        return max(offered, last_beat + 2)
+    if offered <= last_beat + 1:
+        return offered + 1
+    return offered
+
+
 # PACKET BUILDERS
 
 def beats_of(words):
@@ -449,6 +476,9 @@
         roll = rng.random()
         if roll < 0.15:
             packets.append(readback_packet(rng.randrange(4), rng.randrange(1 << 13)))
+            # the host may send a second READBACK before the first reply has arrived
+            if rng.random() < 0.3:
+                packets.append(readback_packet(rng.randrange(4), rng.randrange(1 << 13)))
         elif roll < 0.20:
             address = rng.choice((CTRL, MU, LAMBDA, FRAMES, 0x7F))
             value = rng.getrandbits(16)
--- a/model/test_anc_model.py
+++ b/model/test_anc_model.py
@@ -7,8 +7,8 @@
 import anc_model as model
 from anc_model import (
     CTRL, MU, LAMBDA, FRAMES, FRAME_DROPS, MIC_ERRORS, LOAD_ERRORS, MALFORMED, EGRESS_DROPS,
-    MODEL_LOAD, TAP_LOAD, Engine, beats_of, clear_packet, frame_packet, load_packet,
-    readback_packet, register_write_packet,
+    MODEL_LOAD, TAP_LOAD, FRAME, READBACK, REG_WRITE, Engine, beats_of, clear_packet, frame_packet,
+    load_packet, readback_packet, register_write_packet,
 )
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
@@ -466,6 +466,65 @@
         self.assertEqual(read_register(engine, MALFORMED), 1)
 
 
+class ReadbackPairTest(unittest.TestCase):
+    """Two READBACKs in a row give both replies, each once and in request order, and the second
+    header waits for the first reply (doc/interface.rst, READBACK headers)."""
+
+    def test_replies_in_request_order(self):
+        engine = Engine()
+        engine.packet(register_write_packet(MU, 7))
+        engine.packet(load_packet(MODEL_LOAD, 3, [0x1111_2222_3333_4444]))
+        engine.packet(load_packet(TAP_LOAD, 9, [0x5555_6666_7777_8888]))
+        words = {(0, MU): 7, (1, 3): 0x1111_2222_3333_4444, (2, 9): 0x5555_6666_7777_8888, (3, 9): 0}
+        for first, first_word in words.items():
+            for second, second_word in words.items():
+                stream = readback_packet(*first) + readback_packet(*second)
+                replies = engine.stream(stream)
+                self.assertEqual([(reply[1][0] | reply[2][0] << 32) for reply in replies],
+                                 [first_word, second_word], f"{first} then {second}")
+                self.assertEqual([(reply[0][0] >> 24) & 3 for reply in replies], [first[0], second[0]])
+
+    def test_last_reply_beat(self):
+        self.assertEqual(model.reply_last_beat(), 5)
+        # an anti-noise packet whose header is on the egress in t1 sends its 5 beats first
+        self.assertEqual(model.reply_last_beat(5), 8)
+        self.assertEqual(model.reply_last_beat(2), 5)
+
+    def test_readback_waits_for_the_reply(self):
+        for anti_noise_beats, accepted in ((0, 7), (5, 10)):
+            last = model.reply_last_beat(anti_noise_beats)
+            for offered in (1, 2, last, last + 1):
+                self.assertEqual(model.header_accepted(READBACK, offered, last), accepted,
+                                 f"offered in t{offered}")
+            self.assertEqual(model.header_accepted(READBACK, last + 2, last), last + 2)
+            self.assertEqual(model.header_accepted(READBACK, last + 5, last), last + 5)
+
+    def test_other_headers_one_cycle_after_the_offer(self):
+        last = model.reply_last_beat()
+        # t1 as in release 1.1, t2 one cycle later than in release 1.1
+        self.assertEqual(model.header_accepted(FRAME, 1, last), 2)
+        self.assertEqual(model.header_accepted(FRAME, 2, last), 3)
+        for kind in (FRAME, REG_WRITE, MODEL_LOAD, TAP_LOAD):
+            self.assertEqual(model.header_accepted(kind, last + 1, last), last + 2)
+            self.assertEqual(model.header_accepted(kind, last + 2, last), last + 2)
+
+    def test_cycles_out_of_range(self):
+        self.assertRaises(ValueError, model.header_accepted, FRAME, 0, 5)
+        self.assertRaises(ValueError, model.header_accepted, READBACK, 1, 4)
+
+    def test_workload_holds_pairs(self):
+        rng = random.Random(5)
+        packets = model.random_workload(rng, 300)
+        kinds = [packet[0][0] >> 28 for packet in packets]
+        # the register reads at the end of the workload left out
+        body = kinds[:-len((CTRL, MU, LAMBDA) + model.COUNTERS)]
+        pairs = sum(1 for a, b in zip(body, body[1:]) if a == b == READBACK)
+        self.assertGreater(pairs, 0)
+        engine = Engine()
+        replies = [p for packet in packets for p in engine.packet(packet) if p[0][0] >> 28 == model.REPLY]
+        self.assertEqual(len(replies), kinds.count(READBACK))
+
+
 class UnknownTypeTest(unittest.TestCase):
 
     def test_dropped_and_counted_once(self):
