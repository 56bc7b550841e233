# ============================================================================
# padang_model.py
# Bit-exact model of tiles, port beats and result rows
# ============================================================================

from dataclasses import dataclass, field

import fp_ops


# ============================================================================
# Engine constants
# ============================================================================

PE_ROWS        = 6
SLICES         = 8
SLICE_CHANNELS = 8
CHANNELS       = SLICES * SLICE_CHANNELS
SCALE_BEATS    = 4
DEPTH_MAX      = 4096
SUM_LIMIT      = DEPTH_MAX * 64
ROW_BITS       = SLICE_CHANNELS * 16
WEIGHT_BITS    = CHANNELS * 4
OUTLIER_BITS   = fp_ops.OUTLIER_PAIRS * 32


# ============================================================================
# Tile
# ============================================================================

@dataclass
class Tile:
    """One tile of R tokens by 64 channels.

    activations[t][k] and weights[ch][k] are INT4 values (-8..7). act_scales[t] and
    weight_scales[ch] are FP16 patterns. outlier_pairs[t][ch] holds the 8 (activation,
    weight) FP16 pattern pairs of output (t, ch); it may be None when outlier_count is 0.
    """
    activations:   list
    weights:       list
    act_scales:    list
    weight_scales: list
    outlier_count: int
    outlier_pairs: list = field(default=None)

    @property
    def rows(self):
        return len(self.activations)

    @property
    def depth(self):
        return len(self.activations[0])

    def check(self):
        rows  = self.rows
        depth = self.depth
        if rows <= 0:
            raise ValueError("PE_ROWS must be positive: %d" % rows)
        if not 1 <= depth <= DEPTH_MAX:
            raise ValueError("depth out of range: %d" % depth)
        if not 0 <= self.outlier_count <= fp_ops.OUTLIER_PAIRS:
            raise ValueError("outlier count out of range: %d" % self.outlier_count)
        if len(self.weights) != CHANNELS:
            raise ValueError("expected %d weight rows" % CHANNELS)
        if len(self.act_scales) != rows or len(self.weight_scales) != CHANNELS:
            raise ValueError("scale count does not match the tile")

        for row in list(self.activations) + list(self.weights):
            if len(row) != depth:
                raise ValueError("operand row length differs from the depth")
            for value in row:
                if not -8 <= value <= 7:
                    raise ValueError("INT4 operand out of range: %d" % value)

        for scale in list(self.act_scales) + list(self.weight_scales):
            if not 0 <= scale <= 0xFFFF:
                raise ValueError("FP16 scale out of range: %#x" % scale)

        if self.outlier_count > 0:
            if len(self.outlier_pairs) != rows:
                raise ValueError("outlier pairs do not match the tile")
            for token_pairs in self.outlier_pairs:
                if len(token_pairs) != CHANNELS:
                    raise ValueError("outlier pairs do not match the tile")
                for pairs in token_pairs:
                    if len(pairs) != fp_ops.OUTLIER_PAIRS:
                        raise ValueError("expected 8 outlier pairs per output")


# ============================================================================
# Arithmetic
# ============================================================================

def gemm_sums(tile):
    """INT4 GEMM: sums[t][ch] = sum over k of activations[t][k] x weights[ch][k]."""
    sums = []
    for activation_row in tile.activations:
        token_sums = []
        for weight_row in tile.weights:
            total = sum(map(int.__mul__, activation_row, weight_row))
            if abs(total) > SUM_LIMIT:
                raise ValueError("sum exceeds the 20-bit range: %d" % total)
            token_sums.append(total)
        sums.append(token_sums)
    return sums


def outlier_partials(tile):
    """FP32 partial of every output; a count of 0 gives +0 everywhere."""
    partials = []
    for token in range(tile.rows):
        token_partials = []
        for channel in range(CHANNELS):
            if tile.outlier_count == 0:
                token_partials.append(0)
            else:
                pairs = tile.outlier_pairs[token][channel]
                token_partials.append(fp_ops.outlier_partial(pairs, tile.outlier_count))
        partials.append(token_partials)
    return partials


