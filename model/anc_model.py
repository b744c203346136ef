import argparse
import os
import random
import sys
from operator import mul

# SIZES
SPEAKERS = 8
REFERENCES = 16
MICS = 8
TAPS = 128
LAGS = 64
REF_SLOTS = 256
MIC_SLOTS = 64
TAP_BANKS = 8
BANK_WORDS = 1024
MODEL_WORDS = 1024
TAP_SPACE = TAP_BANKS * BANK_WORDS

# PACKET TYPES
FRAME = 0x1
REG_WRITE = 0x2
MODEL_LOAD = 0x3
TAP_LOAD = 0x4
CLEAR = 0x5
READBACK = 0x6
ANTI_NOISE = 0x8
REPLY = 0x9

FRAME_REFERENCE_BEATS = 8
FRAME_MIC_BEATS = 4

# REGISTERS
CTRL = 0x00
MU = 0x01
LAMBDA = 0x02
FRAMES = 0x10
FRAME_DROPS = 0x11
MIC_ERRORS = 0x12
LOAD_ERRORS = 0x13
MALFORMED = 0x14
EGRESS_DROPS = 0x15

WRITABLE_WIDTH = {CTRL: 2, MU: 5, LAMBDA: 5}
COUNTERS = (FRAMES, FRAME_DROPS, MIC_ERRORS, LOAD_ERRORS, MALFORMED, EGRESS_DROPS)

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def round_half_up(value):
    # Python's >> on int is an arithmetic shift of an unbounded value
    return (value + (1 << 22)) >> 23


