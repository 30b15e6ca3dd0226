import pathlib
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(ROOT / 'tests'))

import glm_model as gm  # noqa: E402
import gen_cases  # noqa: E402

CENTRE = [gm.level_centre(r, 32) for r in range(32)]


def single_bin(r, t, count=4096):
    histogram = [[0] * 32 for _ in range(32)]
    histogram[r][t] = count
    return histogram


class Numbers(unittest.TestCase):
    def test_centres(self):
        self.assertEqual(CENTRE, [32 * r + 14 for r in range(32)])
        self.assertEqual([gm.level_centre(r, 24) for r in (0, 1, 23)], [19, 62, 1000])

    def test_constants(self):
        self.assertEqual(gm.min_step(32), 8)
        self.assertEqual(gm.min_step(24), 10)
        self.assertEqual([gm.recip(k) for k in (2, 3, 4, 31)], [32768, 21845, 16384, 2114])

    def test_bins(self):
        self.assertEqual(gm.reference_level(255, 32), 31)
        self.assertEqual(gm.reference_level(255, 24), 23)
        self.assertEqual(gm.reference_level(11, 24), 1)
        self.assertEqual(gm.test_level(7), 0)
        self.assertEqual(gm.test_level(8), 1)


class Percentiles(unittest.TestCase):
    def test_single_bin(self):
        counts = [0] * 32
        counts[5] = 4096
        self.assertEqual(gm.percentiles(counts), (4096, [166, 174, 182]))

    def test_hand_worked(self):
        # Targets 1, 2, 3 out of four samples in levels 0, 1, 2, 2
        counts = [1, 1, 2] + [0] * 29
        self.assertEqual(gm.percentiles(counts), (4, [30, 62, 78]))

    def test_lowest_position(self):
        counts = [3] + [0] * 31
        self.assertEqual(gm.percentiles(counts), (3, [-2, 8, 19]))

    def test_empty(self):
        self.assertEqual(gm.percentiles([0] * 32), (0, None))


class CurveFit(unittest.TestCase):
    def test_no_valid_level(self):
        histogram = [[0] * 32 for _ in range(32)]
        self.assertEqual(gm.fit_curve(histogram, 16, 320, 32), CENTRE)

    def test_rejections(self):
        histogram = single_bin(4, 6, 15)
        histogram[9] = [10] * 32
        self.assertEqual(gm.level_offsets(histogram, 16, 320, 32), [None] * 32)
        self.assertEqual(gm.level_offsets(histogram, 15, 1023, 32)[4], 204 - 142)
        self.assertEqual(gm.level_offsets(histogram, 15, 1023, 32)[9], 510 - 302)

    def test_single_level_is_pure_offset(self):
        # Level 10 (centre 334) split over test levels 10 and 11 has its median at 350.
        histogram = single_bin(10, 10, 2048)
        histogram[10][11] = 2048
        self.assertEqual(gm.percentiles(histogram[10]), (4096, [334, 350, 366]))
        curve = gm.fit_curve(histogram, 16, 320, 32)
        self.assertEqual(curve, [c + 16 for c in CENTRE])
        self.assertEqual(gm.expand_table(curve), [max(4 * v - 16, 0) for v in range(256)])

    def test_fill_between(self):
        offsets = [None, None, 10, None, None, None, 30] + [None] * 25
        filled = gm.fill_offsets(offsets)
        self.assertEqual(filled[:7], [10, 10, 10, 15, 20, 25, 30])
        self.assertEqual(filled[31], 30)

    def test_fill_rounds_down_for_negative(self):
        offsets = [None, None, 30, None, None, None, 10] + [None] * 25
        self.assertEqual(gm.fill_offsets(offsets)[2:7], [30, 25, 20, 15, 10])
        offsets = [0, None, None, -1] + [None] * 28
        self.assertEqual(gm.fill_offsets(offsets)[:5], [0, 0, -1, -1, -1])

    def test_smoothing(self):
        self.assertEqual(gm.smooth_offsets([0, 4, 0, 0]), [1, 2, 1, 0])
        self.assertEqual(gm.smooth_offsets([-1, -1, -1]), [-1, -1, -1])
        self.assertEqual(gm.smooth_offsets([0, -1, 0]), [0, 0, 0])
        self.assertEqual(gm.smooth_offsets([-3, 0, 0]), [-2, -1, 0])

    def test_clamp_and_minimum_step(self):
        curve = gm.monotonic_curve([-100] + [0] * 30 + [100], 32)
        self.assertEqual(curve[:3], [0, 46, 78])
        curve = gm.monotonic_curve([960] * 32, 32)
        self.assertEqual(curve[:4], [974, 1006, 1023, 1031])
        self.assertEqual(curve[31], 1023 + 29 * 8)


