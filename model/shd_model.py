#!/usr/bin/env python3
# Honshu-SHD reference model

import math
import random

RESIDUALS = 48
TERMS = 16
CHANNELS = 3
ENTRIES = 256
LOAD_BEATS = ENTRIES * CHANNELS
LINE_BITS = 128
RING_LINES = 256
RING_BITS = LINE_BITS * RING_LINES
MAX_PREFIX_ZEROS = 12
LEVEL_MIN = -2048
LEVEL_MAX = 2047

BASIS_CONSTANTS = [
    9244, -16011, 16011, -16011, 35801, -35801, 10335, -35801,
    17900, -19335, 94720, -14976, 12228, -14976, 47360, -19335,
]

# BANKS states
BANK_FREE = 0
BANK_READY = 2


class FormatError(Exception):
    def __init__(self, kind, end):
        super().__init__(kind)
        self.kind = kind
        self.end = end


# Fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# Color arithmetic

def basis(x, y, z):
    xx = (x * x) >> 15
    yy = (y * y) >> 15
    zz = (z * z) >> 15
    xy = (x * y) >> 15
    yz = (y * z) >> 15
    xz = (x * z) >> 15
    polynomials = [
        None,
        y,
        z,
        x,
        xy,
        yz,
        2 * zz - xx - yy,
        xz,
        xx - yy,
        (y * (3 * xx - yy)) >> 15,
        (xy * z) >> 15,
        (y * (4 * zz - xx - yy)) >> 15,
        (z * (2 * zz - 3 * xx - 3 * yy)) >> 15,
        (x * (4 * zz - xx - yy)) >> 15,
        (z * (xx - yy)) >> 15,
        (x * (xx - 3 * yy)) >> 15,
    ]
    values = [BASIS_CONSTANTS[0]]
    for k in range(1, TERMS):
        values.append(saturate((BASIS_CONSTANTS[k] * polynomials[k]) >> 15, 16))
    return values


def coefficient(weight, residual):
    return saturate(16 * weight + residual, 12)


def channel_value(coefficients, basis_values):
    total = sum(c * b for c, b in zip(coefficients, basis_values))
    assert -(1 << 31) <= total < (1 << 31)
    value = round_half_even(total + (1 << 25), 16)
    return max(0, min(1023, value))


def color(direction, weights, residuals):
    """weights[channel][term] in INT8, residuals in record order (48)."""
    basis_values = basis(*direction)
    channels = []
    for channel in range(CHANNELS):
        coefficients = [
            coefficient(weights[channel][k], residuals[channel * TERMS + k])
            for k in range(TERMS)
        ]
        channels.append(channel_value(coefficients, basis_values))
    return channels


def pack_color(channels, ident, error):
    if error:
        channels = [0, 0, 0]
    red, green, blue = channels
    return red | (green << 10) | (blue << 20) | (ident << 30) | (int(error) << 53)


# Records

def pack_record(direction, entry, chunk, offset, ident):
    x, y, z = direction
    return ((x & 0xFFFF) | ((y & 0xFFFF) << 16) | ((z & 0xFFFF) << 32)
            | (entry << 48) | (chunk << 56) | (offset << 58) | (ident << 73))


def unpack_record(word):
    return {
        "direction": (signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16)),
        "entry": (word >> 48) & 0xFF,
        "chunk": (word >> 56) & 0x3,
        "offset": (word >> 58) & 0x7FFF,
        "ident": (word >> 73) & 0x7FFFFF,
    }


def resolve_load(previous_load, chunk):
    load = previous_load
    while load % 4 != chunk:
        load += 1
    return load


def resolve_start(previous_start, offset):
    return previous_start + ((offset - previous_start) % RING_BITS)


# Residual codes

def exp_golomb(value):
    assert value >= 0
    info = bin(value + 1)[3:]
    return "0" * len(info) + "1" + info


def run_code(length):
    return exp_golomb(length)


def level_code(level):
    assert level != 0
    return exp_golomb(2 * level - 1 if level > 0 else -2 * level)


def level_value(code_value):
    return (code_value + 1) // 2 if code_value & 1 else -(code_value // 2)


def encode_residuals(residuals):
    """Run and level codes for 48 residuals, as a list of bit strings."""
    codes = []
    index = 0
    while index < RESIDUALS:
        run = 0
        while index + run < RESIDUALS and residuals[index + run] == 0:
            run += 1
        codes.append(run_code(run))
        index += run
        if index == RESIDUALS:
            break
        codes.append(level_code(residuals[index]))
        index += 1
    return codes


