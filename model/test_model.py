# ============================================================================
# test_model.py
# Unit tests of the arithmetic, framing and vector files
# ============================================================================

import os
import random
import re
import struct
import unittest
from fractions import Fraction

import fp_ops
import generate_cases
import padang_model as model


CASES_DIRECTORY = generate_cases.cases_directory()

FP16_ONE = 0x3C00
FP32_ONE = 0x3F800000
FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
BF16_ONE = 0x3F80
BF16_POSITIVE_INF = 0x7F80
BF16_NEGATIVE_INF = 0xFF80
ZERO_PAIRS = [(0, 0)] * 8


def pairs_with(*entries):
    """Eight zero pairs with the given (index, activation, weight) entries."""
    pairs = list(ZERO_PAIRS)
    for index, activation, weight in entries:
        pairs[index] = (activation, weight)
    return pairs


# ============================================================================
# Host float reference
# ============================================================================

def host_fp32(value):
    """RNE to FP32 through the host's IEEE conversion, with +0 and canonical NaN."""
    if value != value:
        return FP32_NAN
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        bits = 0x7F800000 if value > 0 else 0xFF800000
    return 0 if bits == 0x80000000 else bits


def host_float32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def host_float16(bits):
    return struct.unpack("<e", struct.pack("<H", bits))[0]


def host_bf16(bits):
    if host_float32(bits) != host_float32(bits):
        return BF16_NAN
    rounded = ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF
    return 0 if rounded == 0x8000 else rounded


# ============================================================================
# Rounding
# ============================================================================

class RoundingTests(unittest.TestCase):

    def test_fp32_ties_to_even(self):
        self.assertEqual(fp_ops.round_fp32(1 + Fraction(1, 2 ** 24)), 0x3F800000)
        self.assertEqual(fp_ops.round_fp32(1 + Fraction(3, 2 ** 24)), 0x3F800002)
        self.assertEqual(fp_ops.round_fp32(1 + Fraction(1, 2 ** 24) + Fraction(1, 2 ** 60)), 0x3F800001)
        self.assertEqual(fp_ops.round_fp32(-1 - Fraction(1, 2 ** 24)), 0xBF800000)

    def test_fp32_carry_into_exponent(self):
        self.assertEqual(fp_ops.round_fp32(2 - Fraction(1, 2 ** 24)), 0x40000000)
        self.assertEqual(fp_ops.fp32_add(0x3FFFFFFF, 0x33800000), 0x40000000)

    def test_bf16_ties_to_even(self):
        self.assertEqual(fp_ops.round_bf16(0x3F808000), 0x3F80)
        self.assertEqual(fp_ops.round_bf16(0x3F818000), 0x3F82)
        self.assertEqual(fp_ops.round_bf16(0x3F808001), 0x3F81)
        self.assertEqual(fp_ops.round_bf16(0xBF807FFF), 0xBF80)

    def test_bf16_carry_and_infinity(self):
        self.assertEqual(fp_ops.round_bf16(0x3FFF8000), 0x4000)
        self.assertEqual(fp_ops.round_bf16(0x7F800000), 0x7F80)
        self.assertEqual(fp_ops.round_bf16(0xFF800000), 0xFF80)

    def test_cancellation_gives_positive_zero(self):
        self.assertEqual(fp_ops.fp32_add(0x3F800000, 0xBF800000), 0)
        self.assertEqual(fp_ops.fp32_add(0xBF800000, 0x3F800000), 0)
        self.assertEqual(fp_ops.lane_result(3, FP16_ONE, FP16_ONE, 0xC0400000), 0)
        self.assertEqual(fp_ops.outlier_partial(pairs_with((0, 0x4000, FP16_ONE), (5, 0xC000, FP16_ONE)), 8), 0)

    def test_negative_zero_inputs_give_positive_zero(self):
        self.assertEqual(fp_ops.fp32_add(0x80000000, 0x80000000), 0)
        self.assertEqual(fp_ops.round_bf16(0x80000000), 0)
        self.assertEqual(fp_ops.outlier_partial(pairs_with((0, 0x8000, FP16_ONE), (1, 0xBC00, 0x0000)), 8), 0)
        self.assertEqual(fp_ops.lane_result(-5, 0x8000, FP16_ONE, 0x80000000), 0)
        self.assertEqual(fp_ops.lane_result(0, 0xBC00, FP16_ONE, 0), 0)

    def test_units_round_apart(self):
        # A = 1 + 2^-24 ties down to 1, so A + B = 1 + 2^-24 ties down again; one rounding would give 1 + 2^-23.
        pairs = pairs_with((0, FP16_ONE, FP16_ONE), (1, 0x0001, FP16_ONE), (4, 0x0001, FP16_ONE))
        self.assertEqual(fp_ops.outlier_partial(pairs, 8), 0x3F800000)
        self.assertEqual(fp_ops.round_fp32(fp_ops.exact_sum([1, Fraction(2, 2 ** 24)])), 0x3F800001)
        self.assertEqual(fp_ops.outlier_partial(pairs, 4), 0x3F800000)
        self.assertEqual(fp_ops.outlier_partial(pairs, 5), 0x3F800000)
        self.assertEqual(fp_ops.outlier_partial(pairs, 1), 0x3F800000)

    def test_lane_rounds_scaled_sum_first(self):
        # S x p = 2^17 + 2^8 + 1 + 2^-3 + 2^-9 + 2^-20 rounds to 0x48004048, and adding 2^-7 is then a tie that stays.
        scaled = fp_ops.lane_scaled(131073, 0x3C01, 0x3C01)
        self.assertEqual(scaled, 0x48004048)
        self.assertEqual(fp_ops.fp32_add(scaled, 0x3C000000), 0x48004048)

    def test_lane_rounds_fp32_before_bf16(self):
        # y = RNE32(1 + 2^-8 + 2^-30) = 1 + 2^-8, a BF16 tie that goes to 1.0.
        self.assertEqual(fp_ops.lane_result(1, 0x3C04, FP16_ONE, 0x30800000), 0x3F80)
        self.assertEqual(fp_ops.lane_result(1, 0x3C04, FP16_ONE, 0x3B800000), 0x3F81)

    def test_sum_patterns(self):
        self.assertEqual(fp_ops.signed_sum(0xFFFFF), -1)
        self.assertEqual(fp_ops.signed_sum(0x80000), -(1 << 19))
        self.assertEqual(fp_ops.signed_sum(-(1 << 18)), -(1 << 18))
        self.assertEqual(fp_ops.lane_result(0xFFFFD, FP16_ONE, FP16_ONE, 0), 0xC040)
        with self.assertRaises(ValueError):
            fp_ops.signed_sum(1 << 20)

    def test_against_host_float(self):
        source = random.Random(11)
        for _ in range(20000):
            a32 = source.getrandbits(32)
            b32 = a32 ^ source.getrandbits(source.choice((4, 12, 24, 31)))
            self.assertEqual(fp_ops.fp32_add(a32, b32), host_fp32(host_float32(a32) + host_float32(b32)))
            self.assertEqual(fp_ops.round_bf16(a32), host_bf16(a32))