class Expansion(unittest.TestCase):
    def test_identity(self):
        self.assertEqual(gm.expand_table(CENTRE), [4 * v for v in range(256)])
        for points in (24, 28, 30):
            centre = [gm.level_centre(r, points) for r in range(points)]
            self.assertEqual(gm.expand_table(centre), [4 * v for v in range(256)])

    def test_steep_segment(self):
        # Level 0 to 1 spans 16 positions, so the slope doubles there.
        curve = list(CENTRE)
        curve[0] = 30
        table = gm.expand_table(curve)
        self.assertEqual(table[:4], [0, 0, 0, 0])
        self.assertEqual(table[7], 14 - (30 - 28))
        self.assertEqual(table[8], 14 + ((32 - 30) * 8192 >> 12))
        self.assertEqual(table[11], 14 + ((44 - 30) * 8192 >> 12))
        self.assertEqual(table[12], 48)

    def test_top_clamp(self):
        table = gm.expand_table([c - 8 for c in CENTRE])
        self.assertEqual(table[100], 408)
        self.assertEqual(table[253], 1020)
        self.assertEqual(table[254], 1023)
        self.assertEqual(table[255], 1023)

    def test_words(self):
        columns = [[c * 100 + 1] * 256 for c in range(4)]
        words = gm.table_words(columns)
        self.assertEqual(words[0][0], 1 | 1 << 10 | 101 << 20)
        self.assertEqual(words[2][0], 101 | 201 << 10 | 301 << 20)
        self.assertEqual(words[3][255], 201 | 301 << 10 | 301 << 20)


class Interpolation(unittest.TestCase):
    def test_weights(self):
        self.assertEqual([gm.weight(p) for p in (0, 31, 32, 63)], [65, 127, 1, 63])

    def test_flat(self):
        word = 100 | 100 << 10 | 100 << 20
        self.assertEqual(gm.interpolate(word, word, 17, 40), 100)

    def test_hand_worked(self):
        word = 100 | 200 << 10 | 300 << 20
        self.assertEqual(gm.interpolate(word, word, 0, 0), 151)
        self.assertEqual(gm.interpolate(word, word, 63, 0), 249)
        self.assertEqual(gm.interpolate(word, 0, 32, 63), 102)
        self.assertEqual(gm.interpolate(1023 * 0x100401, 1023 * 0x100401, 5, 5), 1023)

    def test_clamped_rows(self):
        self.assertEqual(gm.table_rows(7, 10, True, False), (7, 7))
        self.assertEqual(gm.table_rows(7, 10, False, False), (6, 7))
        self.assertEqual(gm.table_rows(7, 40, False, True), (7, 7))
        self.assertEqual(gm.table_rows(7, 40, False, False), (7, 8))


class Streams(unittest.TestCase):
    def run_trace(self, trace):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / 'trace.hex'
            path.write_text(trace.text('test'))
            records = gm.read_stimulus(path)
        model = gm.GlmModel()
        outputs, error = model.run(records)
        self.assertEqual(model.warnings, [])
        return outputs, error

    def test_unpaired_frame_is_bypassed(self):
        trace = gen_cases.Trace()
        trace.reset()
        trace.wait_ready()
        gen_cases.apply_rows(trace, 3, 1, lambda lane, row, column: column + lane)
        outputs, error = self.run_trace(trace)
        self.assertEqual(error, gm.ERROR_APPLY)
        self.assertEqual(outputs[0], (4 + 3 + 10, sum(4 * lane << (10 * lane) for lane in range(4)), 1, 0))
        self.assertEqual(outputs[63][3], 1)
        self.assertEqual(len(outputs), 64)

    def test_reset_drops_beats_in_flight(self):
        trace = gen_cases.Trace()
        trace.reset()
        trace.wait_ready()
        gen_cases.apply_rows(trace, 0, 1, lambda lane, row, column: 1)
        trace.truncate(20)
        trace.reset()
        outputs, error = self.run_trace(trace)
        self.assertEqual(error, 0)
        self.assertEqual([o[0] for o in outputs], list(range(14, 24)))

    def test_bad_packets(self):
        trace = gen_cases.Trace()
        trace.reset()
        trace.wait_ready()
        trace.config(0, gen_cases.REG_MAX_SPREAD, 5)
        trace.config(1, gen_cases.REG_MAX_SPREAD, 5, sync=0xA4)
        self.assertEqual(self.run_trace(trace)[1], gm.ERROR_CONFIG)

    def test_framing_errors(self):
        pixel = lambda lane, row, column: (row, column)
        trace = gen_cases.Trace()
        trace.reset()
        trace.wait_ready()
        gen_cases.build_rows(trace, 0, 2, pixel)
        gen_cases.build_rows(trace, 200, 1, pixel)
        self.assertEqual(self.run_trace(trace)[1], gm.ERROR_BUILD)

        trace = gen_cases.Trace()
        trace.reset()
        trace.wait_ready()
        gen_cases.build_rows(trace, 0, 2, pixel, faults={(1, 63): False})
        self.assertEqual(self.run_trace(trace)[1], gm.ERROR_BUILD)

    def test_pixels_before_first_frame(self):
        trace = gen_cases.Trace()
        trace.reset()
        trace.wait_ready()
        gen_cases.build_rows(trace, 0, 2, lambda lane, row, column: (1, 1), sof=False)
        self.assertEqual(self.run_trace(trace)[1], 0)