def read_unsigned(bit, position):
    zeros = 0
    while bit(position) == 0:
        zeros += 1
        position += 1
        if zeros > MAX_PREFIX_ZEROS:
            raise FormatError("prefix", position)
    position += 1
    info = 0
    for _ in range(zeros):
        info = (info << 1) | bit(position)
        position += 1
    return (1 << zeros) - 1 + info, position


def decode_record(bit, start):
    """Decode one record from bit(position). Returns (residuals, error kind, end)."""
    residuals = [0] * RESIDUALS
    placed = 0
    position = start
    try:
        while True:
            run, position = read_unsigned(bit, position)
            if placed + run > RESIDUALS:
                raise FormatError("run", position)
            placed += run
            if placed == RESIDUALS:
                break
            code, position = read_unsigned(bit, position)
            level = level_value(code)
            if level == 0:
                raise FormatError("zero", position)
            if not LEVEL_MIN <= level <= LEVEL_MAX:
                raise FormatError("range", position)
            residuals[placed] = level
            placed += 1
            if placed == RESIDUALS:
                break
    except FormatError as error:
        return None, error.kind, error.end
    return residuals, None, position


# Codebook

def codebook_beats(weights):
    """768 words of a load: entry by entry, red, green, blue."""
    beats = []
    for entry in range(ENTRIES):
        for channel in range(CHANNELS):
            word = 0
            for k in range(TERMS):
                word |= (weights[entry][channel][k] & 0xFF) << (8 * k)
            beats.append(word)
    return beats


def bank_status(record_loads, loads_sent):
    """Bank states once every accepted record has read its coefficients.

    record_loads holds the load of every accepted record. Returns
    (loads completed, BANKS value, BANKS mask). A free bank's load field is
    left out of the mask because its value is not defined.
    """
    holder = [None, None]
    completed = 0
    for load in range(loads_sent):
        if load >= 2 and not any(other > load - 2 for other in record_loads):
            break
        holder[load % 2] = load
        completed += 1
    value = 0
    mask = 0
    for bank in range(2):
        shift = 8 * bank
        load = holder[bank]
        if load is None:
            state, field, field_mask = BANK_FREE, 0, 0x7
        elif any(other > load for other in record_loads):
            state, field, field_mask = BANK_FREE, 0, 0x0
        else:
            state, field, field_mask = BANK_READY, load % 8, 0x7
        value |= (state | (field << 2)) << shift
        mask |= (0x3 | (field_mask << 2)) << shift
    return completed, value, mask


# Scenario builder