def tile_results(tile):
    """BF16 result of every output, results[t][ch]."""
    tile.check()
    sums     = gemm_sums(tile)
    partials = outlier_partials(tile)
    results  = []
    for token in range(tile.rows):
        token_results = []
        for channel in range(CHANNELS):
            token_results.append(fp_ops.lane_result(sums[token][channel],
                                                    tile.act_scales[token],
                                                    tile.weight_scales[channel],
                                                    partials[token][channel]))
        results.append(token_results)
    return results


# ============================================================================
# Port framing
# ============================================================================

def descriptor(tile):
    """tiles.hex value: outlier count in bits [15:12], K-1 in bits [11:0]."""
    return (tile.outlier_count << 12) | (tile.depth - 1)


def act_beats(tile):
    rows       = tile.rows
    beats      = []
    beat_bits  = 4 * rows
    scale_word = 0

    # The four scale beats, concatenated with beat 0 lowest, hold token t's
    # scale in bits [16t+15:16t]; with 6 rows a scale can straddle two beats.
    for token in range(rows):
        scale_word |= tile.act_scales[token] << (16 * token)
    for index in range(SCALE_BEATS):
        beats.append((scale_word >> (beat_bits * index)) & ((1 << beat_bits) - 1))

    for k in range(tile.depth):
        beat = 0
        for token in range(rows):
            beat |= (tile.activations[token][k] & 0xF) << (4 * token)
        beats.append(beat)
    return beats


def weight_beats(tile):
    beats = []

    for index in range(SCALE_BEATS):
        beat = 0
        for slice_index in range(SLICES):
            low  = tile.weight_scales[SLICE_CHANNELS * slice_index + 2 * index]
            high = tile.weight_scales[SLICE_CHANNELS * slice_index + 2 * index + 1]
            beat |= (low | (high << 16)) << (32 * slice_index)
        beats.append(beat)

    for k in range(tile.depth):
        beat = 0
        for channel in range(CHANNELS):
            beat |= (tile.weights[channel][k] & 0xF) << (4 * channel)
        beats.append(beat)
    return beats


