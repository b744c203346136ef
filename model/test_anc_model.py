import os
import tempfile
import unittest

import anc_model as model
from anc_model import (
    CTRL, MU, LAMBDA, FRAMES, FRAME_DROPS, MIC_ERRORS, LOAD_ERRORS, MALFORMED, EGRESS_DROPS,
    MODEL_LOAD, TAP_LOAD, Engine, beats_of, clear_packet, frame_packet, load_packet,
    readback_packet, register_write_packet,
)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# HELPERS

def references(values=None):
    samples = [0] * 16
    for index, value in (values or {}).items():
        samples[index] = value
    return samples


def errors(values=None):
    samples = [0] * 8
    for index, value in (values or {}).items():
        samples[index] = value
    return samples


def read_register(engine, address):
    (reply,) = engine.packet(readback_packet(0, address))
    return reply[1][0]


def anti_noise(packet):
    """Tag and the 8 outputs of one anti-noise packet."""
    return packet[0][0] & 0xFFFF, model.unpack_pairs([data for data, _ in packet[1:]])


def cut(packet, length):
    """The first `length` beats of a packet, with TLAST moved to the last of them."""
    return packet[:length - 1] + [(packet[length - 1][0], 1)]


def extend(packet, extra):
    """A packet with `extra` beats added after its last beat, TLAST on the new last beat."""
    return packet[:-1] + [(packet[-1][0], 0)] + beats_of([0x12345678] * extra)


# ARITHMETIC

class RoundingTest(unittest.TestCase):

    def test_round_half_up_at_the_boundary(self):
        self.assertEqual(model.round_half_up(2 ** 22), 1)
        self.assertEqual(model.round_half_up(2 ** 22 - 1), 0)
        self.assertEqual(model.round_half_up(-2 ** 22), 0)
        self.assertEqual(model.round_half_up(-2 ** 22 - 1), -1)
        self.assertEqual(model.round_half_up(3 * 2 ** 22), 2)
        self.assertEqual(model.round_half_up(-3 * 2 ** 22), -1)

    def test_rounding_through_a_frame(self):
        # w[0][0][0] = 2^30: each reference LSB adds 2^22, half an output LSB
        engine = Engine()
        engine.packet(load_packet(TAP_LOAD, 0, [0x40000000]))
        cases = [(1, 1), (-1, 0), (3, 2), (-3, -1), (2, 1)]
        for tag, (x, y) in enumerate(cases):
            (packet,) = engine.packet(frame_packet(tag, references({0: x}), errors()))
            self.assertEqual(anti_noise(packet), (tag, [y] + [0] * 7), f"x = {x}")

    def test_tap_bits_31_to_8(self):
        # w = 2^30 - 256: w >>> 8 = 2^22 - 1, just under half an LSB for x = 1
        engine = Engine()
        engine.packet(load_packet(TAP_LOAD, 0, [0x40000000 - 256]))
        (packet,) = engine.packet(frame_packet(0, references({0: 1}), errors()))
        self.assertEqual(anti_noise(packet)[1][0], 0)
        # w = -1: w >>> 8 = -1, so x = -32768 gives a sum of 2^15, far under half an LSB
        engine = Engine()
        engine.packet(load_packet(TAP_LOAD, 0, [0xFFFFFFFF]))
        (packet,) = engine.packet(frame_packet(0, references({0: -32768}), errors()))
        self.assertEqual(engine.last_fir_sums[0], 32768)
        self.assertEqual(anti_noise(packet)[1][0], 0)


