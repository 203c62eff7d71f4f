"""Unit tests of the reference model on small hand-worked cases."""

import math
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dvu_model as model  # noqa: E402
import gen_cases as g  # noqa: E402

MAX = model.MAX_SUM


def blank():
    return [[0] * model.DOPPLERS for _ in range(model.RANGES)]


def column_of(values, d=0):
    """Sums with one Doppler column set from a list of 64 values and the rest zero."""
    sums = blank()
    for r, value in enumerate(values):
        sums[r][d] = value
    return sums


class Magnitude(unittest.TestCase):

    def test_squares_and_shift(self):
        self.assertEqual(model.magnitude(3, -4, 0), 25)
        self.assertEqual(model.magnitude(3, -4, 2), 6)
        self.assertEqual(model.magnitude(-32768, -32768, 0), 2**31)
        self.assertEqual(model.magnitude(-32768, -32768, 15), 2**16)
        self.assertEqual(model.magnitude(1, 1, 15), 0)

    def test_saturation_over_channels(self):
        block = [[(-32768, -32768)] * model.LANES for _ in range(model.BEATS_PER_BLOCK)]
        one = model.accumulate_blocks([block], 0)
        two = model.accumulate_blocks([block, block], 0)
        self.assertEqual(one[5][9], 2**31)
        self.assertEqual(two[5][9], MAX)

    def test_first_block_replaces(self):
        quiet = [[(0, 0)] * model.LANES for _ in range(model.BEATS_PER_BLOCK)]
        loud = [[(100, 0)] * model.LANES for _ in range(model.BEATS_PER_BLOCK)]
        self.assertEqual(model.accumulate_blocks([loud, quiet], 0)[0][0], 10000)
        self.assertEqual(model.accumulate_blocks([quiet, loud], 0)[63][255], 10000)

    def test_cell_positions(self):
        self.assertEqual(model.position(0, 0), (0, 0))
        self.assertEqual(model.position(1, 7), (0, 15))
        self.assertEqual(model.position(31, 7), (0, 255))
        self.assertEqual(model.position(32, 0), (1, 0))
        self.assertEqual(model.position(2047, 7), (63, 255))


class Window(unittest.TestCase):

    def test_reference_positions(self):
        sums = column_of(range(100, 164))
        self.assertEqual(sorted(model.reference_values(sums, 20, 0, 1, 6)),
                         sorted([100 + r for r in list(range(13, 19)) + list(range(22, 28))]))
        self.assertEqual(sorted(model.reference_values(sums, 20, 0, 1, 8)),
                         sorted([100 + r for r in list(range(11, 19)) + list(range(22, 30))]))
        self.assertEqual(sorted(model.reference_values(sums, 20, 0, 3, 8)),
                         sorted([100 + r for r in list(range(9, 17)) + list(range(24, 32))]))

    def test_outside_the_tile_reads_largest(self):
        sums = column_of([7] * 64)
        refs = model.reference_values(sums, 0, 0, 0, 8)
        self.assertEqual(refs.count(MAX), 8)
        refs = model.reference_values(sums, 58, 0, 2, 8)
        self.assertEqual(refs.count(MAX), 5)
        self.assertEqual(refs.count(7), 11)

    def test_k_one_and_two_n(self):
        # At N = 6 and G = 1 the references of range 32 are ranges 25 to 30 and 34 to 39
        values = [50] * 64
        values[25] = 3
        values[39] = 900
        values[24] = 1
        values[40] = 1000
        sums = column_of(values)
        self.assertEqual(model.kth_reference(sums, 32, 0, 1, 1), 3)
        self.assertEqual(model.kth_reference(sums, 32, 0, 1, 12), 900)
        self.assertEqual(model.kth_reference(sums, 32, 0, 1, 2), 50)

    def test_ties_count(self):
        values = [10] * 64
        for r in (26, 27, 38):
            values[r] = 4
        sums = column_of(values)
        self.assertEqual(model.kth_reference(sums, 32, 0, 0, 3), 4)
        self.assertEqual(model.kth_reference(sums, 32, 0, 0, 4), 10)

    def test_ref_cells_range(self):
        sums = column_of([1] * 64)
        self.assertEqual(len(model.reference_values(sums, 30, 0, 1, 6)), 12)
        self.assertEqual(len(model.reference_values(sums, 30, 0, 1, 12)), 24)
        with self.assertRaises(ValueError):
            model.tile_records(sums, model.Settings(k=12), ref_cells=5)
        with self.assertRaises(ValueError):
            model.tile_records(sums, model.Settings(k=17), ref_cells=8)
        with self.assertRaises(ValueError):
            model.tile_records(sums, model.Settings(k=13))
        model.tile_records(sums, model.Settings(k=12))
        model.tile_records(sums, model.Settings(k=24), ref_cells=12)

    def test_defaults(self):
        self.assertEqual(model.DEFAULT_REF_CELLS, 6)
        self.assertEqual(model.DEFAULTS, model.Settings(shift=0, guard=1, k=9, alpha=0x0400))


