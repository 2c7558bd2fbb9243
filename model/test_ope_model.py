import random
import struct
import sys
import pathlib

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ope_model as om
from ope_model import (CANONICAL_NAN, NEGATIVE_INFINITY, NEGATIVE_ZERO, POSITIVE_INFINITY,
                       POSITIVE_ZERO, bf16_mul, fp32_add, relu)

ONE = 0x3F80
TWO = 0x4000
HALF = 0x3F00
ONE_AND_HALF = 0x3FC0
MINUS_ONE = 0xBF80
PLUS_ZERO = 0x0000
MINUS_ZERO = 0x8000
INFINITY = 0x7F80
MINUS_INFINITY = 0xFF80
QUIET_NAN = 0x7FC0
NAN_WITH_SIGN = 0xFFA1
SUBNORMAL = 0x0001
MINUS_SUBNORMAL = 0x807F
TWO_POW_12 = 0x4580
TWO_POW_127 = 0x7F00
TWO_POW_MINUS_63 = 0x2000
TWO_POW_MINUS_64 = 0x1F80

F_ONE = 0x3F800000
F_TWO = 0x40000000
F_MINUS_ONE = 0xBF800000
F_TWO_POW_24 = 0x4B800000
F_MIN_NORMAL = 0x00800000
F_MAX = 0x7F7FFFFF


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def sum_of(products):
    total = POSITIVE_ZERO
    for product in products:
        total = fp32_add(total, product)
    return total


# INPUT DECODING

def test_exponent_zero_reads_as_signed_zero():
    assert bf16_mul(SUBNORMAL, ONE) == POSITIVE_ZERO
    assert bf16_mul(MINUS_SUBNORMAL, ONE) == NEGATIVE_ZERO
    assert bf16_mul(SUBNORMAL, MINUS_ONE) == NEGATIVE_ZERO
    assert bf16_mul(INFINITY, SUBNORMAL) == CANONICAL_NAN


def test_exponent_255_is_infinity_or_nan():
    assert bf16_mul(INFINITY, ONE) == POSITIVE_INFINITY
    assert bf16_mul(0x7F81, ONE) == CANONICAL_NAN
    assert bf16_mul(0x7FFF, ONE) == CANONICAL_NAN


# PRODUCTS

def test_product_is_exact():
    assert bf16_mul(ONE, ONE) == F_ONE
    assert bf16_mul(ONE_AND_HALF, ONE_AND_HALF) == 0x40100000
    assert bf16_mul(0x3FFF, 0x3FFF) == 0x407E0100
    assert bf16_mul(TWO_POW_12, TWO_POW_12) == F_TWO_POW_24


def test_product_overflow_is_infinity():
    assert bf16_mul(TWO_POW_127, TWO) == POSITIVE_INFINITY
    assert bf16_mul(TWO_POW_127, 0xC000) == NEGATIVE_INFINITY
    assert bf16_mul(0x7F7F, 0x7F7F) == POSITIVE_INFINITY
    assert bf16_mul(0x7F7F, ONE) == 0x7F7F0000
    assert bf16_mul(TWO_POW_127, 0x3FFF) == 0x7F7F0000


def test_product_underflow_is_signed_zero():
    assert bf16_mul(TWO_POW_MINUS_64, TWO_POW_MINUS_63) == POSITIVE_ZERO
    assert bf16_mul(TWO_POW_MINUS_64 | 0x8000, TWO_POW_MINUS_63) == NEGATIVE_ZERO
    assert bf16_mul(TWO_POW_MINUS_63, TWO_POW_MINUS_63) == F_MIN_NORMAL
    assert bf16_mul(0x0080, 0x3F7F) == POSITIVE_ZERO
    assert bf16_mul(0x00FF, 0x3F7F) == 0x00FE0100


def test_nan_and_infinity_products():
    assert bf16_mul(QUIET_NAN, ONE) == CANONICAL_NAN
    assert bf16_mul(NAN_WITH_SIGN, MINUS_ONE) == CANONICAL_NAN
    assert bf16_mul(QUIET_NAN, PLUS_ZERO) == CANONICAL_NAN
    assert bf16_mul(INFINITY, PLUS_ZERO) == CANONICAL_NAN
    assert bf16_mul(MINUS_ZERO, MINUS_INFINITY) == CANONICAL_NAN
    assert bf16_mul(INFINITY, MINUS_ONE) == NEGATIVE_INFINITY
    assert bf16_mul(MINUS_INFINITY, MINUS_INFINITY) == POSITIVE_INFINITY