class SaturationTest(unittest.TestCase):

    def test_sum_beyond_48_bits_saturates_high(self):
        # x = 0.75 (24,576) on all 16 references for 128 frames, every tap 0.5 (2^30):
        # each product 24,576 * 2^22 = 3 * 2^35, 2,048 of them: 3 * 2^46, above 2^47 - 1.
        # A 48-bit wrapping sum would read -2^46 and give -32,768.
        engine = Engine()
        for bank in range(8):
            engine.packet(load_packet(TAP_LOAD, bank * 1024, [0x40000000_40000000] * 1024))
        for tag in range(128):
            (packet,) = engine.packet(frame_packet(tag, [24576] * 16, errors()))
            self.assertEqual(anti_noise(packet)[1], [32767] * 8)
        self.assertEqual(engine.last_fir_sums, [3 * 2 ** 46] * 8)
        self.assertGreater(3 * 2 ** 46, 2 ** 47 - 1)

    def test_negative_sum_saturates_low(self):
        # one frame of -0.75 against taps of 0.5: 16 * -24,576 * 2^22 = -3 * 2^39
        engine = Engine()
        for bank in range(8):
            engine.packet(load_packet(TAP_LOAD, bank * 1024, [0x40000000_40000000] * 1024))
        (packet,) = engine.packet(frame_packet(0, [-24576] * 16, errors()))
        self.assertEqual(engine.last_fir_sums, [-3 * 2 ** 39] * 8)
        self.assertEqual(anti_noise(packet)[1], [-32768] * 8)


class UpdateTest(unittest.TestCase):
    """Tap update of one frame, with taps, histories and f set directly."""

    def run_update(self, ctrl, mu, leakage, w, f, x):
        engine = Engine()
        engine.registers.update({CTRL: ctrl, MU: mu, LAMBDA: leakage})
        n = 100
        engine.taps[0][0][0] = w
        engine.reference_history[(n - 64) % 256][0] = x
        engine.update(n, [f] + [0] * 7)
        return engine.taps[0][0][0]

    def test_mu_zero_adds_the_whole_gradient(self):
        # g = 2 * 4096 * 16384 = 2^27
        self.assertEqual(self.run_update(1, 0, 0, 1000, 4096, 16384), 1000 + 2 ** 27)

    def test_mu_31(self):
        self.assertEqual(self.run_update(1, 31, 0, 1000, 4096, 16384), 1000)
        # -2^27 >>> 31 = -1
        self.assertEqual(self.run_update(1, 31, 0, 1000, -4096, 16384), 999)

    def test_lambda_zero_subtracts_the_whole_tap(self):
        self.assertEqual(self.run_update(3, 0, 0, 1000, 0, 0), 0)
        self.assertEqual(self.run_update(3, 0, 0, -2 ** 31, 0, 0), 0)
        self.assertEqual(self.run_update(3, 0, 0, 1000, 4096, 16384), 2 ** 27)

    def test_lambda_zero_without_leakage_keeps_the_tap(self):
        self.assertEqual(self.run_update(1, 0, 0, 1000, 0, 0), 1000)

    def test_leakage_shift_is_arithmetic(self):
        # -1001 >>> 3 = -126
        self.assertEqual(self.run_update(3, 31, 3, -1001, 0, 0), -875)

    def test_33_bit_gradient_saturates(self):
        # g = 2 * -32768 * -32768 = 2^31; w + g = 2^32 - 1
        self.assertEqual(self.run_update(1, 0, 0, 2 ** 31 - 1, -32768, -32768), 2 ** 31 - 1)
        # g = 2 * -32768 * 32767 = -2,147,418,112; w + g = -4,294,901,760
        self.assertEqual(self.run_update(1, 0, 0, -2 ** 31, -32768, 32767), -2 ** 31)


class OneTapModelTest(unittest.TestCase):
    """DR-1: the update of frame n pairs f[n] with x[n-64-k]."""

    def test_which_taps_move_in_which_frame(self):
        engine = Engine()
        # S[0][0][63] = 0.5, model word s * 128 + g * 64 + j = 63, bits 15:0
        engine.packet(load_packet(MODEL_LOAD, 63, [16384]))
        engine.packet(register_write_packet(MU, 0))
        engine.packet(register_write_packet(CTRL, 1))
        # frame 1 carries x[3] = 0.5; every frame carries e[0] = 0.25, so
        # f[0] = round(16384 * 8192 * 2^8) = (2^35 + 2^22) >> 23 = 4096 and f[1..7] = 0
        for n in range(1, 68):
            x = references({3: 16384}) if n == 1 else references()
            engine.packet(frame_packet(n, x, errors({0: 8192})))
            self.assertEqual(engine.last_filtered_errors, [4096] + [0] * 7)
            moved = {(s, r, k): engine.taps[s][r][k]
                     for s in range(8) for r in range(16) for k in range(128)
                     if engine.taps[s][r][k]}
            # g = 2 * 4096 * 16384 = 2^27 for tap k = n - 65, from frame 65 on
            expected = {(0, 3, k): 2 ** 27 for k in range(n - 64)}
            self.assertEqual(moved, expected, f"frame {n}")
        # tap w[0][3][0]: bank 1, word 0, bits 63:32
        self.assertEqual(engine.packet(readback_packet(2, 0x400)),
                         [[(0x92000400, 0), (0x00000000, 0), (0x08000000, 1)]])