class EdgeRank(unittest.TestCase):

    def test_positions_inside(self):
        # N = 6: lagging r-G-6 to r-G-1, leading r+G+1 to r+G+6
        self.assertEqual(model.positions_inside(0, 0), 6)
        self.assertEqual(model.positions_inside(3, 0), 9)
        self.assertEqual(model.positions_inside(3, 2), 7)
        self.assertEqual(model.positions_inside(3, 3), 6)
        self.assertEqual(model.positions_inside(9, 3), 12)
        self.assertEqual(model.positions_inside(8, 3), 11)
        self.assertEqual(model.positions_inside(54, 3), 12)
        self.assertEqual(model.positions_inside(55, 3), 11)
        self.assertEqual(model.positions_inside(63, 0), 6)
        self.assertEqual(model.positions_inside(60, 1), 8)

    def test_rank_at_the_edges(self):
        # (r, G, k, rank used), worked by hand at N = 6
        cases = [
            (0, 0, 12, 6), (0, 1, 9, 5), (0, 2, 7, 4), (0, 3, 1, 1), (0, 3, 2, 1), (0, 0, 3, 2),
            (3, 0, 12, 9), (3, 0, 1, 1), (3, 1, 9, 6), (3, 2, 12, 7), (3, 2, 5, 3), (3, 3, 5, 3),
            (3, 1, 11, 8),
            (63, 0, 12, 6), (63, 1, 2, 1), (63, 2, 9, 5), (63, 3, 11, 6), (63, 3, 7, 4),
        ]
        for r, guard, k, rank in cases:
            with self.subTest(r=r, guard=guard, k=k):
                self.assertEqual(model.rank_used(r, guard, k), rank)

    def test_rank_picks_among_values_inside(self):
        # Distinct values, so X shows which rank was taken; outside positions never win
        sums = column_of([1000 + 17 * r for r in range(64)])
        for r in (0, 3, 63):
            for guard in range(4):
                for k in (1, 2, 5, 9, 11, 12):
                    with self.subTest(r=r, guard=guard, k=k):
                        inside = sorted(v for v in model.reference_values(sums, r, 0, guard, 6) if v != MAX)
                        rank = model.rank_used(r, guard, k)
                        self.assertEqual(len(inside), model.positions_inside(r, guard))
                        self.assertEqual(model.kth_reference(sums, r, 0, guard, k), inside[rank - 1])

    def test_example_near_range_zero(self):
        # N = 6, G = 2, k = 12 at r = 3: one lagging position (range 0) and six leading ones inside,
        # so V = 7 and X is the largest real value
        values = [5] * 64
        values[0] = 300
        values[9] = 200
        sums = column_of(values)
        self.assertEqual(model.rank_used(3, 2, 12), 7)
        self.assertEqual(model.kth_reference(sums, 3, 0, 2, 12), 300)
        values[0] = 2
        self.assertEqual(model.kth_reference(column_of(values), 3, 0, 2, 12), 200)

    def test_inside_ranges_keep_k(self):
        sums = column_of([1] * 64)
        for guard in range(4):
            for r in range(6 + guard, 64 - 6 - guard):
                for k in range(1, 13):
                    self.assertEqual(model.rank_used(r, guard, k), k)

    def test_rank_bounds(self):
        for ref_cells in range(6, 13):
            for guard in range(4):
                for r in range(model.RANGES):
                    inside = model.positions_inside(r, guard, ref_cells)
                    self.assertTrue(ref_cells <= inside <= 2 * ref_cells)
                    for k in range(1, 2 * ref_cells + 1):
                        rank = model.rank_used(r, guard, k, ref_cells)
                        self.assertTrue(1 <= rank <= inside)
                        self.assertEqual(rank, math.ceil(k * inside / (2 * ref_cells)))

    def test_target_at_every_range(self):
        # One strong target in each of 64 Doppler columns, at range r in column 4r, on a quiet
        # background; at k = 2N and G = 3 every one must be found, and nothing else
        sums = blank()
        for r in range(model.RANGES):
            for d in range(model.DOPPLERS):
                sums[r][d] = 40 + (r * 7 + d * 3) % 23
        for r in range(model.RANGES):
            sums[r][4 * r] = 1_000_000
        records, summary = model.tile_records(sums, model.Settings(guard=3, k=12, alpha=0x0400))
        found = sorted((model.record_fields(x)["range"], model.record_fields(x)["doppler"]) for x in records)
        self.assertEqual(found, [(r, 4 * r) for r in range(model.RANGES)])
        self.assertEqual(model.record_fields(summary)["count"], 64)