def test_zero_products_take_exclusive_or_sign():
    assert bf16_mul(PLUS_ZERO, ONE) == POSITIVE_ZERO
    assert bf16_mul(MINUS_ZERO, ONE) == NEGATIVE_ZERO
    assert bf16_mul(MINUS_ZERO, MINUS_ONE) == POSITIVE_ZERO
    assert bf16_mul(PLUS_ZERO, 0xFF7F) == NEGATIVE_ZERO


def test_negate_inverts_every_product_sign():
    assert bf16_mul(ONE, ONE, negate=True) == F_MINUS_ONE
    assert bf16_mul(MINUS_ONE, ONE, negate=True) == F_ONE
    assert bf16_mul(PLUS_ZERO, ONE, negate=True) == NEGATIVE_ZERO
    assert bf16_mul(INFINITY, ONE, negate=True) == NEGATIVE_INFINITY
    assert bf16_mul(TWO_POW_MINUS_64, TWO_POW_MINUS_63, negate=True) == NEGATIVE_ZERO
    assert bf16_mul(QUIET_NAN, ONE, negate=True) == CANONICAL_NAN
    assert bf16_mul(INFINITY, PLUS_ZERO, negate=True) == CANONICAL_NAN


# ADDITION

def test_sum_starts_at_positive_zero():
    assert sum_of([]) == POSITIVE_ZERO
    assert sum_of([NEGATIVE_ZERO]) == POSITIVE_ZERO
    assert sum_of([F_MINUS_ONE]) == F_MINUS_ONE


def test_round_to_nearest_even_ties():
    assert fp32_add(F_TWO_POW_24, F_ONE) == F_TWO_POW_24
    assert fp32_add(0x4B800001, F_ONE) == 0x4B800002
    assert sum_of([F_TWO_POW_24, F_ONE, F_TWO]) == 0x4B800001
    assert sum_of([F_ONE, F_TWO, F_TWO_POW_24]) == 0x4B800002
    assert fp32_add(F_ONE, 0x33800000) == F_ONE
    assert fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    assert fp32_add(F_ONE, 0x33810000) == 0x3F800001
    assert fp32_add(F_ONE, 0xB3800000) == 0x3F7FFFFF
    assert fp32_add(F_ONE, 0xB3000000) == F_ONE