# PACKETS

class FrameOutcomeTest(unittest.TestCase):
    """Each way a FRAME can end, between frames A and C.

    w[0][0][1] = 2^30, so y[0] of a frame is half of x[0] of the frame committed before it.
    Before B, CTRL = 3 with MU = 31 and LAMBDA = 0: a frame that adapts zeros every tap, since
    its gradient is 0, so y[0] of C shows whether B adapted.
    """

    def run_frames(self, b_packet):
        engine = Engine()
        engine.packet(load_packet(TAP_LOAD, 8, [0x40000000]))  # k = 1, s = 0, bank 0
        egress = engine.packet(frame_packet(1, references({0: 2000}), errors()))
        engine.packet(register_write_packet(MU, 31))
        engine.packet(register_write_packet(CTRL, 3))
        egress += engine.packet(b_packet)
        b_slot = engine.mic_history[engine.frame_index % 64]
        egress += engine.packet(frame_packet(3, references(), errors()))
        counts = [read_register(engine, address)
                  for address in (FRAMES, FRAME_DROPS, MIC_ERRORS, MALFORMED)]
        return [anti_noise(packet) for packet in egress], counts, b_slot

    def b_frame(self):
        return frame_packet(2, references({0: 4000}), [1, 2, 3, 4, 5, 6, 7, 8])

    def test_dropped_before_the_commit(self):
        # TLAST on the header (length 1) or on reference beats 1 to 7
        for length in range(1, 9):
            outputs, counts, _ = self.run_frames(cut(self.b_frame(), length))
            self.assertEqual(outputs, [(1, [0] * 8), (3, [1000] + [0] * 7)], f"length {length}")
            self.assertEqual(counts, [2, 1, 0, 0])

    def test_committed_with_missing_mic_beats(self):
        # TLAST on reference beat 8 or on mic beats 1 to 3: mics after TLAST are 0
        for mic_beats in range(4):
            outputs, counts, b_slot = self.run_frames(cut(self.b_frame(), 9 + mic_beats))
            self.assertEqual(outputs, [(1, [0] * 8), (2, [1000] + [0] * 7),
                                       (3, [2000] + [0] * 7)], f"mic beats {mic_beats}")
            self.assertEqual(counts, [3, 0, 1, 0])
            self.assertEqual(b_slot, [1, 2, 3, 4, 5, 6, 7, 8][:2 * mic_beats]
                             + [0] * (8 - 2 * mic_beats))

    def test_committed_normally(self):
        outputs, counts, b_slot = self.run_frames(self.b_frame())
        self.assertEqual(outputs, [(1, [0] * 8), (2, [1000] + [0] * 7), (3, [0] * 8)])
        self.assertEqual(counts, [3, 0, 0, 0])
        self.assertEqual(b_slot, [1, 2, 3, 4, 5, 6, 7, 8])

    def test_over_long(self):
        for extra in (1, 3):
            outputs, counts, b_slot = self.run_frames(extend(self.b_frame(), extra))
            self.assertEqual(outputs, [(1, [0] * 8), (2, [1000] + [0] * 7), (3, [0] * 8)])
            self.assertEqual(counts, [3, 0, 0, 1])
            self.assertEqual(b_slot, [1, 2, 3, 4, 5, 6, 7, 8])

    def test_adapt_off_keeps_the_taps(self):
        engine = Engine()
        engine.packet(load_packet(TAP_LOAD, 8, [0x40000000]))
        engine.packet(register_write_packet(CTRL, 2))
        engine.packet(frame_packet(1, references({0: 2000}), errors()))
        (packet,) = engine.packet(frame_packet(2, references(), errors()))
        self.assertEqual(anti_noise(packet), (2, [1000] + [0] * 7))