class Threshold(unittest.TestCase):

    def test_exact_compare(self):
        # 256 * 5 = 1280 against 1.25 * 4 * 256 = 1280: equal is no detection
        self.assertFalse(model.is_detection(5, 4, 0x140))
        self.assertTrue(model.is_detection(5, 4, 0x13F))
        self.assertTrue(model.is_detection(1, 0, 0))
        self.assertFalse(model.is_detection(0, 0, 0))
        self.assertFalse(model.is_detection(MAX, MAX, 0x100))
        self.assertTrue(model.is_detection(MAX, MAX, 0xFF))
        # 256 * (2**32 - 1) is exactly 0xFFFF * 16777472
        self.assertFalse(model.is_detection(MAX, 16777472, 0xFFFF))
        self.assertTrue(model.is_detection(MAX, 16777471, 0xFFFF))

    def test_threshold_cuts(self):
        self.assertEqual(model.threshold_cuts(4, 0x140), (5, 6))
        self.assertEqual(model.threshold_cuts(4, 0x13F), (4, 5))
        self.assertEqual(model.threshold_cuts(7, 0), (0, 1))
        for xk, alpha in ((12345, 0x6666), (MAX, 0xFFFF), (1, 1), (999999, 0x9998)):
            below, above = model.threshold_cuts(xk, alpha)
            self.assertFalse(model.is_detection(below, xk, alpha))
            self.assertTrue(model.is_detection(above, xk, alpha))

    def test_single_bright_cell(self):
        sums = blank()
        sums[30][9] = 1000
        records, summary = model.tile_records(sums, model.Settings(guard=1, k=9, alpha=0x400), tile=5)
        self.assertEqual(records, [model.detection_record(5, 9, 30, 1000)])
        self.assertEqual(model.record_fields(summary), {"summary": True, "tile": 5, "count": 1})

    def test_bright_cell_at_the_edge(self):
        # At range 0 with G = 1 only the leading ranges 2 to 7 are in the tile, so k = 7 becomes
        # rank 4 and X is the fourth of 10 to 60
        sums = blank()
        for r, value in zip(range(2, 8), (60, 10, 50, 20, 40, 30)):
            sums[r][3] = value
        sums[0][3] = 1000
        self.assertEqual(model.kth_reference(sums, 0, 3, 1, 7), 40)

        def at_range_zero(alpha):
            records = model.lane_records(sums, model.Settings(k=7, alpha=alpha), 3)
            return [x for x in records if model.record_fields(x)["range"] == 0]

        self.assertEqual(at_range_zero(0x1900), [])
        self.assertEqual(at_range_zero(0x18FF), [model.detection_record(0, 3, 0, 1000)])
        self.assertEqual(model.kth_reference(sums, 0, 3, 1, 12), 60)
        self.assertEqual(model.kth_reference(sums, 0, 3, 1, 1), 10)

    def test_alpha_zero_detects_every_non_zero_sum(self):
        sums = blank()
        sums[0][0] = 1
        sums[63][255] = MAX
        sums[17][100] = 12
        records, summary = model.tile_records(sums, model.Settings(guard=3, k=12, alpha=0))
        self.assertEqual(len(records), 3)
        self.assertEqual(model.record_fields(summary)["count"], 3)

    def test_no_detection_still_gives_a_summary(self):
        records, summary = model.tile_records(blank(), model.Settings(), tile=130)
        self.assertEqual(records, [])
        self.assertEqual(summary, model.summary_record(2, 0))


