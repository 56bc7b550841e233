--- a/model/padang_model.py
+++ b/model/padang_model.py
@@ -308,3 +308,54 @@
     if operand_index != len(act) or operand_index != len(weight) or outlier_index != len(outlier):
         raise ValueError("beat counts do not match the descriptors")
     return tiles
+
+
+# ============================================================================
+# Non-finite result flag
+# ============================================================================
+
+BF16_EXPONENT_ONES = 0xFF
+
+
+def nonfinite_lanes(row):
+    """Mask of the lanes of a result row whose BF16 exponent is all ones (infinity or NaN)."""
+    mask = 0
+    for lane in range(SLICE_CHANNELS):
+        if (row >> (16 * lane + 7)) & BF16_EXPONENT_ONES == BF16_EXPONENT_ONES:
+            mask |= 1 << lane
+    return mask
+
+
+def rows_nonfinite(rows):
+    """ERROR[1] after every row of a sequence has been on offer, with no clear in between."""
+    return any(nonfinite_lanes(row) for row in rows)
+
+
+@dataclass
+class PortCycle:
+    """One clk cycle as ERROR[1] sees it.
+
+    valid and row are the result port as presented, whatever result_ready is. clear is true in the
+    cycle in which a write of ERROR with bit 1 set is performed, and reset while rst_n holds the clk
+    domain in reset.
+    """
+    valid: bool = False
+    row:   int  = 0
+    clear: bool = False
+    reset: bool = False
+
+
+def nonfinite_flag(cycles, flag=False):
+    """ERROR[1] after the clk edge that ends each cycle.
+
+    A read performed in cycle i returns entry i - 1, or the starting flag for the first cycle.
+    """
+    values = []
+    for cycle in cycles:
+        if cycle.reset:
+            flag = False
+        else:
+            beat = cycle.valid and nonfinite_lanes(cycle.row) != 0
+            flag = beat or (flag and not cycle.clear)
+        values.append(flag)
+    return values
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -594,6 +594,76 @@
         tile.outlier_pairs[token][channel] = exact_pairs(partial)
 
 
+# ============================================================================
+# Non-finite results
+# ============================================================================
+
+NONFINITE_DEPTH  = 16
+NONFINITE_COUNTS = (8, 8, 5, 8, 8)
+
+# Outlier tile: one output of each lane in a row of its own, as
+# (token, slice, [(pair, activation, weight), ...]) for lanes 0 to 7
+NONFINITE_PAIRS = (
+    (0, 1, [(0, FP16_POSITIVE_INF, FP16_ONE)]),
+    (0, 3, [(2, FP16_ONE, FP16_NEGATIVE_INF)]),
+    (0, 5, [(4, FP16_QUIET_NAN, FP16_ONE)]),
+    (0, 7, [(1, FP16_ONE, FP16_PAYLOAD_NAN)]),
+    (2, 1, [(3, FP16_POSITIVE_INF, 0x0000)]),
+    (2, 3, [(0, FP16_POSITIVE_INF, FP16_ONE), (4, FP16_NEGATIVE_INF, FP16_ONE)]),
+    (2, 5, [(2, FP16_NEGATIVE_INF, 0x3800)]),
+    (2, 7, [(4, 0x4200, FP16_POSITIVE_INF)]),
+)
+
+# Scale tile: an infinite and a NaN token, and one channel of each even
+# slice, whose lane is half the slice index
+NONFINITE_TOKEN_SCALES   = ((1, FP16_POSITIVE_INF), (4, FP16_QUIET_NAN))
+NONFINITE_CHANNEL_SCALES = (FP16_POSITIVE_INF, FP16_NEGATIVE_INF, FP16_QUIET_NAN, FP16_PAYLOAD_NAN)
+
+
+def unit_binade_row(tile):
+    """Row (0, 0) gets a result in [1, 2) or (-2, -1] in every lane.
+
+    These are the finite values whose exponent differs from all ones in its
+    top bit alone. The channels' weights are 0, so each result is its partial.
+    """
+    for lane in range(model.SLICE_CHANNELS):
+        tile.weights[lane] = [0] * tile.depth
+        value = ((lane % 2) << 15) | FP16_ONE | (lane << 7)
+        tile.outlier_pairs[0][lane] = [(value, FP16_ONE)] + [(0, 0)] * (fp_ops.OUTLIER_PAIRS - 1)
+
+
+def case_nonfinite(source, rows):
+    tiles = [random_tile(source, rows, NONFINITE_DEPTH, count) for count in NONFINITE_COUNTS]
+    unit_binade_row(tiles[0])
+    unit_binade_row(tiles[4])
+
+    # Infinite and NaN scales
+    scales = tiles[1]
+    for token, value in NONFINITE_TOKEN_SCALES:
+        scales.act_scales[token] = value
+    for lane, value in enumerate(NONFINITE_CHANNEL_SCALES):
+        scales.weight_scales[model.SLICE_CHANNELS * 2 * lane + lane] = value
+
+    # Infinite and NaN outlier pairs
+    outliers = tiles[2]
+    for lane, (token, slice_index, entries) in enumerate(NONFINITE_PAIRS):
+        channel = model.SLICE_CHANNELS * slice_index + lane
+        for pair, activation, weight in entries:
+            outliers.outlier_pairs[token][channel][pair] = (activation, weight)
+
+    # Pairs at or above the count are ignored, so these outputs stay finite
+    for token in (rows - 2, rows - 1):
+        for channel in range(model.CHANNELS):
+            output_pairs = outliers.outlier_pairs[token][channel]
+            for pair in range(outliers.outlier_count, fp_ops.OUTLIER_PAIRS):
+                output_pairs[pair] = (FP16_POSITIVE_INF, FP16_QUIET_NAN)
+
+    # One NaN in the last row of a tile
+    last = tiles[3]
+    last.outlier_pairs[rows - 1][model.CHANNELS - 2][0] = (FP16_ONE, FP16_QUIET_NAN)
+    return tiles
+
+
 CASES = {
     "workload":  (1, case_workload),
     "depth":     (2, case_depth),
@@ -601,6 +671,7 @@
     "mixed":     (4, case_mixed),
     "short":     (5, case_short),
     "precision": (6, case_precision),
+    "nonfinite": (7, case_nonfinite),
 }
 
 