class LoadTest(unittest.TestCase):

    WORDS = [0x11111111_22222222, 0x33333333_44444444, 0x55555555_66666666]

    def model_words(self, engine, addresses):
        return [engine.model_word(address) for address in addresses]

    def test_model_word_layout(self):
        # address 458 = s 3, g 1, j 10: S[3][4..7][10] in bits 15:0 .. 63:48
        engine = Engine()
        engine.packet(load_packet(MODEL_LOAD, 458, [0x8000_7FFF_0001_FFFF]))
        self.assertEqual([engine.model[3][m][10] for m in range(4, 8)], [-1, 1, 32767, -32768])
        self.assertEqual(sum(1 for s in engine.model for m in s for v in m if v), 4)

    def test_tap_word_layout(self):
        # address 0x1c2a = bank 7, word 42 = k 5, s 2: w[2][14][5] low, w[2][15][5] high
        engine = Engine()
        engine.packet(load_packet(TAP_LOAD, 0x1C2A, [0xFFFFFFFF_80000000]))
        self.assertEqual(engine.taps[2][14][5], -2 ** 31)
        self.assertEqual(engine.taps[2][15][5], -1)

    def test_addresses_wrap(self):
        engine = Engine()
        engine.packet(load_packet(MODEL_LOAD, 1022, self.WORDS))
        self.assertEqual(self.model_words(engine, [1022, 1023, 0]), self.WORDS)
        engine.packet(load_packet(TAP_LOAD, 8191, self.WORDS))
        self.assertEqual([engine.tap_word(a) for a in (8191, 0, 1)], self.WORDS)
        self.assertEqual(read_register(engine, LOAD_ERRORS), 0)

    def test_model_address_bits_above_9_are_ignored(self):
        engine = Engine()
        engine.packet(load_packet(MODEL_LOAD, 0x1C05, self.WORDS[:1]))
        self.assertEqual(engine.model_word(5), self.WORDS[0])

    def test_largest_count(self):
        engine = Engine()
        words = [(i << 32) | (1023 - i) for i in range(1024)]
        packet = load_packet(MODEL_LOAD, 0, words)
        self.assertEqual((packet[0][0] >> 16) & 0x3FF, 0x3FF)
        engine.packet(packet)
        self.assertEqual(self.model_words(engine, range(1024)), words)

    def test_ended_early(self):
        # TLAST on the header, on beat 1 (half word), on beat 3 (one word and a half),
        # on beat 4 (two of three words)
        for kind, read in ((MODEL_LOAD, Engine.model_word), (TAP_LOAD, Engine.tap_word)):
            for length, written in ((1, 0), (2, 0), (4, 1), (5, 2)):
                engine = Engine()
                engine.packet(cut(load_packet(kind, 10, self.WORDS), length))
                self.assertEqual([read(engine, a) for a in (10, 11, 12)],
                                 self.WORDS[:written] + [0] * (3 - written))
                self.assertEqual(read_register(engine, LOAD_ERRORS), 1)
                self.assertEqual(read_register(engine, MALFORMED), 0)

    def test_over_long(self):
        for kind, read in ((MODEL_LOAD, Engine.model_word), (TAP_LOAD, Engine.tap_word)):
            engine = Engine()
            engine.packet(extend(load_packet(kind, 10, self.WORDS), 3))
            self.assertEqual([read(engine, a) for a in (10, 11, 12, 13)], self.WORDS + [0])
            self.assertEqual(read_register(engine, LOAD_ERRORS), 0)
            self.assertEqual(read_register(engine, MALFORMED), 1)