class Records(unittest.TestCase):

    def test_fields(self):
        record = model.detection_record(129, 200, 63, 0xDEADBEEF)
        self.assertEqual(record, 0x0100C83FDEADBEEF)
        self.assertEqual(model.record_fields(record),
                         {"summary": False, "tile": 1, "doppler": 200, "range": 63, "sum": 0xDEADBEEF})
        self.assertEqual(model.summary_record(127, 16384), 0xFF40000000000000)

    def test_pass_order(self):
        # Lane 2: column j = 0 before j = 1; within a column, range by range, d = j before d = j + 16
        sums = blank()
        picks = [(20, 2), (5, 8 * 16 + 2), (3, 8 * 17 + 2), (60, 8 + 2), (3, 8 + 2), (0, 2)]
        for r, d in picks:
            sums[r][d] = 1000
        records = model.lane_records(sums, model.Settings(guard=0, k=6, alpha=0x100), 2)
        order = [(model.record_fields(x)["range"], model.record_fields(x)["doppler"]) for x in records]
        self.assertEqual(order, [(0, 2), (5, 130), (20, 2), (3, 10), (3, 138), (60, 10)])

    def test_target_in_the_window_masks_a_cell(self):
        # With k = 12 the other bright cell is the largest reference, and equal is no detection
        sums = blank()
        sums[30][2] = 1000
        sums[35][2] = 1000
        sums[50][2] = 999
        records = model.lane_records(sums, model.Settings(guard=0, k=12, alpha=0x100), 2)
        self.assertEqual([model.record_fields(x)["range"] for x in records], [50])
        records = model.lane_records(sums, model.Settings(guard=0, k=11, alpha=0x100), 2)
        self.assertEqual([model.record_fields(x)["range"] for x in records], [30, 35, 50])

    def test_lanes_grouped(self):
        sums = blank()
        for d in (7, 0, 5):
            sums[20][d] = 500
        records, _ = model.tile_records(sums, model.Settings(guard=0, k=8, alpha=0x100))
        self.assertEqual([model.record_fields(x)["doppler"] for x in records], [0, 5, 7])


class Settings(unittest.TestCase):

    def test_k_clamps(self):
        self.assertEqual(model.stored_k(0), 1)
        self.assertEqual(model.stored_k(31), 12)
        self.assertEqual(model.stored_k(13), 12)
        self.assertEqual(model.stored_k(12), 12)
        self.assertEqual(model.stored_k(31, ref_cells=12), 24)
        self.assertEqual(model.stored_settings(0x13, 0x7, 0, 0x12345), model.Settings(3, 3, 1, 0x2345))

    def test_packing(self):
        settings = model.Settings(shift=15, guard=3, k=12, alpha=0xFFFF)
        self.assertEqual(settings.packed(), (0xFFFF << 11) | (12 << 6) | (3 << 4) | 15)
        self.assertEqual(model.Settings.unpack(settings.packed()), settings)


class Patterns(unittest.TestCase):

    def test_targets_override_every_channel(self):
        pattern = model.Pattern(seed=3, attenuation=6)
        pattern.targets[(40, 2)] = (1000, -2000)
        self.assertEqual(pattern.cell(0, 40, 2), (1000, -2000))
        self.assertEqual(pattern.cell(255, 40, 2), (1000, -2000))
        self.assertNotEqual(pattern.cell(0, 40, 3), pattern.cell(1, 40, 3))

    def test_amplitude_and_mask(self):
        pattern = model.Pattern(seed=9, attenuation=10, mask=0xFFFF)
        for beat in range(64):
            i, q = pattern.cell(0, beat, 1)
            self.assertTrue(-32 <= i < 32 and -32 <= q < 32)
        coarse = model.Pattern(seed=9, attenuation=0, mask=0xC000)
        values = {coarse.cell(c, 0, 0)[0] for c in range(64)}
        self.assertTrue(values <= {0, 16384, -32768, -16384})
        self.assertEqual(model.cell_word(-1, 2), 0x0002FFFF)

    def test_accumulate_matches_blocks(self):
        pattern = model.Pattern(seed=5, attenuation=4, spread=3)
        blocks = [[[pattern.cell(c, beat, cell) for cell in range(model.LANES)]
                   for beat in range(model.BEATS_PER_BLOCK)] for c in range(2)]
        self.assertEqual(model.accumulate(pattern, 2, 1), model.accumulate_blocks(blocks, 1))