class Pairing(unittest.TestCase):
    def run_model(self, trace):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / 'trace.hex'
            path.write_text(trace.text('test'))
            records = gm.read_stimulus(path)
        model = gm.GlmModel()
        outputs, error = model.run(records)
        self.assertEqual(model.warnings, [])
        return model, outputs, error

    def start(self):
        trace = gen_cases.Trace()
        trace.reset()
        trace.wait_ready()
        trace.config(0, gen_cases.REG_FRAME_HEIGHT, 1)
        return trace

    def test_starts_that_begin_no_frame_record_entries(self):
        pixel = lambda lane, row, column: (row, column)
        trace = self.start()
        trace.build(1, [(1, 1)] * 4, sof=True, tlast=True)
        trace.config(2, gen_cases.REG_FRAME_HEIGHT, 2)
        trace.build(100, [(1, 1)] * 4, sof=True)
        cycle = gen_cases.build_rows(trace, 1100, 1, pixel)
        trace.build(cycle, [(1, 1)] * 4, sof=True)
        model, _, error = self.run_model(trace)
        self.assertEqual(error, gm.ERROR_BUILD)
        self.assertEqual([(e.g0, e.height, e.completed, e.failed) for e in model.queue],
                         [(0, 1, 0, True), (1, 2, 0, True), (3, 2, 0, True), (5, 2, 0, True)])
        self.assertEqual(model.next_g0, 7)

    def test_same_edge_and_overflow(self):
        # The first apply frame does not see the entry recorded at its edge.
        # The ninth start of frame counts the entry taken at its edge, so it
        # finds eight, and the apply frame after it is unpaired.
        values = lambda lane, row, column: 10 + lane
        trace = gen_cases.Trace()
        trace.reset()
        trace.wait_ready()
        trace.apply(1, [10, 11, 12, 13], sof=True)
        for n in range(8):
            trace.build(1 + 2 * n, [(1, 1)] * 4, sof=True, tlast=n == 0)
        gen_cases.apply_rows(trace, 20, 1, values)
        trace.build(20, [(1, 1)] * 4, sof=True)
        trace.build(40, [(1, 1)] * 4, sof=True)
        gen_cases.apply_rows(trace, 84, 1, values)
        model, outputs, error = self.run_model(trace)
        self.assertEqual(error, gm.ERROR_BUILD | gm.ERROR_APPLY)
        self.assertIsNotNone(model.pairing_lost)
        self.assertEqual(len(model.queue), 7)
        self.assertEqual(model.apply_frame, 'unpaired')
        self.assertEqual(len(outputs), 1 + 2 * 64)


class Cases(unittest.TestCase):
    def test_identity_case_gives_four_v(self):
        path = ROOT / 'tests' / 'cases' / 'identity_after_reset.hex'
        records = gm.read_stimulus(path)
        model = gm.GlmModel()
        outputs, _ = model.run(records)
        last = outputs[-4096:]
        values = []
        for record in records:
            if record['count'] and record['apply_tvalid']:
                values += [record['apply_tdata']] * record['count']
        for (cycle, data, tuser, tlast), packed in zip(last, values[-4096:]):
            self.assertEqual(data, sum(4 * ((packed >> (8 * i)) & 0xFF) << (10 * i) for i in range(4)))

    def test_cases_are_current(self):
        for name, case in gen_cases.CASES.items():
            path = ROOT / 'tests' / 'cases' / f'{name}.hex'
            self.assertEqual(path.read_text(), case().text(name), name)


if __name__ == '__main__':
    unittest.main()