class RegisterTest(unittest.TestCase):

    def test_widths_from_the_low_bits(self):
        engine = Engine()
        for address in (CTRL, MU, LAMBDA):
            engine.packet(register_write_packet(address, 0xFFFF))
        self.assertEqual([read_register(engine, a) for a in (CTRL, MU, LAMBDA)], [3, 31, 31])
        engine.packet(register_write_packet(MU, 0x0025))
        self.assertEqual(read_register(engine, MU), 5)

    def test_read_only_and_empty_addresses_ignore_writes(self):
        engine = Engine()
        engine.packet(register_write_packet(FRAMES, 0x1234))
        engine.packet(register_write_packet(0x7F, 0x1234))
        self.assertEqual(read_register(engine, FRAMES), 0)
        self.assertEqual(read_register(engine, 0x7F), 0)
        self.assertEqual(read_register(engine, MALFORMED), 0)

    def test_without_tlast_not_applied(self):
        engine = Engine()
        engine.packet(extend(register_write_packet(MU, 7), 2))
        self.assertEqual(read_register(engine, MU), 0)
        self.assertEqual(read_register(engine, MALFORMED), 1)

    def test_counters_wrap(self):
        engine = Engine()
        for _ in range(65537):
            engine.packet(beats_of([0x10000000]))
        self.assertEqual(read_register(engine, FRAME_DROPS), 1)


class ClearTest(unittest.TestCase):

    def loaded_engine(self):
        engine = Engine()
        engine.packet(register_write_packet(MU, 9))
        engine.packet(load_packet(MODEL_LOAD, 5, [0x1234]))
        engine.packet(load_packet(TAP_LOAD, 0x1FFF, [0x5678]))
        engine.packet(frame_packet(1, [100] * 16, [200] * 8))
        engine.packet(beats_of([0xF0000000]))
        return engine

    def test_clear(self):
        engine = self.loaded_engine()
        engine.packet(clear_packet())
        self.assertEqual(engine.model_word(5), 0)
        self.assertEqual(engine.tap_word(0x1FFF), 0)
        self.assertEqual(engine.reference_history[1], [0] * 16)
        self.assertEqual(engine.mic_history[1], [0] * 8)
        self.assertEqual(engine.frame_index, 1)
        self.assertEqual([read_register(engine, a) for a in (MU, FRAMES, MALFORMED)], [9, 1, 1])

    def test_without_tlast_not_applied(self):
        engine = self.loaded_engine()
        engine.packet(extend(clear_packet(), 1))
        self.assertEqual(engine.model_word(5), 0x1234)
        self.assertEqual(engine.tap_word(0x1FFF), 0x5678)
        self.assertEqual(read_register(engine, MALFORMED), 2)


class ReadbackTest(unittest.TestCase):

    def test_each_space(self):
        engine = Engine()
        engine.packet(register_write_packet(MU, 5))
        engine.packet(load_packet(MODEL_LOAD, 458, [0x8000_7FFF_0001_FFFF]))
        engine.packet(load_packet(TAP_LOAD, 0x1C2A, [0xFFFFFFFF_80000000]))
        replies = {
            (0, 0x001): [0x90000001, 0x00000005, 0x00000000],
            (0, 0x003): [0x90000003, 0x00000000, 0x00000000],
            # space 0 reads address bits 7:0; the header's 12:0 comes back as sent
            (0, 0x1F01): [0x90001F01, 0x00000005, 0x00000000],
            (1, 458): [0x910001CA, 0x0001FFFF, 0x80007FFF],
            (1, 0x1C00 | 458): [0x91001DCA, 0x0001FFFF, 0x80007FFF],
            (2, 0x1C2A): [0x92001C2A, 0x80000000, 0xFFFFFFFF],
            (3, 0x1C2A): [0x93001C2A, 0x00000000, 0x00000000],
        }
        for (space, address), words in replies.items():
            self.assertEqual(engine.packet(readback_packet(space, address)), [beats_of(words)],
                             f"space {space} address {address:#x}")

    def test_counter_registers(self):
        engine = Engine()
        engine.drop_anti_noise(0)
        engine.packet(frame_packet(1, references(), errors()))
        engine.packet(cut(frame_packet(2, references(), errors()), 3))
        engine.packet(cut(frame_packet(3, references(), errors()), 10))
        engine.packet(cut(load_packet(TAP_LOAD, 0, [1]), 2))
        engine.packet(beats_of([0x00000000]))
        values = [read_register(engine, a) for a in
                  (FRAMES, FRAME_DROPS, MIC_ERRORS, LOAD_ERRORS, MALFORMED, EGRESS_DROPS)]
        self.assertEqual(values, [2, 1, 1, 1, 1, 1])

    def test_without_tlast_no_reply(self):
        engine = Engine()
        self.assertEqual(engine.packet(extend(readback_packet(0, MU), 1)), [])
        self.assertEqual(read_register(engine, MALFORMED), 1)