class CaseFiles(unittest.TestCase):

    def test_round_trip(self):
        case = g.Case("probe", "round trip")
        settings = case.commit(2, 3, 31, 0x0123)
        pattern = g.noise(77, attenuation=4, spread=1)
        g.random_targets(pattern, 78, 10)
        case.tile(pattern, 2, settings)
        with tempfile.TemporaryDirectory() as folder:
            path = case.write_file(Path(folder))
            self.assertTrue(path.read_text().startswith("// Generated by model/gen_cases.py"))
            read, channels, read_settings = g.read_tile(path, 0)
        self.assertEqual(channels, 2)
        self.assertEqual(read_settings, model.Settings(2, 3, 12, 0x0123))
        self.assertEqual(g.pattern_key(read), g.pattern_key(pattern))

    def test_framing_counts(self):
        case = g.Case("probe", "framing")
        case.core = model.Settings()
        case.tile(g.noise(1), 1, kind=g.RESTART, error_beat=10)
        case.tile(g.noise(1), 1, kind=g.LAST, error_beat=5)
        case.tile(g.noise(1), 257, kind=g.BURST, burst_last=True)
        case.tile(g.noise(1), 3, kind=g.BURST)
        case.tile(g.noise(1), 1, kind=g.ORDER, error_beat=40, error_channel=1)
        # The ORDER tile's tile_start also restarts the tile that the burst left open
        self.assertEqual(case.errors, [1 + 2 + 1, 1 + 257, 1, 0])
        self.assertEqual(case.top_value(g.ERRORS), (1 << 16) | (2 << 8) | 4)
        self.assertEqual(case.top_value(g.STATUS), 0x7)

    def test_status_bits(self):
        case = g.Case("probe", "status")
        case.core = model.Settings()
        case.tile(g.noise(1), 1, kind=g.LAST, error_beat=5)
        case.tile(g.noise(1), 1, kind=g.ORDER, error_beat=9, error_channel=2)
        self.assertEqual(case.top_value(g.STATUS), 0x6)
        case.write(g.STATUS, 0x4)
        self.assertEqual(case.top_value(g.STATUS), 0x2)

        # A core reset clears the counts and leaves STATUS alone
        case.core_reset()
        self.assertEqual(case.top_value(g.ERRORS), 0)
        self.assertEqual(case.top_value(g.STATUS), 0x2)
        case.core = model.Settings()
        case.tile(g.noise(1), 1, kind=g.ORDER, error_beat=3, error_channel=1)
        self.assertEqual(case.top_value(g.STATUS), 0x6)

        # A ring reset clears STATUS and leaves the counts
        case.ring_reset()
        self.assertEqual(case.top_value(g.STATUS), 0)
        self.assertEqual(case.top_value(g.ERRORS), 1 << 16)

    def test_order_on_a_restarting_tile_start(self):
        case = g.Case("probe", "double error")
        case.core = model.Settings()
        case.tile(g.noise(1), 1, kind=g.RESTART, error_beat=10)
        case.tile(g.noise(1), 1, kind=g.ORDER, error_beat=0, error_channel=4)
        self.assertEqual(case.errors, [1, 0, 1, 0])
        self.assertEqual(case.top_value(g.STATUS), 0x5)

    def test_wrap_to_zero_sets_the_bit(self):
        case = g.Case("probe", "wrap")
        case.core = model.Settings()
        case.tile(g.noise(1), 255, kind=g.BURST, burst_last=True)
        case.write(g.STATUS, 0xF)
        self.assertEqual(case.top_value(g.STATUS), 0)
        case.tile(g.noise(1), 1, kind=g.LAST, error_beat=5)
        self.assertEqual(case.top_value(g.ERRORS), 0)
        self.assertEqual(case.top_value(g.STATUS), 0x2)

    def test_error_after_a_core_reset_at_the_old_count(self):
        case = g.Case("probe", "order after reset")
        case.core = model.Settings()
        case.tile(g.noise(1), 1, kind=g.ORDER, error_beat=0, error_channel=1)
        case.write(g.STATUS, 0xF)
        case.core_reset()
        case.core_release()
        self.assertEqual(case.top_value(g.STATUS), 0)
        case.core = model.Settings()
        case.tile(g.noise(1), 1, kind=g.ORDER, error_beat=0, error_channel=1)
        self.assertEqual(case.top_value(g.ERRORS), 1 << 16)
        self.assertEqual(case.top_value(g.STATUS), 0x4)