def pack_pairs(samples):
    return [(samples[2 * i] & MASK16) | ((samples[2 * i + 1] & MASK16) << 16)
            for i in range(len(samples) // 2)]


def unpack_pairs(words):
    samples = []
    for word in words:
        samples.append(signed(word, 16))
        samples.append(signed(word >> 16, 16))
    return samples


# ENGINE

class Engine:
    """Packet-level reference of anc_engine.

    packet() takes one ingress packet, a list of (tdata, tlast) beats ending at the first beat
    with tlast set, and returns the egress packets it produces, each a list of (tdata, tlast).
    Packets are applied one at a time in stream order, which is what the idle rule for headers
    guarantees at the ports.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = {address: 0 for address in WRITABLE_WIDTH}
        self.counters = {address: 0 for address in COUNTERS}
        self.frame_index = 0
        self.anti_noise_index = 0
        self.dropped_anti_noise = set()
        self.last_fir_sums = None
        self.last_filtered_errors = None
        self.clear_memories()

    def clear_memories(self):
        # w[s][r][k], Q1.31; S[s][m][j], Q1.15
        self.taps = [[[0] * TAPS for _ in range(REFERENCES)] for _ in range(SPEAKERS)]
        self.model = [[[0] * LAGS for _ in range(MICS)] for _ in range(SPEAKERS)]
        # histories indexed by frame index modulo their depth
        self.reference_history = [[0] * REFERENCES for _ in range(REF_SLOTS)]
        self.mic_history = [[0] * MICS for _ in range(MIC_SLOTS)]

    def drop_anti_noise(self, index):
        """Discard the anti-noise packet with this index (0 for the first since reset).

        Call it before the packet is produced, for a run in which the mixer stalled. Whether the
        lost packet was replaced by the next one or was itself discarded, EGRESS_DROPS reads the
        same at every readback: a replacement needs a reply started and stalled in the egress
        from one anti-noise packet to the next, and no readback header is accepted meanwhile.
        """
        if index < self.anti_noise_index:
            raise ValueError(f"anti-noise packet {index} has already been produced")
        self.dropped_anti_noise.add(index)

    # REGISTERS AND MEMORY WORDS

    def count(self, address):
        self.counters[address] = (self.counters[address] + 1) & MASK16

    def read_register(self, address):
        if address in self.registers:
            return self.registers[address]
        return self.counters.get(address, 0)

    def tap_word(self, address):
        bank, word = (address >> 10) & 7, address & 1023
        k, s = word >> 3, word & 7
        low = self.taps[s][2 * bank][k] & MASK32
        high = self.taps[s][2 * bank + 1][k] & MASK32
        return (high << 32) | low

    def write_tap_word(self, address, word):
        bank, index = (address >> 10) & 7, address & 1023
        k, s = index >> 3, index & 7
        self.taps[s][2 * bank][k] = signed(word, 32)
        self.taps[s][2 * bank + 1][k] = signed(word >> 32, 32)

    def model_word(self, address):
        s, g, j = (address >> 7) & 7, (address >> 6) & 1, address & 63
        word = 0
        for lane in range(4):
            word |= (self.model[s][4 * g + lane][j] & MASK16) << (16 * lane)
        return word

    def write_model_word(self, address, word):
        s, g, j = (address >> 7) & 7, (address >> 6) & 1, address & 63
        for lane in range(4):
            self.model[s][4 * g + lane][j] = signed(word >> (16 * lane), 16)

    # DATAPATH

    def fir(self, n):
        windows = [[self.reference_history[(n - k) % REF_SLOTS][r] for k in range(TAPS)]
                   for r in range(REFERENCES)]
        sums = []
        for s in range(SPEAKERS):
            total = 0
            for r in range(REFERENCES):
                total += sum(map(mul, windows[r], [w >> 8 for w in self.taps[s][r]]))
            sums.append(total)
        self.last_fir_sums = sums
        return [sat16(round_half_up(total)) for total in sums]

    def adjoint(self, n):
        errors = [self.mic_history[(n - 63 + j) % MIC_SLOTS] for j in range(LAGS)]
        filtered = []
        for s in range(SPEAKERS):
            total = 0
            for m in range(MICS):
                total += sum(self.model[s][m][j] * errors[j][m] for j in range(LAGS))
            filtered.append(sat16(round_half_up(total << 8)))
        self.last_filtered_errors = filtered
        return filtered

    def update(self, n, filtered):
        mu = self.registers[MU]
        leakage = self.registers[LAMBDA]
        leak_enable = (self.registers[CTRL] >> 1) & 1
        delayed = [[self.reference_history[(n - 64 - k) % REF_SLOTS][r] for k in range(TAPS)]
                   for r in range(REFERENCES)]
        for s in range(SPEAKERS):
            f = filtered[s]
            for r in range(REFERENCES):
                self.taps[s][r] = [
                    sat32(w + ((2 * f * x) >> mu) - ((w >> leakage) if leak_enable else 0))
                    for w, x in zip(self.taps[s][r], delayed[r])]

    # INGRESS

    def packet(self, beats):
        if not beats:
            raise ValueError("empty packet")
        for position, (data, last) in enumerate(beats):
            if not 0 <= data <= MASK32:
                raise ValueError(f"beat {position}: tdata {data:#x} is not 32 bits")
            if bool(last) != (position == len(beats) - 1):
                raise ValueError(f"beat {position}: TLAST must be set on the last beat only")
        header = beats[0][0]
        handlers = {
            FRAME: self._frame,
            REG_WRITE: self._register_write,
            MODEL_LOAD: self._model_load,
            TAP_LOAD: self._tap_load,
            CLEAR: self._clear,
            READBACK: self._readback,
        }
        handler = handlers.get(header >> 28)
        if handler is None:
            self.count(MALFORMED)
            return []
        return handler(header, [data for data, _ in beats[1:]])

    def stream(self, beats):
        """Split a beat sequence at TLAST and apply each packet; returns all egress packets."""
        egress, current = [], []
        for beat in beats:
            current.append(beat)
            if beat[1]:
                egress.extend(self.packet(current))
                current = []
        if current:
            raise ValueError("stream ends inside a packet")
        return egress

    def _frame(self, header, payload):
        if len(payload) < FRAME_REFERENCE_BEATS:
            self.count(FRAME_DROPS)
            return []
        # commit at the 8th reference beat
        self.frame_index += 1
        n = self.frame_index
        self.reference_history[n % REF_SLOTS] = unpack_pairs(payload[:FRAME_REFERENCE_BEATS])
        self.count(FRAMES)
        egress = self._anti_noise(header & MASK16, self.fir(n))
        mic_beats = payload[FRAME_REFERENCE_BEATS:FRAME_REFERENCE_BEATS + FRAME_MIC_BEATS]
        errors = unpack_pairs(mic_beats)
        self.mic_history[n % MIC_SLOTS] = errors + [0] * (MICS - len(errors))
        if len(mic_beats) < FRAME_MIC_BEATS:
            self.count(MIC_ERRORS)
            return egress
        if len(payload) > FRAME_REFERENCE_BEATS + FRAME_MIC_BEATS:
            self.count(MALFORMED)
        if self.registers[CTRL] & 1:
            self.update(n, self.adjoint(n))
        return egress

    def _anti_noise(self, tag, outputs):
        index = self.anti_noise_index
        self.anti_noise_index += 1
        if index in self.dropped_anti_noise:
            self.count(EGRESS_DROPS)
            return []
        words = [(ANTI_NOISE << 28) | tag] + pack_pairs(outputs)
        return [[(word, int(i == len(words) - 1)) for i, word in enumerate(words)]]

    def _register_write(self, header, payload):
        if payload:
            self.count(MALFORMED)
            return []
        address = (header >> 16) & 0xFF
        if address in WRITABLE_WIDTH:
            self.registers[address] = header & ((1 << WRITABLE_WIDTH[address]) - 1)
        return []

    def _load(self, header, payload, address_bits, space, write):
        count = ((header >> 16) & 0x3FF) + 1
        address = header & ((1 << address_bits) - 1)
        for i in range(min(len(payload) // 2, count)):
            write((address + i) % space, payload[2 * i] | (payload[2 * i + 1] << 32))
        if len(payload) < 2 * count:
            self.count(LOAD_ERRORS)
        elif len(payload) > 2 * count:
            self.count(MALFORMED)
        return []

    def _model_load(self, header, payload):
        return self._load(header, payload, 10, MODEL_WORDS, self.write_model_word)

    def _tap_load(self, header, payload):
        return self._load(header, payload, 13, TAP_SPACE, self.write_tap_word)

    def _clear(self, header, payload):
        if payload:
            self.count(MALFORMED)
        else:
            self.clear_memories()
        return []

    def _readback(self, header, payload):
        if payload:
            self.count(MALFORMED)
            return []
        space = (header >> 24) & 3
        address = header & 0x1FFF
        if space == 0:
            word = self.read_register(address & 0xFF)
        elif space == 1:
            word = self.model_word(address & 0x3FF)
        elif space == 2:
            word = self.tap_word(address)
        else:
            word = 0
        return [[((REPLY << 28) | (space << 24) | address, 0),
                 (word & MASK32, 0),
                 (word >> 32, 1)]]


# PACKET BUILDERS

def beats_of(words):
    return [(word, int(i == len(words) - 1)) for i, word in enumerate(words)]


def frame_packet(tag, references, errors):
    return beats_of([(FRAME << 28) | tag] + pack_pairs(references) + pack_pairs(errors))


def register_write_packet(address, value):
    return beats_of([(REG_WRITE << 28) | (address << 16) | value])


def load_packet(kind, address, words):
    header = (kind << 28) | ((len(words) - 1) << 16) | address
    payload = []
    for word in words:
        payload += [word & MASK32, word >> 32]
    return beats_of([header] + payload)


def readback_packet(space, address):
    return beats_of([(READBACK << 28) | (space << 24) | address])


def clear_packet():
    return beats_of([CLEAR << 28])


# CASE FILES AND CHECKER
# A case file lists beats, one per line: '<' for ingress or '>' for expected egress, then
# TLAST (0 or 1) and TDATA in hex; '#' starts a comment.

def read_case(path):
    ingress, expected = [], []
    with open(path) as case:
        for number, line in enumerate(case, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) != 3 or text[0] not in "<>" or text[1] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            beat = (int(text[2], 16), int(text[1]))
            if beat[0] > MASK32:
                raise ValueError(f"{path}:{number}: tdata wider than 32 bits")
            (ingress if text[0] == "<" else expected).append(beat)
    if not ingress:
        raise ValueError(f"{path}: no ingress beats")
    return ingress, expected


def compare(produced, expected):
    """Return one message for each egress beat that differs from the expected beat."""
    misses = []
    for position in range(max(len(produced), len(expected))):
        got = produced[position] if position < len(produced) else None
        want = expected[position] if position < len(expected) else None
        if got != want:
            misses.append(f"egress beat {position}: expected {format_beat(want)}, "
                          f"model gives {format_beat(got)}")
    return misses


def format_beat(beat):
    return "nothing" if beat is None else f"tlast {beat[1]} tdata {beat[0]:08x}"


def check_case(path):
    ingress, expected = read_case(path)
    produced = [beat for packet in Engine().stream(ingress) for beat in packet]
    return compare(produced, expected)


# RANDOM WORKLOAD

def random_samples(rng, count, scale):
    return [rng.randint(-scale, scale - 1) for _ in range(count)]


def pack_word(values, bits):
    word = 0
    for position, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * position)
    return word


def random_workload(rng, frames):
    """Packets in stream order: set-up, then frames mixed with every other packet kind."""
    # model taps of about 1/16 and controller taps of about 1/128 of full scale keep most
    # filtered errors and anti-noise samples clear of saturation
    packets = [
        register_write_packet(MU, rng.randint(10, 16)),
        register_write_packet(LAMBDA, rng.randint(20, 31)),
        register_write_packet(CTRL, rng.choice((1, 3))),
        load_packet(MODEL_LOAD, 0, [pack_word(random_samples(rng, 4, 1 << 11), 16)
                                    for _ in range(MODEL_WORDS)]),
    ]
    for bank in range(TAP_BANKS):
        packets.append(load_packet(TAP_LOAD, bank * BANK_WORDS,
                                   [pack_word(random_samples(rng, 2, 1 << 24), 32)
                                    for _ in range(BANK_WORDS)]))
    for tag in range(frames):
        references = random_samples(rng, REFERENCES, 1 << 15)
        errors = random_samples(rng, MICS, 1 << 13)
        packet = frame_packet(tag, references, errors)
        roll = rng.random()
        if roll < 0.08:
            # ended before or after the commit
            end = rng.randint(0, len(packet) - 2)
            packet = packet[:end] + [(packet[end][0], 1)]
        elif roll < 0.12:
            packet = packet[:-1] + [(packet[-1][0], 0)] + beats_of(
                [rng.getrandbits(32) for _ in range(rng.randint(1, 3))])
        packets.append(packet)
        roll = rng.random()
        if roll < 0.15:
            packets.append(readback_packet(rng.randrange(4), rng.randrange(1 << 13)))
        elif roll < 0.20:
            packets.append(register_write_packet(rng.choice((CTRL, MU, LAMBDA, FRAMES, 0x7F)),
                                                 rng.getrandbits(16)))
        elif roll < 0.25:
            kind = rng.choice((MODEL_LOAD, TAP_LOAD))
            load = load_packet(kind, rng.getrandbits(13),
                               [rng.getrandbits(64) for _ in range(rng.randint(1, 8))])
            end = rng.randint(0, len(load) - 1)
            packets.append(load[:end] + [(load[end][0], 1)])
        elif roll < 0.27:
            packets.append(beats_of([rng.choice((0x0, 0x7, 0xF)) << 28, rng.getrandbits(32)]))
        elif roll < 0.28:
            packets.append(clear_packet())
    packets += [readback_packet(0, address) for address in (CTRL, MU, LAMBDA) + COUNTERS]
    return packets


def write_hex(path, beats, title):
    # $readmemh words of 33 bits: bit 32 TLAST, bits 31:0 TDATA
    with open(path, "w") as hex_file:
        hex_file.write(f"// {title}\n")
        for data, last in beats:
            hex_file.write(f"{last:01x}{data:08x}\n")


def write_vectors(out_dir, seed, frames):
    rng = random.Random(seed)
    packets = random_workload(rng, frames)
    engine = Engine()
    egress = []
    for packet in packets:
        egress.extend(engine.packet(packet))
    ingress_beats = [beat for packet in packets for beat in packet]
    egress_beats = [beat for packet in egress for beat in packet]
    os.makedirs(out_dir, exist_ok=True)
    origin = f"written by model/anc_model.py vectors --seed {seed} --frames {frames}"
    write_hex(os.path.join(out_dir, "ingress.hex"), ingress_beats, f"ingress beats, {origin}")
    # production order, which is the port order while m_axis_tready stays high
    write_hex(os.path.join(out_dir, "egress.hex"), egress_beats,
              f"expected egress beats with m_axis_tready high, {origin}")
    with open(os.path.join(out_dir, "vectors.txt"), "w") as summary:
        summary.write(f"seed {seed}\nframes {frames}\n"
                      f"ingress_packets {len(packets)}\ningress_beats {len(ingress_beats)}\n"
                      f"egress_packets {len(egress)}\negress_beats {len(egress_beats)}\n")
    return len(ingress_beats), len(egress_beats)


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact reference model of anc_engine.")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write hex vectors of a random workload")
    vectors.add_argument("out_dir")
    vectors.add_argument("--seed", type=int, required=True)
    # more than 64 frames, so that the tap update meets nonzero delayed references
    vectors.add_argument("--frames", type=int, default=96)
    check = commands.add_parser("check", help="run case files and compare the egress")
    check.add_argument("cases", nargs="+")
    arguments = parser.parse_args(argv)

    if arguments.command == "vectors":
        ingress, egress = write_vectors(arguments.out_dir, arguments.seed, arguments.frames)
        print(f"{arguments.out_dir}: {ingress} ingress beats, {egress} egress beats")
        return 0
    failed = 0
    for path in arguments.cases:
        misses = check_case(path)
        for miss in misses:
            print(f"{path}: {miss}")
        print(f"{path}: {'FAIL' if misses else 'PASS'}")
        failed += bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