class UnknownTypeTest(unittest.TestCase):

    def test_dropped_and_counted_once(self):
        engine = Engine()
        for kind in (0x0, 0x7, 0x8, 0x9, 0xF):
            self.assertEqual(engine.packet(beats_of([kind << 28, 1, 2])), [])
        self.assertEqual(read_register(engine, MALFORMED), 5)
        self.assertEqual(engine.model_word(0), 0)


class EgressDropTest(unittest.TestCase):

    def test_drop_the_second_anti_noise_packet(self):
        engine = Engine()
        engine.drop_anti_noise(1)
        egress = []
        for tag in range(3):
            egress += engine.packet(frame_packet(tag, references(), errors()))
        self.assertEqual([anti_noise(p)[0] for p in egress], [0, 2])
        self.assertEqual(read_register(engine, EGRESS_DROPS), 1)
        self.assertRaises(ValueError, engine.drop_anti_noise, 2)


class StreamTest(unittest.TestCase):

    def test_split_at_tlast(self):
        engine = Engine()
        stream = register_write_packet(MU, 3) + readback_packet(0, MU)
        self.assertEqual(engine.stream(stream), [beats_of([0x90000001, 3, 0])])

    def test_bad_packets_rejected(self):
        engine = Engine()
        self.assertRaises(ValueError, engine.stream, [(0x20010003, 0)])
        self.assertRaises(ValueError, engine.packet, [(0x60000001, 1), (0, 1)])
        self.assertRaises(ValueError, engine.packet, [(1 << 32, 1)])


# CASE FILES AND VECTORS

class CaseFileTest(unittest.TestCase):

    def test_cases_pass(self):
        for name in ("one_tap_frame.case", "readback_mu.case"):
            self.assertEqual(model.check_case(os.path.join(CASES, name)), [], name)

    def test_checker_reports_a_wrong_expected_value(self):
        # this case file holds a deliberately wrong expected value, so the checker's failure
        # path runs on every test run
        misses = model.check_case(os.path.join(CASES, "readback_mu_wrong_expected.case"))
        self.assertEqual(misses, ["egress beat 1: expected tlast 0 tdata 00000006, "
                                  "model gives tlast 0 tdata 00000005"])
        self.assertEqual(model.main(["check", os.path.join(CASES,
                                                           "readback_mu_wrong_expected.case")]), 1)

    def test_checker_reports_missing_and_extra_beats(self):
        self.assertEqual(model.compare([(1, 0)], [(1, 0), (2, 1)]),
                         ["egress beat 1: expected tlast 1 tdata 00000002, model gives nothing"])
        self.assertEqual(model.compare([(1, 0), (2, 1)], [(1, 0)]),
                         ["egress beat 1: expected nothing, model gives tlast 1 tdata 00000002"])

    def test_unparsed_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "bad.case")
            with open(path, "w") as case:
                case.write("< 1 60000001\n> 0 9000000g\n")
            self.assertRaises(ValueError, model.check_case, path)


class VectorTest(unittest.TestCase):

    def test_vectors_repeat_and_check(self):
        with tempfile.TemporaryDirectory() as folder:
            first, second = os.path.join(folder, "a"), os.path.join(folder, "b")
            self.assertEqual(model.main(["vectors", first, "--seed", "3", "--frames", "70"]), 0)
            model.main(["vectors", second, "--seed", "3", "--frames", "70"])
            for name in ("ingress.hex", "egress.hex", "vectors.txt"):
                with open(os.path.join(first, name)) as a, open(os.path.join(second, name)) as b:
                    self.assertEqual(a.read(), b.read(), name)

            def beats(name):
                with open(os.path.join(first, name)) as hex_file:
                    return [(int(line[1:], 16), int(line[0]))
                            for line in hex_file if not line.startswith("//")]

            produced = [beat for packet in Engine().stream(beats("ingress.hex"))
                        for beat in packet]
            self.assertEqual(model.compare(produced, beats("egress.hex")), [])
            self.assertGreater(len(produced), 70 * 5)


if __name__ == "__main__":
    unittest.main()