class Commits(unittest.TestCase):

    def test_core_reset_keeps_taken(self):
        case = g.Case("probe", "taken")
        case.commit(1, 1, 9, 0x0400)
        self.assertEqual(case.top_value(g.COMMIT), 3)
        case.core_reset()
        self.assertEqual(case.top_value(g.COMMIT), 3)

    def test_commit_during_a_core_reset(self):
        case = g.Case("probe", "commit in reset")
        first = case.commit(1, 1, 9, 0x0400)
        case.core_reset()
        second = case.commit(2, 0, 4, 0x0800, wait=False, early=True)
        self.assertNotEqual(first, second)
        self.assertEqual(case.top_value(g.COMMIT), 1)
        case.core_release()
        self.assertEqual(case.core, second)
        with self.assertRaises(ValueError):
            case.top_value(g.COMMIT)
        case.wait_taken()
        self.assertEqual(case.top_value(g.COMMIT), 3)

    def test_poll_series(self):
        case = g.Case("probe", "poll")
        case.commit(1, 1, 9, 0x0400, wait=False, polls=3)
        reads = [action for action in case.actions if action[0] >> 56 == g.OP_RING
                 and action[0] & 0xFF == g.COMMIT and not action[0] >> 30 & 1]
        self.assertEqual([action[0] >> 48 & 0xFF for action in reads], [g.EXPECT_TAKEN] * 3)
        self.assertEqual([action[1] >> 32 for action in reads], [3, 0, 0])

    def test_step_text(self):
        case = g.Case("probe", "step")
        case.step("COMMIT bit 1")
        action = case.actions[-1]
        self.assertEqual(action[0], (g.OP_STEP << 56) | 2)
        self.assertEqual(b"".join(word.to_bytes(8, "big") for word in action[1:]).rstrip(b"\0"), b"COMMIT bit 1")
        case.step("")
        self.assertEqual(case.actions[-1], [g.OP_STEP << 56])


class Boundaries(unittest.TestCase):

    def test_booth_digits(self):
        for value in (0, 1, 0x6666, 0x9998, 0x8000, 0xFFFF, 12345):
            digits = g.booth_digits(value)
            self.assertEqual(sum(d * 4 ** j for j, d in enumerate(digits)), value)
            self.assertTrue(all(-2 <= d <= 2 for d in digits))
        self.assertEqual(g.booth_digits(0x6666)[:8], [-2, 2] * 4)
        self.assertEqual(g.booth_digits(0x9998)[1:8], [-2, 2, -2, 2, -2, 2, -2])

    def test_magnitude_cell(self):
        self.assertIn(g.magnitude_cell(25, 0), ((5, 0), (4, 3)))
        self.assertIsNone(g.magnitude_cell(21, 0))
        self.assertIsNone(g.magnitude_cell(g.LARGEST_MAGNITUDE + 1, 0))
        for value, shift in ((1, 0), (2 * 32767 ** 2, 0), (21, 3), (2 ** 26 + 12345, 4)):
            i, q = g.magnitude_cell(value, shift)
            self.assertEqual(model.magnitude(i, q, shift), value)

    def test_boundary_tile(self):
        alpha = 0x6666
        pattern = g.boundary_targets(g.noise(3, attenuation=0, mask=0), 4, alpha, 0)
        sums = model.accumulate(pattern, 1, 0)
        margins = set()
        for d in {beat % model.BEATS_PER_RANGE * model.LANES + cell for beat, cell in pattern.targets}:
            for r in g.BOUNDARY_RANGES:
                xk = model.kth_reference(sums, r, d, 0, 1)
                self.assertEqual(xk, model.kth_reference(sums, r, d, 0, 12))
                self.assertEqual(xk % 2, 1)
                self.assertIn(sums[r][d], model.threshold_cuts(xk, alpha))
                margins.add(256 * sums[r][d] - alpha * xk)
        self.assertEqual(margins, {2, -254, 250, -6})


if __name__ == "__main__":
    unittest.main()