def test_cancellation_gives_positive_zero():
    assert fp32_add(F_ONE, F_MINUS_ONE) == POSITIVE_ZERO
    assert fp32_add(F_MINUS_ONE, F_ONE) == POSITIVE_ZERO
    assert fp32_add(POSITIVE_ZERO, NEGATIVE_ZERO) == POSITIVE_ZERO
    assert fp32_add(NEGATIVE_ZERO, POSITIVE_ZERO) == POSITIVE_ZERO
    assert fp32_add(NEGATIVE_ZERO, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert fp32_add(NEGATIVE_ZERO, F_MINUS_ONE) == F_MINUS_ONE


def test_small_result_is_flushed_with_its_sign():
    one_and_half_min = 0x00C00000
    assert fp32_add(one_and_half_min, F_MIN_NORMAL | 0x80000000) == POSITIVE_ZERO
    assert fp32_add(one_and_half_min | 0x80000000, F_MIN_NORMAL) == NEGATIVE_ZERO
    assert fp32_add(0x00800001, 0x80800000) == POSITIVE_ZERO
    assert fp32_add(0x01000000, 0x80800000) == F_MIN_NORMAL
    assert fp32_add(F_MIN_NORMAL, F_MIN_NORMAL) == 0x01000000


def test_sum_overflow_gives_infinity():
    one_and_half_127 = bf16_mul(TWO_POW_127, ONE_AND_HALF)
    assert one_and_half_127 == 0x7F400000
    assert fp32_add(one_and_half_127, one_and_half_127) == POSITIVE_INFINITY
    assert fp32_add(one_and_half_127 | 1 << 31, one_and_half_127 | 1 << 31) == NEGATIVE_INFINITY
    assert fp32_add(F_MAX, 0x73000000) == POSITIVE_INFINITY
    assert fp32_add(F_MAX, 0x72FFFFFF) == F_MAX


def test_exact_products_reach_the_largest_sum():
    total = POSITIVE_ZERO
    negative = POSITIVE_ZERO
    for value in (0x7F7F, 0x7B7F, 0x777F):
        total = fp32_add(total, bf16_mul(value, ONE))
        negative = fp32_add(negative, bf16_mul(value | 0x8000, ONE))
    assert total == F_MAX
    assert negative == F_MAX | 1 << 31
    assert fp32_add(total, bf16_mul(0x7300, ONE)) == POSITIVE_INFINITY
    assert fp32_add(total, bf16_mul(0x7300, HALF)) == F_MAX
    assert fp32_add(total, bf16_mul(0x7300, MINUS_ONE)) == F_MAX - 1
    assert fp32_add(negative, bf16_mul(0xF301, ONE)) == NEGATIVE_INFINITY


def test_infinity_and_nan_sums():
    assert fp32_add(POSITIVE_INFINITY, F_MINUS_ONE) == POSITIVE_INFINITY
    assert fp32_add(NEGATIVE_INFINITY, NEGATIVE_INFINITY) == NEGATIVE_INFINITY
    assert fp32_add(POSITIVE_INFINITY, NEGATIVE_INFINITY) == CANONICAL_NAN
    assert fp32_add(CANONICAL_NAN, POSITIVE_INFINITY) == CANONICAL_NAN
    assert fp32_add(0xFFC00001, F_ONE) == CANONICAL_NAN
    assert fp32_add(F_ONE, 0x7F800001) == CANONICAL_NAN


def test_relu_of_negative_values():
    assert relu(NEGATIVE_ZERO) == POSITIVE_ZERO
    assert relu(NEGATIVE_INFINITY) == POSITIVE_ZERO
    assert relu(F_MINUS_ONE) == POSITIVE_ZERO
    assert relu(POSITIVE_INFINITY) == POSITIVE_INFINITY
    assert relu(CANONICAL_NAN) == CANONICAL_NAN
    assert relu(F_ONE) == F_ONE


def test_adder_matches_binary32_on_normal_results():
    generator = random.Random(7)
    for _ in range(20000):
        first = generator.getrandbits(1) << 31 | generator.randint(1, 254) << 23 | generator.getrandbits(23)
        exponent = (first >> 23 & 0xFF) + generator.randint(-26, 26)
        second = generator.getrandbits(1) << 31 | min(max(exponent, 1), 254) << 23 | generator.getrandbits(23)
        total = struct.unpack("<f", struct.pack("<I", first))[0] + struct.unpack("<f", struct.pack("<I", second))[0]
        if total != 0 and 2.0 ** -125 < abs(total) < 2.0 ** 127:
            rounded = fp32_bits(total)
            if abs(struct.unpack("<f", struct.pack("<I", rounded))[0] - total) <= abs(total) * 2.0 ** -24:
                assert fp32_add(first, second) == rounded


# TILE AND RESULT PACKET

@pytest.mark.parametrize("lanes", [1, 2, 3, 4])
def test_drain_order_is_a_bijection(lanes):
    seen = set()
    for beat in range(256 * lanes):
        for lane in range(16):
            row, column = om.drain_position(beat, lane, lanes)
            assert 32 * (beat % 4) <= row < 32 * (beat % 4) + 32
            assert 0 <= column < 32 * lanes
            seen.add((row, column))
    assert len(seen) == 128 * 32 * lanes


def test_drain_order_at_four_lanes():
    assert om.drain_position(0, 0, 4) == (0, 0)
    assert om.drain_position(0, 7, 4) == (0, 7)
    assert om.drain_position(0, 8, 4) == (1, 0)
    assert om.drain_position(1, 0, 4) == (32, 0)
    assert om.drain_position(4, 0, 4) == (2, 0)
    assert om.drain_position(4, 8, 4) == (3, 0)
    assert om.drain_position(8, 0, 4) == (0, 8)
    assert om.drain_position(16 * 8, 0, 4) == (4, 0)


def test_result_packet_layout():
    sums = [[(row << 8 | column) + 1 for column in range(128)] for row in range(128)]
    beats = om.result_packet(0xBEEF, 70000, True, False, sums, 4)
    assert len(beats) == 1025
    assert beats[0] == (0xBEEF << 16 | (70000 % 65536) << 32 | 1 << 48 | 8, False)
    assert [last for _, last in beats].count(True) == 1 and beats[-1][1]
    assert beats[1][0] & 0xFFFFFFFF == 1
    assert beats[1][0] >> 32 * 8 & 0xFFFFFFFF == (1 << 8) + 1
    assert beats[2][0] & 0xFFFFFFFF == (32 << 8) + 1


def test_tile_sums_in_step_order():
    steps = [([(5, TWO_POW_12)], [(7, TWO_POW_12)]),
             ([(5, ONE)], [(7, ONE)]),
             ([(40, ONE)], [(7, ONE)]),
             ([(5, TWO)], [(7, ONE)])]
    sums = om.tile_result(steps, lanes=4)
    assert sums[5][7] == 0x4B800001
    assert sums[40][7] == F_ONE
    assert sums[5][6] == POSITIVE_ZERO


def test_relu_applies_to_negative_zero_sum():
    steps = [([(0, 0xA040)], [(0, TWO_POW_MINUS_63)]),
             ([(0, TWO_POW_MINUS_63)], [(0, TWO_POW_MINUS_63)]),
             ([(0, MINUS_ZERO)], [(0, ONE)])]
    assert om.tile_result(steps, lanes=4)[0][0] == NEGATIVE_ZERO
    assert om.tile_result(steps, relu_enable=True, lanes=4)[0][0] == POSITIVE_ZERO
    infinite = [([(0, MINUS_INFINITY)], [(0, ONE)])]
    assert om.tile_result(infinite, relu_enable=True, lanes=4)[0][0] == POSITIVE_ZERO


def test_columns_beyond_c_are_dropped():
    bitmap, values = om.pack_entries({10: ONE, 70: TWO, 100: ONE})
    beats = om.encode_wgt(bitmap, values)
    assert om.decode_operand(beats, 64) == [(10, ONE)]
    assert om.decode_operand(beats, 96) == [(10, ONE), (70, TWO)]
    assert om.decode_operand(beats, 128) == [(10, ONE), (70, TWO), (100, ONE)]


# PACKETS AND DECODER

def step(act, wgt):
    return om.encode_act(*om.pack_entries(act)) + om.encode_wgt(*om.pack_entries(wgt))


def result(beats):
    engine = om.Engine(4)
    for data, last in beats:
        engine.feed(data, last)
    return engine


def header_of(engine, index=0):
    header = engine.output[1025 * index][0]
    return {"type": header & 0xF, "tile_id": header >> 16 & 0xFFFF, "steps": header >> 32 & 0xFFFF,
            "negate": header >> 48 & 1, "relu": header >> 49 & 1, "rest": header >> 50}


def sum_at(engine, row, column, index=0):
    for beat in range(1024):
        for lane in range(16):
            if om.drain_position(beat, lane, 4) == (row, column):
                return engine.output[1025 * index + 1 + beat][0] >> 32 * lane & 0xFFFFFFFF
    raise AssertionError


def test_packet_encoding():
    bitmap = (1 << 33) - 1
    values = list(range(1, 34))
    beats = om.encode_act(bitmap, values, fill=0xDEAD)
    assert len(beats) == 3 and [last for _, last in beats] == [False, False, True]
    assert beats[0][0] == om.TYPE_ACT | bitmap << 128
    assert beats[1][0] >> 16 * 31 & 0xFFFF == 32
    assert beats[2][0] & 0xFFFF == 33 and beats[2][0] >> 16 & 0xFFFF == 0xDEAD
    assert om.encode_act(0, []) == [(om.TYPE_ACT, True)]
    assert om.packet_length(beats[0][0]) == 3
    assert om.packet_length(0x5) is None
    assert om.encode_config(0x1234, True, True)[0][0] == 0x1234 << 16 | 3 << 32 | 1


def test_packets_before_config_are_discarded():
    beats = (step({0: ONE}, {0: ONE}) + om.encode_end() + [(0x7, True)]
             + om.encode_config(3) + step({1: ONE}, {1: ONE}) + om.encode_end())
    engine = result(beats)
    assert len(engine.output) == 1025
    assert header_of(engine)["steps"] == 1
    assert sum_at(engine, 0, 0) == POSITIVE_ZERO and sum_at(engine, 1, 1) == F_ONE


def test_config_inside_tile_is_discarded():
    beats = (om.encode_config(2) + step({0: ONE}, {0: ONE}) + om.encode_config(9, True, True)
             + step({0: ONE}, {0: ONE}) + om.encode_end())
    engine = result(beats)
    assert header_of(engine) == {"type": 8, "tile_id": 2, "steps": 2, "negate": 0, "relu": 0, "rest": 0}
    assert sum_at(engine, 0, 0) == F_TWO


def test_unknown_types_are_discarded():
    beats = om.encode_config(1) + om.encode_act(*om.pack_entries({0: ONE}))
    beats += [(0x0, True), (0x5 | 1 << 128, False), (0x3F80, True), (0x8, True), (0xF, True)]
    beats += om.encode_wgt(*om.pack_entries({0: TWO})) + om.encode_end()
    engine = result(beats)
    assert header_of(engine)["steps"] == 1 and sum_at(engine, 0, 0) == F_TWO


def test_act_after_act_keeps_the_first():
    beats = (om.encode_config(1) + om.encode_act(*om.pack_entries({0: ONE}))
             + om.encode_act(*om.pack_entries({0: TWO})) + om.encode_wgt(*om.pack_entries({0: ONE}))
             + om.encode_end())
    engine = result(beats)
    assert header_of(engine)["steps"] == 1 and sum_at(engine, 0, 0) == F_ONE


def test_wgt_without_act_is_discarded():
    beats = (om.encode_config(1) + om.encode_wgt(*om.pack_entries({0: TWO}))
             + step({0: ONE}, {0: ONE}) + om.encode_end())
    engine = result(beats)
    assert header_of(engine)["steps"] == 1 and sum_at(engine, 0, 0) == F_ONE


def test_end_drops_pending_act():
    beats = (om.encode_config(1) + step({0: ONE}, {0: ONE}) + om.encode_act(*om.pack_entries({0: TWO}))
             + om.encode_end() + om.encode_wgt(*om.pack_entries({0: ONE}))
             + om.encode_config(2) + om.encode_wgt(*om.pack_entries({0: ONE})) + om.encode_end())
    engine = result(beats)
    assert len(engine.output) == 2050
    assert header_of(engine, 0)["steps"] == 1 and sum_at(engine, 0, 0, 0) == F_ONE
    assert header_of(engine, 1)["steps"] == 0 and sum_at(engine, 0, 0, 1) == POSITIVE_ZERO


def test_malformed_packets_change_nothing():
    act = om.encode_act(*om.pack_entries({row: ONE for row in range(40)}))
    early = [(act[0][0], False), (act[1][0], True)]
    late = act[:-1] + [(act[-1][0], False), (0x1, True)]
    config_late = [(om.encode_config(7)[0][0], False), (0, True)]
    end_late = [(om.TYPE_END, False), (0x4, True)]
    wgt = om.encode_wgt(*om.pack_entries({0: TWO}))
    wgt_early = [(wgt[0][0], True)]
    beats = (config_late + om.encode_config(1) + early + late + step({0: ONE}, {0: ONE})
             + om.encode_act(*om.pack_entries({0: ONE})) + wgt_early + end_late + wgt + om.encode_end())
    engine = result(beats)
    assert len(engine.output) == 1025
    assert header_of(engine)["tile_id"] == 1 and header_of(engine)["steps"] == 2
    assert sum_at(engine, 0, 0) == 0x40400000
    assert sum_at(engine, 1, 0) == POSITIVE_ZERO


def test_tile_without_steps_is_all_zero():
    engine = result(om.encode_config(0xFFFF, True, True) + om.encode_end())
    assert header_of(engine) == {"type": 8, "tile_id": 0xFFFF, "steps": 0, "negate": 1, "relu": 1, "rest": 0}
    assert all(data == 0 for data, _ in engine.output[1:])


def test_ignored_header_bits_and_lanes():
    junk = ((1 << 512) - 1) ^ 0xF
    beats = (om.encode_config(5, junk=junk) + om.encode_act(*om.pack_entries({3: ONE}), junk=junk, fill=0x7FC0)
             + om.encode_wgt(*om.pack_entries({4: TWO}), junk=junk, fill=0xFFFF) + om.encode_end(junk=junk))
    engine = result(beats)
    assert header_of(engine) == {"type": 8, "tile_id": 5, "steps": 1, "negate": 0, "relu": 0, "rest": 0}
    assert sum_at(engine, 3, 4) == F_TWO


def test_empty_operands_make_steps():
    beats = om.encode_config(1) + step({}, {}) + step({0: ONE}, {}) + step({}, {0: ONE}) + om.encode_end()
    engine = result(beats)
    assert header_of(engine)["steps"] == 3
    assert all(data == 0 for data, _ in engine.output[1:])


def test_run_matches_engine():
    beats = om.encode_config(1) + step({0: ONE}, {0: ONE}) + om.encode_end()
    assert om.run(beats, 4) == result(beats).output


def test_two_lanes_drop_high_columns():
    beats = (om.encode_config(1) + step({0: ONE, 40: ONE}, {3: TWO, 63: ONE, 64: ONE, 127: ONE})
             + om.encode_end())
    engine = om.Engine(2)
    for data, last in beats:
        engine.feed(data, last)
    assert len(engine.output) == 513 and engine.output[-1][1]
    sums = om.tile_result(engine.tiles[0].steps, lanes=2)
    assert len(sums[0]) == 64 and sums[0][3] == F_TWO and sums[40][63] == F_ONE
    assert engine.tiles[0].products == 4