# ============================================================================
# Special values
# ============================================================================

class SpecialValueTests(unittest.TestCase):

    def test_nan_is_canonical(self):
        self.assertEqual(fp_ops.fp32_add(0xFFC12345, FP32_ONE), FP32_NAN)
        self.assertEqual(fp_ops.fp32_add(0x7F800001, 0x7F800000), FP32_NAN)
        self.assertEqual(fp_ops.round_bf16(0xFF812345), BF16_NAN)
        self.assertEqual(fp_ops.outlier_partial(pairs_with((6, 0xFD01, FP16_ONE)), 8), FP32_NAN)
        self.assertEqual(fp_ops.lane_result(7, 0x7D01, FP16_ONE, 0), BF16_NAN)
        self.assertEqual(fp_ops.lane_result(7, FP16_ONE, FP16_ONE, 0xFFFFFFFF), BF16_NAN)

    def test_infinity_times_zero(self):
        self.assertIs(fp_ops.fp16_product(0x7C00, 0x0000), fp_ops.NAN)
        self.assertIs(fp_ops.fp16_product(0x8000, 0xFC00), fp_ops.NAN)
        self.assertEqual(fp_ops.outlier_partial(pairs_with((2, 0x7C00, 0x8000)), 8), FP32_NAN)
        self.assertEqual(fp_ops.lane_result(0, 0x7C00, FP16_ONE, 0), BF16_NAN)
        self.assertEqual(fp_ops.lane_result(9, 0x7C00, 0x0000, 0), BF16_NAN)

    def test_infinity_minus_infinity(self):
        self.assertEqual(fp_ops.fp32_add(0x7F800000, 0xFF800000), FP32_NAN)
        within_unit = pairs_with((0, 0x7C00, FP16_ONE), (3, 0xFC00, FP16_ONE))
        across_units = pairs_with((0, 0x7C00, FP16_ONE), (7, 0xFC00, FP16_ONE))
        self.assertEqual(fp_ops.outlier_partial(within_unit, 8), FP32_NAN)
        self.assertEqual(fp_ops.outlier_partial(across_units, 8), FP32_NAN)
        self.assertEqual(fp_ops.lane_result(2, 0x7C00, FP16_ONE, 0xFF800000), BF16_NAN)

    def test_infinity_with_finite(self):
        self.assertIs(fp_ops.fp16_product(0x7C00, 0xC000), fp_ops.NEGATIVE_INFINITY)
        self.assertEqual(fp_ops.fp32_add(0xFF800000, 0x7F7FFFFF), 0xFF800000)
        self.assertEqual(fp_ops.outlier_partial(pairs_with((5, 0xFC00, 0xBC00), (1, 0x7BFF, 0x7BFF)), 8), 0x7F800000)
        self.assertEqual(fp_ops.lane_result(-3, 0x7C00, FP16_ONE, FP32_ONE), 0xFF80)
        self.assertEqual(fp_ops.lane_result(3, FP16_ONE, FP16_ONE, 0xFF800000), 0xFF80)

    def test_absent_pairs_are_ignored(self):
        pairs = pairs_with((0, FP16_ONE, 0x4000), (3, 0x7E00, 0x7C00), (4, 0xFC00, 0x0000))
        self.assertEqual(fp_ops.outlier_partial(pairs, 3), 0x40000000)
        self.assertEqual(fp_ops.outlier_partial(pairs, 0), 0)
        self.assertEqual(fp_ops.outlier_partial(pairs, 4), FP32_NAN)

    def test_subnormal_fp16_is_exact(self):
        self.assertEqual(fp_ops.decode_fp16(0x0001), Fraction(1, 2 ** 24))
        self.assertEqual(fp_ops.decode_fp16(0x83FF), Fraction(-1023, 2 ** 24))
        self.assertEqual(fp_ops.fp16_product(0x0001, 0x0001), Fraction(1, 2 ** 48))
        self.assertEqual(fp_ops.outlier_partial(pairs_with((0, 0x0001, 0x0001)), 8), 0x27800000)

        product = fp_ops.fp16_product(0x03FF, 0x83FF)
        partial = fp_ops.outlier_partial(pairs_with((2, 0x03FF, 0x83FF)), 8)
        self.assertEqual(fp_ops.decode_fp32(partial), product)
        self.assertEqual(fp_ops.decode_fp32(fp_ops.lane_scaled(1, 0x0001, 0x0200)), Fraction(1, 2 ** 39))

    def test_every_fp16_decodes_like_the_host(self):
        for bits in range(1 << 16):
            value = fp_ops.decode_fp16(bits)
            host = host_float16(bits)
            if host != host:
                self.assertIs(value, fp_ops.NAN)
            elif host in (float("inf"), float("-inf")):
                self.assertIs(value, fp_ops.infinity(1 if host > 0 else -1))
            else:
                self.assertEqual(value, Fraction(host))

    def test_largest_products_fit_fp32(self):
        product = fp_ops.fp16_product(0x7BFF, 0x7BFF)
        self.assertEqual(fp_ops.decode_fp32(fp_ops.round_fp32(product)), product)
        scaled = fp_ops.lane_scaled(-(1 << 18), 0x7BFF, 0x7BFF)
        self.assertLess(scaled & 0x7FFFFFFF, 0x7F800000)