@@ -636,6 +707,26 @@
     }
 
 
+def cases_directory():
+    """tests/cases of the checkout that holds this file.
+
+    The patched copy of the model under build/ has no tests folder, so the
+    search goes up from the model's folder, then from the current one.
+    """
+    model_folder = os.path.dirname(os.path.abspath(__file__))
+    for start in (model_folder, os.getcwd()):
+        folder = start
+        while True:
+            candidate = os.path.join(folder, "tests", "cases")
+            if os.path.isdir(candidate):
+                return candidate
+            parent = os.path.dirname(folder)
+            if parent == folder:
+                break
+            folder = parent
+    return os.path.join(os.path.dirname(model_folder), "tests", "cases")
+
+
 def write_case(name, directory, rows=model.PE_ROWS):
     case_directory = os.path.join(directory, name)
     os.makedirs(case_directory, exist_ok=True)
@@ -645,9 +736,8 @@
 
 
 def main():
-    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
     parser = argparse.ArgumentParser(description="Write the testbench's vector files.")
-    parser.add_argument("--output", default=os.path.join(repository, "tests", "cases"),
+    parser.add_argument("--output", default=cases_directory(),
                         help="directory that receives one folder per case")
     parser.add_argument("--rows", type=int, default=model.PE_ROWS, help="PE_ROWS of the engine")
     parser.add_argument("cases", nargs="*", default=sorted(CASES), help="cases to write")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,13 +15,15 @@
 import padang_model as model
 
 
-REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
+CASES_DIRECTORY = generate_cases.cases_directory()
 
 FP16_ONE = 0x3C00
 FP32_ONE = 0x3F800000
 FP32_NAN = 0x7FC00000
 BF16_NAN = 0x7FC0
+BF16_ONE = 0x3F80
+BF16_POSITIVE_INF = 0x7F80
+BF16_NEGATIVE_INF = 0xFF80
 ZERO_PAIRS = [(0, 0)] * 8
 
 
@@ -394,6 +396,89 @@
 
 
 # ============================================================================
+# Non-finite result flag
+# ============================================================================
+
+def row_of(lanes):
+    """Result row with the given {lane: BF16 pattern} and 1.0 in every other lane."""
+    row = 0
+    for lane in range(8):
+        row |= lanes.get(lane, BF16_ONE) << (16 * lane)
+    return row
+
+
+FINITE_ROW   = row_of({})
+INFINITE_ROW = row_of({3: BF16_POSITIVE_INF})
+NAN_ROW      = row_of({6: 0xFFC1})
+
+
+def beat(row, clear=False):
+    return model.PortCycle(valid=True, row=row, clear=clear)
+
+
+def idle(clear=False, reset=False):
+    return model.PortCycle(clear=clear, reset=reset)
+
+
+class NonfiniteFlagTests(unittest.TestCase):
+
+    def test_every_lane(self):
+        for lane in range(8):
+            for value in (BF16_POSITIVE_INF, BF16_NEGATIVE_INF, BF16_NAN, 0x7F81, 0xFFFF):
+                self.assertEqual(model.nonfinite_lanes(row_of({lane: value})), 1 << lane)
+        for value in (0x7F7F, 0xFF7F, BF16_ONE, 0xBF80, 0x0080, 0x0001, 0x0000, 0x8000, 0x7F00):
+            self.assertEqual(model.nonfinite_lanes(row_of({lane: value for lane in range(8)})), 0)
+
+    def test_lane_boundaries(self):
+        # Ones that straddle two lanes belong to neither exponent
+        self.assertEqual(model.nonfinite_lanes(row_of({0: 0xFF00, 1: 0x00FF})), 0)
+        self.assertEqual(model.nonfinite_lanes(row_of({6: 0x807F, 7: 0x7F00})), 0)
+        self.assertEqual(model.nonfinite_lanes(row_of({2: BF16_POSITIVE_INF, 5: 0xFFC0})), 0x24)
+
+    def test_set_at_the_end_of_the_cycle(self):
+        values = model.nonfinite_flag([idle(), beat(INFINITE_ROW), beat(FINITE_ROW), idle()])
+        self.assertEqual(values, [False, True, True, True])
+        self.assertEqual(model.nonfinite_flag([beat(NAN_ROW)]), [True])
+
+    def test_only_a_presented_beat_sets_it(self):
+        hidden = model.PortCycle(valid=False, row=INFINITE_ROW)
+        self.assertEqual(model.nonfinite_flag([hidden, beat(FINITE_ROW), hidden]), [False] * 3)
+
+    def test_held_beat_sets_it_as_one_taken_at_once(self):
+        once = model.nonfinite_flag([beat(NAN_ROW), beat(FINITE_ROW)])
+        held = model.nonfinite_flag([beat(NAN_ROW)] * 5 + [beat(FINITE_ROW)])
+        self.assertEqual(held[-1], once[-1])
+        self.assertTrue(all(held))
+
+    def test_clear(self):
+        self.assertEqual(model.nonfinite_flag([idle(clear=True), idle()], flag=True), [False, False])
+        self.assertEqual(model.nonfinite_flag([beat(FINITE_ROW, clear=True)], flag=True), [False])
+        self.assertEqual(model.nonfinite_flag([idle(clear=True)]), [False])
+
+    def test_beat_in_the_cycle_of_the_clear_wins(self):
+        self.assertEqual(model.nonfinite_flag([beat(INFINITE_ROW, clear=True)]), [True])
+        self.assertEqual(model.nonfinite_flag([beat(INFINITE_ROW, clear=True), beat(FINITE_ROW)], flag=True),
+                         [True, True])
+
+    def test_beats_next_to_the_clear(self):
+        before = [beat(INFINITE_ROW), beat(FINITE_ROW, clear=True), beat(FINITE_ROW)]
+        after  = [beat(FINITE_ROW, clear=True), beat(INFINITE_ROW)]
+        self.assertEqual(model.nonfinite_flag(before), [True, False, False])
+        self.assertEqual(model.nonfinite_flag(after, flag=True), [False, True])
+
+    def test_reset(self):
+        self.assertEqual(model.nonfinite_flag([idle(reset=True)], flag=True), [False])
+        cycles = [beat(INFINITE_ROW), model.PortCycle(valid=True, row=INFINITE_ROW, reset=True), idle(),
+                  beat(NAN_ROW)]
+        self.assertEqual(model.nonfinite_flag(cycles), [True, False, False, True])
+
+    def test_rows_nonfinite(self):
+        self.assertFalse(model.rows_nonfinite([]))
+        self.assertFalse(model.rows_nonfinite([FINITE_ROW, row_of({0: 0x7F7F})]))
+        self.assertTrue(model.rows_nonfinite([FINITE_ROW, NAN_ROW]))
+
+
+# ============================================================================
 # Vector files
 # ============================================================================
 
@@ -442,15 +527,84 @@
 
     def test_case_contents(self):
         depths = {"workload": [1024] * 5, "depth": [1, 2, 7, 4096, 3], "outliers": [64] * 6,
-                  "mixed": [96] * 4, "short": [128] * 3, "precision": [8] * 3}
+                  "mixed": [96] * 4, "short": [128] * 3, "precision": [8] * 3, "nonfinite": [16] * 5}
         counts = {"workload": [8] * 5, "depth": [8] * 5, "outliers": [8, 0, 3, 8, 0, 3],
-                  "mixed": [8] * 4, "short": [5] * 3, "precision": [8, 5, 4]}
+                  "mixed": [8] * 4, "short": [5] * 3, "precision": [8, 5, 4], "nonfinite": [8, 8, 5, 8, 8]}
         for name in sorted(generate_cases.CASES):
             with self.subTest(case=name):
                 descriptors = read_hex(os.path.join(CASES_DIRECTORY, name, "tiles.hex"), 8)
                 self.assertEqual([(value & 0xFFF) + 1 for value in descriptors], depths[name])
                 self.assertEqual([value >> 12 for value in descriptors], counts[name])
 