def outlier_beat_output(index):
    """Output (token, channel) served by outlier beat index of a tile."""
    token         = index // (SLICES * SLICE_CHANNELS)
    slice_channel = (index // SLICES) % SLICE_CHANNELS
    slice_index   = index % SLICES
    return token, SLICE_CHANNELS * slice_index + slice_channel


def outlier_beats(tile):
    if tile.outlier_count == 0:
        return []

    beats = []
    for index in range(CHANNELS * tile.rows):
        token, channel = outlier_beat_output(index)
        beat = 0
        for j, (activation, weight) in enumerate(tile.outlier_pairs[token][channel]):
            beat |= (activation | (weight << 16)) << (32 * j)
        beats.append(beat)
    return beats


def result_rows(results):
    """Rows in port order: token t, then slice s; channel c of the slice in bits [16c+15:16c]."""
    rows = []
    for token_results in results:
        for slice_index in range(SLICES):
            row = 0
            for slice_channel in range(SLICE_CHANNELS):
                row |= token_results[SLICE_CHANNELS * slice_index + slice_channel] << (16 * slice_channel)
            rows.append(row)
    return rows


# ============================================================================
# Whole run
# ============================================================================

@dataclass
class Run:
    descriptors: list
    act:         list
    weight:      list
    outlier:     list
    result:      list


def run(tiles, rows=PE_ROWS):
    """Port beats and expected result rows of a sequence of tiles, in order."""
    output = Run([], [], [], [], [])
    for tile in tiles:
        if tile.rows != rows:
            raise ValueError("tile has %d rows, engine has %d" % (tile.rows, rows))
        output.descriptors.append(descriptor(tile))
        output.act.extend(act_beats(tile))
        output.weight.extend(weight_beats(tile))
        output.outlier.extend(outlier_beats(tile))
        output.result.extend(result_rows(tile_results(tile)))
    return output


# ============================================================================
# Beat parsing
# ============================================================================

def _signed4(value):
    return value - 16 if value & 8 else value


def parse_tiles(descriptors, act, weight, outlier, rows=PE_ROWS):
    """Rebuild tiles from their descriptors and port beats (the inverse of run)."""
    tiles           = []
    operand_index   = 0
    outlier_index   = 0
    beat_bits       = 4 * rows

    for value in descriptors:
        count = (value >> 12) & 0xF
        depth = (value & 0xFFF) + 1
        if value >> 16:
            raise ValueError("descriptor has bits above 15: %#x" % value)

        weight_scales = [0] * CHANNELS
        scale_word    = 0
        for index in range(SCALE_BEATS):
            act_beat    = act[operand_index + index]
            weight_beat = weight[operand_index + index]
            scale_word |= act_beat << (beat_bits * index)
            for slice_index in range(SLICES):
                lane = (weight_beat >> (32 * slice_index)) & 0xFFFFFFFF
                weight_scales[SLICE_CHANNELS * slice_index + 2 * index]     = lane & 0xFFFF
                weight_scales[SLICE_CHANNELS * slice_index + 2 * index + 1] = lane >> 16
        act_scales     = [(scale_word >> (16 * token)) & 0xFFFF for token in range(rows)]
        operand_index += SCALE_BEATS

        activations = [[0] * depth for _ in range(rows)]
        weights     = [[0] * depth for _ in range(CHANNELS)]
        for k in range(depth):
            act_beat    = act[operand_index + k]
            weight_beat = weight[operand_index + k]
            for token in range(rows):
                activations[token][k] = _signed4((act_beat >> (4 * token)) & 0xF)
            for channel in range(CHANNELS):
                weights[channel][k] = _signed4((weight_beat >> (4 * channel)) & 0xF)
        operand_index += depth

        pairs = None
        if count > 0:
            pairs = [[None] * CHANNELS for _ in range(rows)]
            for index in range(CHANNELS * rows):
                token, channel = outlier_beat_output(index)
                beat = outlier[outlier_index + index]
                pairs[token][channel] = [((beat >> (32 * j)) & 0xFFFF,
                                          (beat >> (32 * j + 16)) & 0xFFFF)
                                         for j in range(fp_ops.OUTLIER_PAIRS)]
            outlier_index += CHANNELS * rows

        tiles.append(Tile(activations, weights, act_scales, weight_scales, count, pairs))

    if operand_index != len(act) or operand_index != len(weight) or outlier_index != len(outlier):
        raise ValueError("beat counts do not match the descriptors")
    return tiles


# ============================================================================
# Non-finite result flag
# ============================================================================

BF16_EXPONENT_ONES = 0xFF


def nonfinite_lanes(row):
    """Mask of the lanes of a result row whose BF16 exponent is all ones (infinity or NaN)."""
    mask = 0
    for lane in range(SLICE_CHANNELS):
        if (row >> (16 * lane + 7)) & BF16_EXPONENT_ONES == BF16_EXPONENT_ONES:
            mask |= 1 << lane
    return mask


def rows_nonfinite(rows):
    """ERROR[1] after every row of a sequence has been on offer, with no clear in between."""
    return any(nonfinite_lanes(row) for row in rows)


@dataclass
class PortCycle:
    """One clk cycle as ERROR[1] sees it.

    valid and row are the result port as presented, whatever result_ready is. clear is true in the
    cycle in which a write of ERROR with bit 1 set is performed, and reset while rst_n holds the clk
    domain in reset.
    """
    valid: bool = False
    row:   int  = 0
    clear: bool = False
    reset: bool = False


def nonfinite_flag(cycles, flag=False):
    """ERROR[1] after the clk edge that ends each cycle.

    A read performed in cycle i returns entry i - 1, or the starting flag for the first cycle.
    """
    values = []
    for cycle in cycles:
        if cycle.reset:
            flag = False
        else:
            beat = cycle.valid and nonfinite_lanes(cycle.row) != 0
            flag = beat or (flag and not cycle.clear)
        values.append(flag)
    return values
