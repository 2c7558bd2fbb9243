import pathlib
import re

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ope_pkg.sv"

TYPE_CONFIG = 1
TYPE_ACT = 2
TYPE_WGT = 3
TYPE_END = 4
TYPE_RESULT = 8

ROWS = 128
PARTITIONS = 4
VALUES_PER_BEAT = 32
SUMS_PER_BEAT = 16
BITMAP_MASK = (1 << 128) - 1
BEAT_MASK = (1 << 512) - 1
CLOSING_BEAT = BEAT_MASK

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
CANONICAL_NAN = 0x7FC00000


def read_weight_lanes(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^\s*localparam\s+int\s+WEIGHT_LANES\s*=\s*(\d+)\s*;", text, re.M)
    if match is None:
        raise RuntimeError(f"{path}: no WEIGHT_LANES localparam")
    lanes = int(match.group(1))
    if not 1 <= lanes <= 4:
        raise RuntimeError(f"{path}: WEIGHT_LANES = {lanes} is outside 1 to 4")
    return lanes


WEIGHT_LANES = read_weight_lanes()


def columns(lanes=None):
    return 32 * (lanes or WEIGHT_LANES)


# NUMBER FORMAT

def _bf16_fields(value):
    sign = value >> 15 & 1
    exponent = value >> 7 & 0xFF
    fraction = value & 0x7F
    if exponent == 0:
        return sign, "zero", 0, 0
    if exponent == 0xFF:
        return sign, "inf" if fraction == 0 else "nan", 0, 0
    return sign, "finite", 0x80 | fraction, exponent - 134


def _fp32_fields(bits):
    sign = bits >> 31 & 1
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, "zero", 0, 0
    if exponent == 0xFF:
        return sign, "inf" if fraction == 0 else "nan", 0, 0
    return sign, "finite", 0x800000 | fraction, exponent - 150


def round_fp32(sign, magnitude, exponent):
    """FP32 bits of (-1)^sign * magnitude * 2^exponent, nearest even, flushed below 2^-126."""
    if magnitude == 0:
        return sign << 31
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
        magnitude = kept
    else:
        magnitude <<= -shift
    biased = exponent + shift + 150
    if biased >= 0xFF:
        return sign << 31 | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | magnitude & 0x7FFFFF


def bf16_mul(a, b, negate=False):
    """FP32 bits of the product of two BF16 inputs, sign inverted when negate is set."""
    sign_a, kind_a, significand_a, exponent_a = _bf16_fields(a)
    sign_b, kind_b, significand_b, exponent_b = _bf16_fields(b)
    sign = sign_a ^ sign_b ^ int(bool(negate))
    if kind_a == "nan" or kind_b == "nan":
        return CANONICAL_NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return CANONICAL_NAN
        return sign << 31 | POSITIVE_INFINITY
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31

    # 16 significant bits at most, so the product is exact inside the FP32 range
    return round_fp32(sign, significand_a * significand_b, exponent_a + exponent_b)


def fp32_add(a, b):
    """FP32 bits of a + b with the engine's rules."""
    sign_a, kind_a, significand_a, exponent_a = _fp32_fields(a)
    sign_b, kind_b, significand_b, exponent_b = _fp32_fields(b)
    if kind_a == "nan" or kind_b == "nan":
        return CANONICAL_NAN
    if kind_a == "inf" and kind_b == "inf":
        return CANONICAL_NAN if sign_a != sign_b else a
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b

    # exact sum in units of 2^-150
    value_a = significand_a << (exponent_a + 150) if kind_a == "finite" else 0
    value_b = significand_b << (exponent_b + 150) if kind_b == "finite" else 0
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return (sign_a & sign_b) << 31
    return round_fp32(int(total < 0), abs(total), -150)


def relu(bits):
    return POSITIVE_ZERO if bits >> 31 else bits


def is_nan(bits):
    return bits >> 23 & 0xFF == 0xFF and bits & 0x7FFFFF != 0


# PACKETS

def popcount(value):
    return bin(value).count("1")


def packet_length(header):
    """Beats that a packet with this header must have, None for an unknown type."""
    kind = header & 0xF
    if kind in (TYPE_CONFIG, TYPE_END):
        return 1
    if kind in (TYPE_ACT, TYPE_WGT):
        count = popcount(header >> 128 & BITMAP_MASK)
        return 1 + (count + VALUES_PER_BEAT - 1) // VALUES_PER_BEAT
    return None


def pack_entries(entries):
    """Bitmap and packed values of a {index: bf16} mapping."""
    bitmap = 0
    for index in entries:
        if not 0 <= index < 128:
            raise ValueError(f"index {index} outside the bitmap")
        bitmap |= 1 << index
    return bitmap, [entries[index] & 0xFFFF for index in sorted(entries)]


def _encode_operand(kind, bitmap, values, junk=0, fill=0):
    bitmap &= BITMAP_MASK
    count = popcount(bitmap)
    if len(values) != count:
        raise ValueError(f"{len(values)} values for {count} bitmap bits")
    header = kind | bitmap << 128 | (junk & BEAT_MASK & ~(0xF | BITMAP_MASK << 128))
    beats = [header]
    for start in range(0, count, VALUES_PER_BEAT):
        word = 0
        for lane in range(VALUES_PER_BEAT):
            index = start + lane
            value = values[index] if index < count else fill
            word |= (value & 0xFFFF) << (16 * lane)
        beats.append(word)
    return [(beat, position == len(beats) - 1) for position, beat in enumerate(beats)]


def encode_config(tile_id, negate=False, relu=False, junk=0):
    fields = 0xF | 0xFFFF << 16 | 0b11 << 32
    header = TYPE_CONFIG | (tile_id & 0xFFFF) << 16 | int(bool(negate)) << 32 | int(bool(relu)) << 33
    return [(header | (junk & BEAT_MASK & ~fields), True)]


def encode_act(bitmap, values, junk=0, fill=0):
    return _encode_operand(TYPE_ACT, bitmap, values, junk, fill)


def encode_wgt(bitmap, values, junk=0, fill=0):
    return _encode_operand(TYPE_WGT, bitmap, values, junk, fill)


def encode_end(junk=0):
    return [(TYPE_END | (junk & BEAT_MASK & ~0xF), True)]


def decode_operand(beats, limit=ROWS):
    """(index, bf16) entries of an ACT or WGT packet, indices below limit."""
    beats = [beat[0] if isinstance(beat, tuple) else beat for beat in beats]
    bitmap = beats[0] >> 128 & BITMAP_MASK
    entries = []
    position = 0
    for index in range(128):
        if bitmap >> index & 1:
            beat = beats[1 + position // VALUES_PER_BEAT]
            value = beat >> (16 * (position % VALUES_PER_BEAT)) & 0xFFFF
            if index < limit:
                entries.append((index, value))
            position += 1
    return entries


# TILE ARITHMETIC

def tile_result(steps, negate=False, relu_enable=False, lanes=None):
    """Returned sums [row][column] of a tile, steps as (activation, weight) entry lists."""
    width = columns(lanes)
    sums = [[POSITIVE_ZERO] * width for _ in range(ROWS)]
    for activations, weights in steps:
        for row, act in activations:
            line = sums[row]
            for column, weight in weights:
                if column < width:
                    line[column] = fp32_add(line[column], bf16_mul(act, weight, negate))
    if relu_enable:
        sums = [[relu(value) for value in line] for line in sums]
    return sums


def drain_position(beat, lane, lanes=None):
    """Tile row and column of sum `lane` in data beat `beat`."""
    lanes = lanes or WEIGHT_LANES
    partition = beat % PARTITIONS
    own = 2 * (beat // PARTITIONS) + lane // 8
    word = own // lanes
    element = 8 * (own % lanes) + lane % 8
    row = 32 * partition + 4 * (word // 16) + element // (2 * lanes)
    column = 2 * lanes * (word % 16) + element % (2 * lanes)
    return row, column


def result_header(tile_id, step_count, negate=False, relu_enable=False):
    return (TYPE_RESULT | (tile_id & 0xFFFF) << 16 | (step_count & 0xFFFF) << 32
            | int(bool(negate)) << 48 | int(bool(relu_enable)) << 49)


def result_packet(tile_id, step_count, negate, relu_enable, sums, lanes=None):
    """Output beats of one tile, sums as returned by tile_result."""
    lanes = lanes or WEIGHT_LANES
    beats = [(result_header(tile_id, step_count, negate, relu_enable), False)]
    count = 256 * lanes
    for beat in range(count):
        word = 0
        for lane in range(SUMS_PER_BEAT):
            row, column = drain_position(beat, lane, lanes)
            word |= sums[row][column] << (32 * lane)
        beats.append((word, beat == count - 1))
    return beats


# DECODER

class Tile:
    def __init__(self, tile_id, negate, relu_enable):
        self.tile_id = tile_id
        self.negate = negate
        self.relu = relu_enable
        self.steps = []

    @property
    def products(self):
        return sum(len(activations) * len(weights) for activations, weights in self.steps)


class Engine:
    """Packet rules of the engine, fed one input beat at a time from reset."""

    def __init__(self, lanes=None):
        self.lanes = lanes or WEIGHT_LANES
        self.open_tile = None
        self.pending = None
        self.packet = []
        self.tiles = []
        self.output = []

    def feed(self, data, last):
        self.packet.append(data & BEAT_MASK)
        if last:
            beats, self.packet = self.packet, []
            self._take(beats)

    def _take(self, beats):
        header = beats[0]
        kind = header & 0xF
        length = packet_length(header)
        if length is not None and len(beats) != length:
            return
        if self.open_tile is None:
            if kind == TYPE_CONFIG:
                self.open_tile = Tile(header >> 16 & 0xFFFF, header >> 32 & 1, header >> 33 & 1)
                self.pending = None
            return
        if kind == TYPE_ACT and self.pending is None:
            self.pending = decode_operand(beats)
        elif kind == TYPE_WGT and self.pending is not None:
            self.open_tile.steps.append((self.pending, decode_operand(beats, columns(self.lanes))))
            self.pending = None
        elif kind == TYPE_END:
            self._finish()

    def _finish(self):
        tile = self.open_tile
        self.open_tile = None
        self.pending = None
        sums = tile_result(tile.steps, tile.negate, tile.relu, self.lanes)
        self.output.extend(result_packet(tile.tile_id, len(tile.steps), tile.negate, tile.relu,
                                         sums, self.lanes))
        self.tiles.append(tile)


def run(beats, lanes=None):
    """Output beats for a stream of (data, last) input beats that starts after a reset."""
    engine = Engine(lanes)
    for data, last in beats:
        engine.feed(data, last)
    return engine.output