+    def test_cases_set_the_nonfinite_flag(self):
+        # ERROR[1] after each whole case, which the testbench expects
+        setting = {"mixed", "nonfinite"}
+        for name in sorted(generate_cases.CASES):
+            with self.subTest(case=name):
+                rows = read_hex(os.path.join(CASES_DIRECTORY, name, "result.hex"), 32)
+                self.assertEqual(model.rows_nonfinite(rows), name in setting)
+
+    def test_nonfinite_case_rows(self):
+        tiles = generate_cases.build_case("nonfinite")
+        rows  = model.PE_ROWS
+        masks = [[model.nonfinite_lanes(row) for row in model.result_rows(model.tile_results(tile))]
+                 for tile in tiles]
+
+        # Finite tiles before and after, with exponent 0x7F in every lane of their first row
+        self.assertEqual(masks[0], [0] * 8 * rows)
+        self.assertEqual(masks[4], [0] * 8 * rows)
+        for tile in (tiles[0], tiles[4]):
+            first_row = model.result_rows(model.tile_results(tile))[0]
+            for lane in range(8):
+                self.assertEqual((first_row >> (16 * lane + 7)) & 0xFF, 0x7F, lane)
+
+        # Scales: whole tokens, and lane s/2 of each even slice s
+        for token in range(rows):
+            for slice_index in range(8):
+                if token in (1, 4):
+                    expected = 0xFF
+                elif slice_index % 2 == 0:
+                    expected = 1 << (slice_index // 2)
+                else:
+                    expected = 0
+                self.assertEqual(masks[1][8 * token + slice_index], expected, (token, slice_index))
+
+        # Outlier pairs: each lane alone in a row of its own, every other row finite
+        expected = [0] * 8 * rows
+        for lane, (token, slice_index, _) in enumerate(generate_cases.NONFINITE_PAIRS):
+            expected[8 * token + slice_index] = 1 << lane
+        self.assertEqual(masks[2], expected)
+        self.assertEqual(sorted(mask for mask in masks[2] if mask), [1 << lane for lane in range(8)])
+
+        # One NaN in the last row
+        self.assertEqual(masks[3], [0] * (8 * rows - 1) + [0x40])
+
+    def test_nonfinite_case_values(self):
+        tiles    = generate_cases.build_case("nonfinite")
+        rows     = model.PE_ROWS
+        scales   = model.tile_results(tiles[1])
+        outliers = model.tile_results(tiles[2])
+
+        # Infinite token and channel scales give infinities, or NaN where the sum is 0; NaN scales give NaN
+        for token, channel in [(1, channel) for channel in range(64)] + [(0, 0), (2, 17), (5, 0)]:
+            self.assertIn(scales[token][channel], (BF16_POSITIVE_INF, BF16_NEGATIVE_INF, BF16_NAN))
+        for token, channel in [(4, channel) for channel in range(64)] + [(0, 34), (3, 51)]:
+            self.assertEqual(scales[token][channel], BF16_NAN)
+        self.assertTrue(any(scales[1][channel] != BF16_NAN for channel in range(64)))
+
+        # Infinite and NaN activations and weights in the outlier pairs
+        kinds = [BF16_POSITIVE_INF, BF16_NEGATIVE_INF, BF16_NAN, BF16_NAN, BF16_NAN, BF16_NAN,
+                 BF16_NEGATIVE_INF, BF16_POSITIVE_INF]
+        for lane, (token, slice_index, _) in enumerate(generate_cases.NONFINITE_PAIRS):
+            self.assertEqual(outliers[token][8 * slice_index + lane], kinds[lane], lane)
+
+        # Infinite and NaN pairs at or above the count are ignored
+        count = tiles[2].outlier_count
+        for token in (rows - 2, rows - 1):
+            for channel in range(64):
+                self.assertEqual(tiles[2].outlier_pairs[token][channel][count], (0x7C00, 0x7E00))
+                self.assertLess(outliers[token][channel] & 0x7F80, 0x7F80)
+
     def test_mixed_case_special_values(self):
         tiles = generate_cases.build_case("mixed")
         scales = model.tile_results(tiles[1])