# ============================================================================
# GEMM and framing
# ============================================================================

def small_tile(source, rows, depth, count):
    activations   = [[source.randint(-8, 7) for _ in range(depth)] for _ in range(rows)]
    weights       = [[source.randint(-8, 7) for _ in range(depth)] for _ in range(64)]
    act_scales    = [source.choice((0x3C00, 0xB800, 0x4200, 0x3555)) for _ in range(rows)]
    weight_scales = [source.choice((0x3C00, 0x4000, 0xBA00, 0x2E66)) for _ in range(64)]
    pairs = [[[(source.getrandbits(16) & 0xBFFF, source.getrandbits(16) & 0xBFFF) for _ in range(8)]
              for _ in range(64)] for _ in range(rows)]
    return model.Tile(activations, weights, act_scales, weight_scales, count, pairs)


def reference_rows(tile):
    """Result rows from plain loops over (t, s, c) and the lane formula."""
    rows = []
    for t in range(tile.rows):
        for s in range(8):
            row = 0
            for c in range(8):
                ch = 8 * s + c
                total = 0
                for k in range(tile.depth):
                    total += tile.activations[t][k] * tile.weights[ch][k]
                partial = 0
                if tile.outlier_count:
                    partial = fp_ops.outlier_partial(tile.outlier_pairs[t][ch], tile.outlier_count)
                bf16 = fp_ops.lane_result(total, tile.act_scales[t], tile.weight_scales[ch], partial)
                row |= bf16 << (16 * c)
            rows.append(row)
    return rows


def host_rows(tile):
    """Result rows through host floats; exact only for normal operands of modest range."""
    rows = []
    for t in range(tile.rows):
        for s in range(8):
            row = 0
            for c in range(8):
                ch = 8 * s + c
                total = sum(tile.activations[t][k] * tile.weights[ch][k] for k in range(tile.depth))
                partial = 0
                if tile.outlier_count:
                    products = [host_float16(a) * host_float16(w)
                                for a, w in tile.outlier_pairs[t][ch][:tile.outlier_count]]
                    unit_a = host_float32(host_fp32(sum(products[:4])))
                    unit_b = host_float32(host_fp32(sum(products[4:])))
                    partial = host_fp32(unit_a + unit_b)
                scale = host_float16(tile.act_scales[t]) * host_float16(tile.weight_scales[ch])
                scaled = host_float32(host_fp32(total * scale))
                total_fp32 = host_fp32(scaled + host_float32(partial))
                row |= host_bf16(total_fp32) << (16 * c)
            rows.append(row)
    return rows