class Case:
    """A complete case: loads, residual stream, records, colors and counters."""

    def __init__(self, name, seed, lanes=0):
        self.name = name
        self.lanes = lanes
        self.random = random.Random(seed)
        self.loads = []
        self.load_errors = 0
        self.cb_tlast = []
        self.records = []
        self.bits = bytearray()
        self.res_tlast = {}
        self.res_control = {}
        self.cb_control = {}
        self.checkpoints = []
        self.beats = None

    # codebook loads

    def random_weights(self, style="smooth"):
        rand = self.random
        weights = []
        for entry in range(ENTRIES):
            channels = []
            wild = style == "wild" or (style == "smooth" and entry % 16 == 15)
            for channel in range(CHANNELS):
                if wild:
                    terms = [rand.randint(-128, 127) for _ in range(TERMS)]
                else:
                    terms = [rand.randint(-100, 100)]
                    terms += [rand.randint(-24, 24) for _ in range(3)]
                    terms += [rand.randint(-12, 12) for _ in range(5)]
                    terms += [rand.randint(-6, 6) for _ in range(7)]
                channels.append(terms)
            weights.append(channels)
        return weights

    def add_load(self, weights=None, style="smooth", wrong_tlast=()):
        if weights is None:
            weights = self.random_weights(style)
        self.loads.append(weights)
        for beat in range(LOAD_BEATS):
            last = beat == LOAD_BEATS - 1
            if beat in wrong_tlast:
                last = not last
                self.load_errors += 1
            self.cb_tlast.append(last)
        return len(self.loads) - 1

    # residual stream

    @property
    def stream_end(self):
        return len(self.bits)

    def append_bits(self, text):
        self.bits.extend(1 if c == "1" else 0 for c in text)

    def append_random_bits(self, count):
        self.bits.extend(self.random.getrandbits(1) for _ in range(count))

    def pad_to_line(self, offset=0):
        """Fill with random bits up to bit `offset` of the next line boundary."""
        count = (offset - self.stream_end) % LINE_BITS
        self.append_random_bits(count)

    def flip_bit(self, position):
        self.bits[position] ^= 1

    # records

    def random_direction(self, kind="unit"):
        rand = self.random
        if kind == "unit":
            while True:
                vector = [rand.gauss(0.0, 1.0) for _ in range(3)]
                norm = math.sqrt(sum(v * v for v in vector))
                if norm > 1e-6:
                    break
            return tuple(max(-32768, min(32767, round(32767 * v / norm))) for v in vector)
        if kind == "any":
            return tuple(rand.randint(-32768, 32767) for _ in range(3))
        extremes = [-32768, -32767, -1, 0, 1, 32767, 23170, -23170]
        return tuple(rand.choice(extremes) for _ in range(3))

    def random_residuals(self, codes, max_bits=None, magnitude=15):
        """48 residuals whose encoding has exactly `codes` codes."""
        rand = self.random
        assert 1 <= codes <= 2 * RESIDUALS
        levels = codes // 2
        ends_on_level = codes % 2 == 0
        for _ in range(1000):
            residuals = [0] * RESIDUALS
            if ends_on_level:
                positions = sorted(rand.sample(range(RESIDUALS - 1), levels - 1)) + [RESIDUALS - 1]
            else:
                positions = sorted(rand.sample(range(RESIDUALS - 1), levels))
            for position in positions:
                value = rand.randint(1, magnitude)
                residuals[position] = value if rand.getrandbits(1) else -value
            encoded = encode_residuals(residuals)
            assert len(encoded) == codes
            if max_bits is None or sum(len(code) for code in encoded) <= max_bits:
                return residuals
        raise ValueError("no residual vector fits %d codes in %s bits" % (codes, max_bits))

    def add_record(self, load, residuals=None, codes=None, direction=None, entry=None,
                   ident=None, gap=0, trailing=""):
        """Place a record's codes `gap` bits after the stream end.

        `codes` is a bit string used as written (for format errors); otherwise the
        residuals are encoded. `trailing` bits follow the codes and belong to no
        record.
        """
        rand = self.random
        if codes is None:
            if residuals is None:
                residuals = self.random_residuals(rand.randint(1, 12), max_bits=128)
            codes = "".join(encode_residuals(residuals))
        if direction is None:
            direction = self.random_direction()
        if entry is None:
            entry = rand.randrange(ENTRIES)
        if ident is None:
            ident = rand.getrandbits(23)
        self.append_random_bits(gap)
        start = self.stream_end
        self.append_bits(codes)
        end = self.stream_end
        self.append_bits(trailing)
        record = {
            "load": load, "direction": direction, "entry": entry, "ident": ident,
            "start": start, "written_end": end, "gate": 0, "pause": 0,
        }
        self.records.append(record)
        return len(self.records) - 1

    # traffic control

    def pause_record(self, index, cycles, after_colors=0):
        self.records[index]["gate"] = after_colors
        self.records[index]["pause"] = cycles

    def pause_residual(self, beat, cycles, after_colors=0):
        self.res_control[beat] = (after_colors, cycles)

    def pause_codebook(self, beat, cycles, after_colors=0):
        self.cb_control[beat] = (after_colors, cycles)

    def check_banks(self, after_colors, delay, records_accepted, loads_sent):
        """Read BANKS `delay` cycles after `after_colors` colors."""
        loads = [r["load"] for r in self.records[:records_accepted]]
        _, value, mask = bank_status(loads, loads_sent)
        self.checkpoints.append((1, after_colors, delay, value, mask))

    def check_residual_beats(self, after_colors, delay, beats):
        """Count residual beats accepted `delay` cycles after `after_colors` colors."""
        self.checkpoints.append((2, after_colors, delay, beats, 0xFFFFFFFF))

    # expected results

    def finish(self, extra_lines=0, tlast_rate=0.05, stream_lines=None, pending=False):
        """Close the stream and compute the results.

        A pending case has records whose load is never sent, so it expects
        no colors.
        """
        rand = self.random
        self.pending = pending
        self.pad_to_line()
        self.append_random_bits(extra_lines * LINE_BITS)
        if stream_lines is not None:
            assert stream_lines * LINE_BITS >= self.stream_end
            self.append_random_bits(stream_lines * LINE_BITS - self.stream_end)
        self.beats = len(self.bits) // LINE_BITS
        for beat in range(self.beats):
            if beat not in self.res_tlast:
                self.res_tlast[beat] = rand.random() < tlast_rate
        self.check_rules()
        self.expected = self.compute_expected()

    def bit(self, position):
        if position >= len(self.bits):
            raise IndexError("record reads past the residual stream at bit %d" % position)
        return self.bits[position]

    def check_rules(self):
        previous_load = 0
        previous_start = 0
        previous_end = 0
        for index, record in enumerate(self.records):
            chunk = record["load"] % 4
            if resolve_load(previous_load, chunk) != record["load"]:
                raise ValueError("%s: record %d breaks the chunk rule" % (self.name, index))
            offset = record["start"] % RING_BITS
            if resolve_start(previous_start, offset) != record["start"]:
                raise ValueError("%s: record %d is a ring or more ahead" % (self.name, index))
            if record["start"] < previous_end:
                raise ValueError("%s: record %d overlaps the previous codes" % (self.name, index))
            previous_load = record["load"]
            previous_start = record["start"]
            previous_end = record["written_end"]
        if self.beats > previous_start // LINE_BITS + RING_LINES:
            raise ValueError("%s: stream runs more than a ring past the last record" % self.name)
        if self.pending:
            return
        loads = [r["load"] for r in self.records]
        completed, _, _ = bank_status(loads, len(self.loads))
        if completed != len(self.loads):
            raise ValueError("%s: load %d can never start" % (self.name, completed))
        if loads and max(loads) >= len(self.loads):
            raise ValueError("%s: a record uses a load that is never sent" % self.name)

    def compute_expected(self):
        colors = []
        errors = 0
        reach = 0
        for record in self.records:
            residuals, error, end = decode_record(self.bit, record["start"])
            record["error"] = error
            record["end"] = end
            reach = max(reach, end)
            if self.pending:
                continue
            if error:
                errors += 1
                colors.append(pack_color([0, 0, 0], record["ident"], True))
                continue
            weights = self.loads[record["load"]][record["entry"]]
            channels = color(record["direction"], weights, residuals)
            record["color"] = channels
            colors.append(pack_color(channels, record["ident"], False))
        loads = [r["load"] for r in self.records]
        _, banks, banks_mask = bank_status(loads, len(self.loads))
        return {
            "colors": colors,
            "RECORDS": len(self.records),
            "COLORS": len(colors),
            "FORMAT_ERRORS": errors,
            "LOADS": len(self.loads),
            "LOAD_ERRORS": self.load_errors,
            "RES_PACKETS": sum(1 for beat in range(self.beats) if self.res_tlast[beat]),
            "BANKS": banks,
            "BANKS_MASK": banks_mask,
            "reach": reach,
        }

    # files

    def record_words(self):
        words = []
        for record in self.records:
            word = pack_record(record["direction"], record["entry"], record["load"] % 4,
                               record["start"] % RING_BITS, record["ident"])
            words.append((record["gate"], record["pause"], word))
        return words

    def residual_words(self):
        words = []
        for beat in range(self.beats):
            data = 0
            for i in range(LINE_BITS):
                data |= self.bits[beat * LINE_BITS + i] << i
            gate, pause = self.res_control.get(beat, (0, 0))
            words.append((gate, pause, int(self.res_tlast[beat]), data))
        return words

    def codebook_words(self):
        words = []
        for load, weights in enumerate(self.loads):
            for beat, data in enumerate(codebook_beats(weights)):
                index = load * LOAD_BEATS + beat
                gate, pause = self.cb_control.get(index, (0, 0))
                words.append((gate, pause, int(self.cb_tlast[index]), data))
        return words