class GemmTests(unittest.TestCase):

    def test_sums_match_plain_loops(self):
        source = random.Random(5)
        tile = small_tile(source, 8, 13, 8)
        sums = model.gemm_sums(tile)
        for t in range(8):
            for ch in range(64):
                total = 0
                for k in range(13):
                    total += tile.activations[t][k] * tile.weights[ch][k]
                self.assertEqual(sums[t][ch], total)

    def test_rows_match_plain_loops(self):
        source = random.Random(6)
        for rows, depth, count in ((8, 13, 8), (8, 1, 0), (12, 5, 3), (4, 2, 6)):
            tile = small_tile(source, rows, depth, count)
            self.assertEqual(model.run([tile], rows).result, reference_rows(tile))

    def test_workload_tile_matches_host_float(self):
        tile = generate_cases.build_case("short")[0]
        self.assertEqual(model.result_rows(model.tile_results(tile)), host_rows(tile))

    def test_extreme_sums(self):
        tile = model.Tile([[-8] * 4096] * 8, [[-8] * 4096] * 64, [FP16_ONE] * 8, [FP16_ONE] * 64, 0)
        self.assertEqual(model.gemm_sums(tile)[7][63], 1 << 18)
        self.assertEqual(model.tile_results(tile)[0][0], 0x4880)

    def test_count_zero_gives_positive_zero_partials(self):
        tile = small_tile(random.Random(7), 8, 3, 0)
        tile.outlier_pairs = None
        self.assertEqual(model.outlier_partials(tile), [[0] * 64 for _ in range(8)])
        self.assertEqual(model.outlier_beats(tile), [])

    def test_bad_operands_are_refused(self):
        tile = small_tile(random.Random(8), 8, 3, 8)
        tile.activations[2][1] = 8
        with self.assertRaises(ValueError):
            model.tile_results(tile)
        with self.assertRaises(ValueError):
            model.run([small_tile(random.Random(8), 12, 3, 8)], 8)