# Self-test

def self_test():
    def decode_bits(text):
        bits = [1 if c == "1" else 0 for c in text]
        return lambda position: bits[position]

    def unsigned_of(text):
        return read_unsigned(decode_bits(text), 0)[0]

    # Check the example codes
    print("model: example codes")
    assert unsigned_of("1") == 0
    assert unsigned_of("010") == 1
    assert unsigned_of("00000110001") == 48
    assert level_value(unsigned_of("010")) == 1
    assert level_value(unsigned_of("011")) == -1
    assert level_value(unsigned_of("00100")) == 2
    assert run_code(48) == "00000110001"
    assert level_code(1) == "010" and level_code(-1) == "011" and level_code(2) == "00100"

    # Decode a record of zero residuals
    residuals, error, end = decode_record(decode_bits("00000110001" + "0" * 20), 0)
    assert residuals == [0] * 48 and error is None and end == 11

    # Check level boundaries and every error kind
    print("model: level boundaries and format errors")
    for level in (2047, -2048, 2046, -2047):
        code = run_code(0) + level_code(level) + run_code(47)
        residuals, error, _ = decode_record(decode_bits(code), 0)
        assert error is None and residuals[0] == level
    assert len(level_code(-2048)) == 25
    for level, kind in ((2048, "range"), (-2049, "range"), (2049, "range")):
        code = run_code(0) + exp_golomb(2 * level - 1 if level > 0 else -2 * level) + "1" * 40
        assert decode_record(decode_bits(code), 0)[1] == kind
    assert decode_record(decode_bits("1" + "1" + "0" * 30), 0)[1] == "zero"
    assert decode_record(decode_bits("0" * 13 + "1" * 20), 0)[1] == "prefix"
    assert decode_record(decode_bits("1" + "0" * 13 + "1" * 20), 0)[1] == "prefix"
    assert decode_record(decode_bits(run_code(49) + "1" * 20), 0)[1] == "run"
    assert decode_record(decode_bits(run_code(47) + level_code(5) + "0" * 30), 0)[1] is None
    assert decode_record(decode_bits(run_code(47) + level_code(5) + "0" * 30), 0)[2] == 11 + 7

    # Check the run and level coder both ways
    rand = random.Random(1)
    for _ in range(200):
        residuals = [0] * 48
        for position in rand.sample(range(48), rand.randint(0, 48)):
            residuals[position] = rand.choice([-1, 1]) * rand.randint(1, 2047)
        text = "".join(encode_residuals(residuals))
        decoded, error, end = decode_record(decode_bits(text + "1"), 0)
        assert error is None and decoded == residuals and end == len(text)

    # Compute a color by hand: direction along +z, only terms 0 and 2
    print("model: color arithmetic")
    values = basis(0, 0, 32767)
    assert values[0] == 9244 and values[2] == (16011 * 32767) >> 15 == 16010
    assert values[1] == 0 and values[3] == 0
    # zz = 32766, so term 6 is (10335 * 65532) >> 15 = 20668
    assert values[6] == (10335 * 2 * ((32767 * 32767) >> 15)) >> 15 == 20668
    weights = [[0] * 16 for _ in range(3)]
    weights[0][0] = 64
    weights[1][2] = -32
    residuals = [0] * 48
    residuals[16 + 2] = 5
    channels = color((0, 0, 32767), weights, residuals)
    # red: 1024 * 9244 = 9465856, (9465856 + 2^25) / 2^16 = 656.4 -> 656
    # green: (-512 + 5) * 16010 = -8117070, (-8117070 + 2^25) / 2^16 = 388.13 -> 388
    # blue: 0 + 2^25 -> 512
    assert channels == [656, 388, 512], channels

    # Check rounding half to even and the clamps
    assert round_half_even(3 << 15, 16) == 2 and round_half_even(1 << 15, 16) == 0
    assert round_half_even(-(1 << 15), 16) == 0 and round_half_even(-(3 << 15), 16) == -2
    assert channel_value([2047] * 16, [32767] * 16) == 1023
    assert channel_value([-2048] * 16, [32767] * 16) == 0
    assert coefficient(127, 2047) == 2047 and coefficient(-128, -2048) == -2048
    assert basis(-32768, -32768, -32768)[10] == -32768

    # Check record packing and the load and start rules
    print("model: records, loads and ring positions")
    word = pack_record((-1, 2, -32768), 200, 3, 32767, 0x7FFFFF)
    assert unpack_record(word) == {"direction": (-1, 2, -32768), "entry": 200, "chunk": 3,
                                   "offset": 32767, "ident": 0x7FFFFF}
    assert word >> 96 == 0
    assert resolve_load(0, 0) == 0 and resolve_load(0, 3) == 3 and resolve_load(5, 0) == 8
    assert resolve_start(0, 100) == 100 and resolve_start(32000, 100) == 32868
    assert resolve_start(32868, 100) == 32868
    assert pack_color([1023, 0, 5], 0x7FFFFF, False) == 1023 | (5 << 20) | (0x7FFFFF << 30)
    assert pack_color([1, 2, 3], 1, True) == (1 << 30) | (1 << 53)

    # Check the bank rules
    print("model: codebook banks")
    assert bank_status([], 0) == (0, 0, 0x1F1F)
    assert bank_status([0, 0], 2) == (2, 0x0402 | 0x200 | 0x2, 0x1F1F)
    assert bank_status([0, 3], 4)[0] == 4
    assert bank_status([0], 3)[0] == 2
    completed, value, mask = bank_status([0, 1, 2], 3)
    assert completed == 3 and value & mask == 0x00A and mask == 0x031F

    print("model: self-test passed")


if __name__ == "__main__":
    self_test()