class FramingTests(unittest.TestCase):

    def setUp(self):
        self.tile = small_tile(random.Random(9), 8, 5, 8)

    def test_beat_counts(self):
        for rows, count in ((8, 8), (8, 0), (12, 3)):
            tile = small_tile(random.Random(10), rows, 5, count)
            output = model.run([tile, tile], rows)
            self.assertEqual(len(output.act), 2 * (4 + 5))
            self.assertEqual(len(output.weight), 2 * (4 + 5))
            self.assertEqual(len(output.outlier), 2 * 64 * rows if count else 0)
            self.assertEqual(len(output.result), 2 * 8 * rows)
            self.assertEqual(output.descriptors, [(count << 12) | 4] * 2)

    def test_outlier_beat_order(self):
        expected = {0: (0, 0), 1: (0, 8), 7: (0, 56), 8: (0, 1), 9: (0, 9), 63: (0, 63), 64: (1, 0), 511: (7, 63)}
        for index, output in expected.items():
            self.assertEqual(model.outlier_beat_output(index), output)

        tile = self.tile
        for t in range(8):
            for ch in range(64):
                tile.outlier_pairs[t][ch][0] = (t, ch)
        beats = model.outlier_beats(tile)
        for index, beat in enumerate(beats):
            self.assertEqual(beat & 0xFFFF, index // 64)
            self.assertEqual((beat >> 16) & 0xFFFF, 8 * (index % 8) + (index // 8) % 8)

    def test_outlier_pair_layout(self):
        tile = self.tile
        beat = model.outlier_beats(tile)[9]
        for j, (activation, weight) in enumerate(tile.outlier_pairs[0][9]):
            self.assertEqual((beat >> (32 * j)) & 0xFFFF, activation)
            self.assertEqual((beat >> (32 * j + 16)) & 0xFFFF, weight)

    def test_scale_beats(self):
        tile = self.tile
        act = model.act_beats(tile)
        weight = model.weight_beats(tile)
        for b in range(4):
            self.assertEqual(act[b], tile.act_scales[2 * b] | (tile.act_scales[2 * b + 1] << 16))
            for s in range(8):
                lane = (weight[b] >> (32 * s)) & 0xFFFFFFFF
                self.assertEqual(lane, tile.weight_scales[8 * s + 2 * b] | (tile.weight_scales[8 * s + 2 * b + 1] << 16))

        wide = small_tile(random.Random(12), 12, 2, 8)
        act = model.act_beats(wide)
        self.assertEqual(act[1] >> 32, wide.act_scales[5])
        self.assertEqual(act[3] & 0xFFFF, wide.act_scales[9])

    def test_data_beats(self):
        tile = self.tile
        act = model.act_beats(tile)
        weight = model.weight_beats(tile)
        for k in range(5):
            for t in range(8):
                self.assertEqual((act[4 + k] >> (4 * t)) & 0xF, tile.activations[t][k] & 0xF)
            for s in range(8):
                for c in range(8):
                    field = (weight[4 + k] >> (32 * s + 4 * c)) & 0xF
                    self.assertEqual(field, tile.weights[8 * s + c][k] & 0xF)

    def test_row_order(self):
        results = [[(t << 8) | ch for ch in range(64)] for t in range(8)]
        rows = model.result_rows(results)
        self.assertEqual(len(rows), 64)
        self.assertEqual(rows[11] & 0xFFFF, (1 << 8) | 24)
        self.assertEqual(rows[11] >> 112, (1 << 8) | 31)

    def test_parse_inverts_run(self):
        for rows in (model.PE_ROWS, 8):
            tiles = [small_tile(random.Random(13), rows, 6, count) for count in (8, 0, 2)]
            tiles[1].outlier_pairs = None
            output = model.run(tiles, rows=rows)
            parsed = model.parse_tiles(output.descriptors, output.act, output.weight, output.outlier, rows=rows)
            self.assertEqual(model.run(parsed, rows=rows).result, output.result)
            self.assertEqual(parsed[0].activations, tiles[0].activations)
            self.assertEqual(parsed[2].outlier_pairs, tiles[2].outlier_pairs)


# ============================================================================
# Non-finite result flag
# ============================================================================

def row_of(lanes):
    """Result row with the given {lane: BF16 pattern} and 1.0 in every other lane."""
    row = 0
    for lane in range(8):
        row |= lanes.get(lane, BF16_ONE) << (16 * lane)
    return row


FINITE_ROW   = row_of({})
INFINITE_ROW = row_of({3: BF16_POSITIVE_INF})
NAN_ROW      = row_of({6: 0xFFC1})


def beat(row, clear=False):
    return model.PortCycle(valid=True, row=row, clear=clear)


def idle(clear=False, reset=False):
    return model.PortCycle(clear=clear, reset=reset)


class NonfiniteFlagTests(unittest.TestCase):

    def test_every_lane(self):
        for lane in range(8):
            for value in (BF16_POSITIVE_INF, BF16_NEGATIVE_INF, BF16_NAN, 0x7F81, 0xFFFF):
                self.assertEqual(model.nonfinite_lanes(row_of({lane: value})), 1 << lane)
        for value in (0x7F7F, 0xFF7F, BF16_ONE, 0xBF80, 0x0080, 0x0001, 0x0000, 0x8000, 0x7F00):
            self.assertEqual(model.nonfinite_lanes(row_of({lane: value for lane in range(8)})), 0)

    def test_lane_boundaries(self):
        # Ones that straddle two lanes belong to neither exponent
        self.assertEqual(model.nonfinite_lanes(row_of({0: 0xFF00, 1: 0x00FF})), 0)
        self.assertEqual(model.nonfinite_lanes(row_of({6: 0x807F, 7: 0x7F00})), 0)
        self.assertEqual(model.nonfinite_lanes(row_of({2: BF16_POSITIVE_INF, 5: 0xFFC0})), 0x24)

    def test_set_at_the_end_of_the_cycle(self):
        values = model.nonfinite_flag([idle(), beat(INFINITE_ROW), beat(FINITE_ROW), idle()])
        self.assertEqual(values, [False, True, True, True])
        self.assertEqual(model.nonfinite_flag([beat(NAN_ROW)]), [True])

    def test_only_a_presented_beat_sets_it(self):
        hidden = model.PortCycle(valid=False, row=INFINITE_ROW)
        self.assertEqual(model.nonfinite_flag([hidden, beat(FINITE_ROW), hidden]), [False] * 3)

    def test_held_beat_sets_it_as_one_taken_at_once(self):
        once = model.nonfinite_flag([beat(NAN_ROW), beat(FINITE_ROW)])
        held = model.nonfinite_flag([beat(NAN_ROW)] * 5 + [beat(FINITE_ROW)])
        self.assertEqual(held[-1], once[-1])
        self.assertTrue(all(held))

    def test_clear(self):
        self.assertEqual(model.nonfinite_flag([idle(clear=True), idle()], flag=True), [False, False])
        self.assertEqual(model.nonfinite_flag([beat(FINITE_ROW, clear=True)], flag=True), [False])
        self.assertEqual(model.nonfinite_flag([idle(clear=True)]), [False])

    def test_beat_in_the_cycle_of_the_clear_wins(self):
        self.assertEqual(model.nonfinite_flag([beat(INFINITE_ROW, clear=True)]), [True])
        self.assertEqual(model.nonfinite_flag([beat(INFINITE_ROW, clear=True), beat(FINITE_ROW)], flag=True),
                         [True, True])

    def test_beats_next_to_the_clear(self):
        before = [beat(INFINITE_ROW), beat(FINITE_ROW, clear=True), beat(FINITE_ROW)]
        after  = [beat(FINITE_ROW, clear=True), beat(INFINITE_ROW)]
        self.assertEqual(model.nonfinite_flag(before), [True, False, False])
        self.assertEqual(model.nonfinite_flag(after, flag=True), [False, True])

    def test_reset(self):
        self.assertEqual(model.nonfinite_flag([idle(reset=True)], flag=True), [False])
        cycles = [beat(INFINITE_ROW), model.PortCycle(valid=True, row=INFINITE_ROW, reset=True), idle(),
                  beat(NAN_ROW)]
        self.assertEqual(model.nonfinite_flag(cycles), [True, False, False, True])

    def test_rows_nonfinite(self):
        self.assertFalse(model.rows_nonfinite([]))
        self.assertFalse(model.rows_nonfinite([FINITE_ROW, row_of({0: 0x7F7F})]))
        self.assertTrue(model.rows_nonfinite([FINITE_ROW, NAN_ROW]))


# ============================================================================
# Vector files
# ============================================================================

FILE_DIGITS = {"tiles.hex": 8, "act.hex": model.PE_ROWS, "weight.hex": 64, "outlier.hex": 64, "result.hex": 32, "count.hex": 8}


def read_hex(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[0] != generate_cases.HEADER.strip():
        raise AssertionError("%s lacks the generated-file header" % path)
    values = []
    pattern = re.compile("^[0-9a-f]{%d}$" % digits)
    for line in lines[1:]:
        if not pattern.match(line):
            raise AssertionError("%s has a malformed line: %r" % (path, line))
        values.append(int(line, 16))
    return values


class CaseFileTests(unittest.TestCase):

    def test_cases_round_trip(self):
        for name in sorted(generate_cases.CASES):
            with self.subTest(case=name):
                directory = os.path.join(CASES_DIRECTORY, name)
                data = {file_name: read_hex(os.path.join(directory, file_name), digits)
                        for file_name, digits in FILE_DIGITS.items()}

                counts = data["count.hex"]
                self.assertEqual(counts, [len(data["tiles.hex"]), len(data["act.hex"]),
                                          len(data["outlier.hex"]), len(data["result.hex"])])
                self.assertEqual(len(data["act.hex"]), len(data["weight.hex"]))

                tiles = model.parse_tiles(data["tiles.hex"], data["act.hex"], data["weight.hex"],
                                          data["outlier.hex"])
                self.assertEqual(model.run(tiles).result, data["result.hex"])

    def test_cases_are_current(self):
        for name in sorted(generate_cases.CASES):
            with self.subTest(case=name):
                expected = generate_cases.case_files(generate_cases.build_case(name))
                for file_name, text in expected.items():
                    with open(os.path.join(CASES_DIRECTORY, name, file_name)) as handle:
                        self.assertEqual(handle.read(), text, "%s/%s differs from the generator" % (name, file_name))

    def test_case_contents(self):
        depths = {"workload": [1024] * 5, "depth": [1, 2, 7, 4096, 3], "outliers": [64] * 6,
                  "mixed": [96] * 4, "short": [128] * 3, "precision": [8] * 3, "nonfinite": [16] * 5}
        counts = {"workload": [8] * 5, "depth": [8] * 5, "outliers": [8, 0, 3, 8, 0, 3],
                  "mixed": [8] * 4, "short": [5] * 3, "precision": [8, 5, 4], "nonfinite": [8, 8, 5, 8, 8]}
        for name in sorted(generate_cases.CASES):
            with self.subTest(case=name):
                descriptors = read_hex(os.path.join(CASES_DIRECTORY, name, "tiles.hex"), 8)
                self.assertEqual([(value & 0xFFF) + 1 for value in descriptors], depths[name])
                self.assertEqual([value >> 12 for value in descriptors], counts[name])

    def test_cases_set_the_nonfinite_flag(self):
        # ERROR[1] after each whole case, which the testbench expects
        setting = {"mixed", "nonfinite"}
        for name in sorted(generate_cases.CASES):
            with self.subTest(case=name):
                rows = read_hex(os.path.join(CASES_DIRECTORY, name, "result.hex"), 32)
                self.assertEqual(model.rows_nonfinite(rows), name in setting)

    def test_nonfinite_case_rows(self):
        tiles = generate_cases.build_case("nonfinite")
        rows  = model.PE_ROWS
        masks = [[model.nonfinite_lanes(row) for row in model.result_rows(model.tile_results(tile))]
                 for tile in tiles]

        # Finite tiles before and after, with exponent 0x7F in every lane of their first row
        self.assertEqual(masks[0], [0] * 8 * rows)
        self.assertEqual(masks[4], [0] * 8 * rows)
        for tile in (tiles[0], tiles[4]):
            first_row = model.result_rows(model.tile_results(tile))[0]
            for lane in range(8):
                self.assertEqual((first_row >> (16 * lane + 7)) & 0xFF, 0x7F, lane)

        # Scales: whole tokens, and lane s/2 of each even slice s
        for token in range(rows):
            for slice_index in range(8):
                if token in (1, 4):
                    expected = 0xFF
                elif slice_index % 2 == 0:
                    expected = 1 << (slice_index // 2)
                else:
                    expected = 0
                self.assertEqual(masks[1][8 * token + slice_index], expected, (token, slice_index))

        # Outlier pairs: each lane alone in a row of its own, every other row finite
        expected = [0] * 8 * rows
        for lane, (token, slice_index, _) in enumerate(generate_cases.NONFINITE_PAIRS):
            expected[8 * token + slice_index] = 1 << lane
        self.assertEqual(masks[2], expected)
        self.assertEqual(sorted(mask for mask in masks[2] if mask), [1 << lane for lane in range(8)])

        # One NaN in the last row
        self.assertEqual(masks[3], [0] * (8 * rows - 1) + [0x40])

    def test_nonfinite_case_values(self):
        tiles    = generate_cases.build_case("nonfinite")
        rows     = model.PE_ROWS
        scales   = model.tile_results(tiles[1])
        outliers = model.tile_results(tiles[2])

        # Infinite token and channel scales give infinities, or NaN where the sum is 0; NaN scales give NaN
        for token, channel in [(1, channel) for channel in range(64)] + [(0, 0), (2, 17), (5, 0)]:
            self.assertIn(scales[token][channel], (BF16_POSITIVE_INF, BF16_NEGATIVE_INF, BF16_NAN))
        for token, channel in [(4, channel) for channel in range(64)] + [(0, 34), (3, 51)]:
            self.assertEqual(scales[token][channel], BF16_NAN)
        self.assertTrue(any(scales[1][channel] != BF16_NAN for channel in range(64)))

        # Infinite and NaN activations and weights in the outlier pairs
        kinds = [BF16_POSITIVE_INF, BF16_NEGATIVE_INF, BF16_NAN, BF16_NAN, BF16_NAN, BF16_NAN,
                 BF16_NEGATIVE_INF, BF16_POSITIVE_INF]
        for lane, (token, slice_index, _) in enumerate(generate_cases.NONFINITE_PAIRS):
            self.assertEqual(outliers[token][8 * slice_index + lane], kinds[lane], lane)

        # Infinite and NaN pairs at or above the count are ignored
        count = tiles[2].outlier_count
        for token in (rows - 2, rows - 1):
            for channel in range(64):
                self.assertEqual(tiles[2].outlier_pairs[token][channel][count], (0x7C00, 0x7E00))
                self.assertLess(outliers[token][channel] & 0x7F80, 0x7F80)

    def test_mixed_case_special_values(self):
        tiles = generate_cases.build_case("mixed")
        scales = model.tile_results(tiles[1])
        pairs = model.tile_results(tiles[2])
        self.assertEqual(scales[3][20], BF16_NAN)
        self.assertEqual(scales[3][5], BF16_NAN)
        self.assertEqual(scales[0][30], BF16_NAN)
        self.assertEqual(scales[4][40], 0)
        self.assertIn(scales[3][0], (0x7F80, 0xFF80))
        self.assertEqual(pairs[1][9] & 0x7FFF, 0x7F80)
        self.assertEqual(pairs[1][50], BF16_NAN)
        self.assertEqual(pairs[4][4], BF16_NAN)
        self.assertEqual(pairs[0][63], 0xFF80)
        self.assertEqual(pairs[2][2], 0x7F80)
        extremes = model.gemm_sums(tiles[0])
        self.assertEqual(extremes[0][0], 96 * 64)
        self.assertEqual(extremes[model.PE_ROWS - 1][63], 96 * 49)

    def test_mixed_case_infinite_scales(self):
        tiles   = generate_cases.build_case("mixed")
        scales  = tiles[1]
        results = model.tile_results(scales)
        sums    = model.gemm_sums(scales)

        # A subnormal scale times an infinite one is infinite with the product's sign; a zero one gives NaN
        for token, channel in ((2, 3), (2, 44), (5, 3), (5, 44), (3, 13), (3, 33)):
            self.assertNotEqual(sums[token][channel], 0)
            negative = (sums[token][channel] < 0) ^ (scales.act_scales[token] >> 15) \
                     ^ (scales.weight_scales[channel] >> 15)
            self.assertEqual(results[token][channel], 0xFF80 if negative else 0x7F80)
        for token, channel in ((1, 3), (1, 44), (3, 5), (3, 12)):
            self.assertEqual(results[token][channel], BF16_NAN)

        # NaN or infinite scaled sums meet infinite or NaN partials, each as either adder operand
        partials = model.outlier_partials(scales)
        for token, channel, scaled, partial in ((0, 30, "nan", "inf"), (4, 30, "nan", "inf"),
                                                (3, 5, "nan", "inf"), (3, 12, "nan", "inf"),
                                                (3, 20, "nan", "nan"), (0, 44, "inf", "inf"),
                                                (0, 3, "inf", "inf"), (4, 44, "inf", "nan"),
                                                (4, 3, "inf", "inf"), (3, 7, "inf", "nan")):
            x = fp_ops.lane_scaled(sums[token][channel], scales.act_scales[token], scales.weight_scales[channel])
            for bits, kind in ((x, scaled), (partials[token][channel], partial)):
                self.assertEqual(bits & 0x7F800000, 0x7F800000)
                self.assertEqual(bool(bits & 0x7FFFFF), kind == "nan")
        self.assertEqual(results[0][44], BF16_NAN)
        self.assertEqual(results[4][3], BF16_NAN)
        self.assertIn(results[0][3], (0x7F80, 0xFF80))

    def test_mixed_case_adder_operands(self):
        extremes = generate_cases.build_case("mixed")[0]
        sums     = model.gemm_sums(extremes)
        results  = model.tile_results(extremes)
        seen     = set()
        tiny     = 0
        for token in range(extremes.rows):
            for channel in range(model.CHANNELS):
                scaled  = fp_ops.lane_scaled(sums[token][channel], extremes.act_scales[token],
                                             extremes.weight_scales[channel])
                partial = fp_ops.outlier_partial(extremes.outlier_pairs[token][channel], extremes.outlier_count)
                total   = fp_ops.fp32_add(scaled, partial)
                self.assertEqual(fp_ops.round_bf16(total), results[token][channel])
                if (scaled ^ partial) >> 31 == 0 or not scaled or not partial:
                    continue
                distance = ((scaled >> 23) & 0xFF) - ((partial >> 23) & 0xFF)
                if abs(distance) in generate_cases.ADDER_DISTANCES and \
                   any(generate_cases.near_rounding_point(total, direction) for direction in (1, -1)):
                    larger = abs(fp_ops.decode_fp32(partial)) > abs(fp_ops.decode_fp32(scaled))
                    seen.add((abs(distance), larger))

                # Opposite signs within one binade that leave a few units of x
                if abs(distance) <= 1 and total and ((scaled >> 23) & 0xFF) - ((total >> 23) & 0xFF) >= 20:
                    tiny += 1

        expected = {(distance, larger) for distance in generate_cases.ADDER_DISTANCES for larger in (False, True)}
        self.assertEqual(seen & expected, expected)
        self.assertGreaterEqual(tiny, len(generate_cases.CANCELLATIONS) + 1)

    def test_precision_case_sits_at_rounding_points(self):
        tiles = model.parse_tiles(*[read_hex(os.path.join(CASES_DIRECTORY, "precision", file_name), digits)
                                    for file_name, digits in (("tiles.hex", 8), ("act.hex", model.PE_ROWS),
                                                              ("weight.hex", 64), ("outlier.hex", 64))])
        flips = {1: 0, -1: 0}
        for number, tile in enumerate(tiles):
            sums    = model.gemm_sums(tile)
            results = model.tile_results(tile)
            if number < len(tiles) - 1:
                self.assertEqual(set(tile.act_scales), {0x0000, 0x8000})
            for token in range(tile.rows):
                for channel in range(model.CHANNELS):
                    pairs   = tile.outlier_pairs[token][channel]
                    scaled  = fp_ops.lane_scaled(sums[token][channel], tile.act_scales[token],
                                                 tile.weight_scales[channel])
                    partial = fp_ops.outlier_partial(pairs, tile.outlier_count)
                    total   = fp_ops.fp32_add(scaled, partial)
                    self.assertEqual(fp_ops.round_bf16(total), results[token][channel])
                    self.assertLessEqual(abs((total & 0xFFFF) - 0x8000), 2)
                    if number < len(tiles) - 1:
                        self.assertEqual(scaled, 0)

                    # A one-unit step of the partial flips the result in at least one direction
                    moved = [direction for direction in (1, -1)
                             if fp_ops.round_bf16(fp_ops.fp32_add(
                                 scaled, generate_cases.step_fp32(partial, direction))) != results[token][channel]]
                    self.assertTrue(moved, "tile %d output (%d, %d)" % (number, token, channel))
                    for direction in moved:
                        flips[direction] += 1

                    # Unit A's four-term sum is rounded, so its sticky bits count
                    exact_a = fp_ops.exact_sum([fp_ops.fp16_product(a16, w16) for a16, w16 in pairs[:4]])
                    self.assertNotEqual(fp_ops.decode_fp32(fp_ops.round_fp32(exact_a)), exact_a)

        # Both directions are covered by about half of the outputs each
        outputs = len(tiles) * model.PE_ROWS * model.CHANNELS
        self.assertGreater(flips[1], outputs // 3)
        self.assertGreater(flips[-1], outputs // 3)


if __name__ == "__main__":
    unittest.main()
