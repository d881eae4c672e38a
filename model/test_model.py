"""Self-checks of the reference model and the synthetic scene."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import scene  # noqa: E402
import tce_model as tce  # noqa: E402

GRID = scene.grid_table()
PLANES = scene.plane_table()


def decode(pixels, min_contrast):
    threshold = tce.thresholds(pixels[0], pixels[1], min_contrast)
    code = np.zeros_like(threshold)
    for g in range(tce.GRAY_FRAMES):
        code = tce.gray_step(code, threshold, pixels[tce.FRAME_GRAY_FIRST + g])
    return threshold, code


def line_frame_stripe(line_frames, white=2000, black=100):
    """A stripe of uniform white and black with the given line frames and a zero code."""
    pixels = np.zeros((tce.FRAMES, tce.ROWS, tce.COLUMNS), dtype=np.int32)
    pixels[0] = white
    pixels[1:tce.FRAME_LINE_FIRST] = black
    pixels[tce.FRAME_LINE_FIRST:] = line_frames
    return pixels


def run_stripes(stripes, first_row=0, min_contrast=256):
    engine = tce.Engine(GRID, PLANES, min_contrast, first_row)
    stream = gen_cases.Stream.of_stripes(stripes)
    return engine, engine.run(stream.tdata, stream.tlast, stream.tuser)


class SceneDecode(unittest.TestCase):

    def test_gray_code_matches_scene(self):
        for first_row in (0, 2560, 5000):
            pixels, truth = scene.render_stripe(scene.TiltedPlane(), first_row)
            threshold, code = decode(pixels, 256)
            valid = threshold > 0
            self.assertTrue(np.array_equal(valid, truth.lit))
            expected = np.floor(truth.u / 4).astype(np.int64)
            self.assertTrue(np.array_equal(code[valid], expected[valid]))

    def test_tables_fit_their_fields(self):
        self.assertTrue(np.all(np.abs(GRID) < 1 << 20))
        self.assertTrue(np.all(np.abs(PLANES[:, :3]) < 1 << 18))
        self.assertTrue(np.all(np.abs(PLANES[:, 3]) < 1 << 20))
        for node in GRID[::37]:
            self.assertEqual(tce.split_grid_word(tce.grid_word(*node)), tuple(node))
        for plane in PLANES[::97]:
            self.assertEqual(tce.split_plane_word(tce.plane_word(*plane)), tuple(plane))


class Arithmetic(unittest.TestCase):

    def test_reciprocal_every_mantissa(self):
        # The error depends only on the normalised mantissa, and A in [2^23, 2^24) gives every m once.
        worst = 0.0
        for start in range(1 << 23, 1 << 24, 1 << 20):
            magnitude = np.arange(start, start + (1 << 20), dtype=np.int64)
            k, s2 = tce.reciprocal_array(magnitude)
            self.assertTrue(np.all(k == 23))
            worst = max(worst, float(np.max(np.abs(s2 * magnitude.astype(np.float64) / 2.0 ** 47 - 1))))
        self.assertLess(worst, 2.0 ** -20)

        magnitudes = [512, 513, 4095, 1 << 23, (1 << 24) - 1, (1 << 41) - 1]
        k, s2 = tce.reciprocal_array(magnitudes)
        for index, magnitude in enumerate(magnitudes):
            self.assertEqual(tce.reciprocal(magnitude), (int(k[index]), int(s2[index])))
            self.assertAlmostEqual(s2[index] / 2 ** 24 * magnitude / 2 ** k[index], 1.0, delta=2.0 ** -20)

        # Known answers of the seed and both steps, the first one also worked by hand
        self.assertEqual(tce.reciprocal(512), (9, 16777215))
        self.assertEqual(tce.reciprocal((1 << 24) - 1), (23, 8388608))

    def test_offset_range(self):
        values = np.arange(0, 40)
        left, centre, right = (array.ravel() for array in np.meshgrid(values, values, values))
        rng = np.random.default_rng(3)
        random = rng.integers(0, 4096, (3, 1_000_000))
        steep = np.arange(1, 4096)
        left = np.concatenate([left, random[0], steep - 1, np.zeros_like(steep)])
        centre = np.concatenate([centre, random[1], steep, steep])
        right = np.concatenate([right, random[2], np.zeros_like(steep), steep])
        peak = (centre > left) & (centre >= right)
        left, centre, right = left[peak], centre[peak], right[peak]
        offset = tce.parabola_offset(left, centre, right)
        self.assertEqual((int(offset.min()), int(offset.max())), (-32, 32))
        self.assertTrue(np.all(np.abs(right - left) <= 2 * centre - left - right))
        for sample in range(0, len(left), 97):
            self.assertEqual(offset[sample], tce.parabola_offset_scalar(int(left[sample]), int(centre[sample]),
                                                                        int(right[sample])))
        self.assertEqual(tce.parabola_offset_scalar(4094, 4095, 0), -32)
        self.assertEqual(tce.parabola_offset_scalar(0, 4095, 4095), 32)
        self.assertEqual(tce.parabola_offset_scalar(100, 300, 100), 0)

    def test_vector_matches_scalar_on_random_tables(self):
        rng = np.random.default_rng(5)
        grid = rng.integers(-(1 << 20), 1 << 20, (tce.GRID_NODES ** 2, 3))
        planes = np.concatenate([rng.integers(-(1 << 18), 1 << 18, (tce.PLANES, 3)),
                                 rng.integers(-(1 << 20), 1 << 20, (tce.PLANES, 1))], axis=1)
        planes[:8] = 0
        planes[8:16, :3] = rng.integers(-2, 3, (8, 3))
        count = 3000
        position = rng.integers(0, 327_649, count)
        y = rng.integers(0, tce.LAST_ROW + 1, count)
        line = rng.integers(0, tce.PLANES, count)
        line[:32] = np.arange(32) % 16
        vector = tce.triangulate(position, y, line, grid, planes)
        for index in range(count):
            scalar = tce.triangulate_point(position[index], y[index], line[index], grid, planes)
            self.assertEqual(tuple(int(value) for value in vector[index]), scalar)
        self.assertTrue(np.any(vector == tce.INT32_MAX) and np.any(vector == tce.INT32_MIN))

    def test_grid_cell_formulas(self):
        position = np.arange(0, 327_649)
        cx, fx, _, _ = tce.grid_cell(position, np.zeros_like(position))
        self.assertTrue(np.array_equal(cx, position // 12288))
        self.assertTrue(np.all((fx >= 0) & (fx < 1 << 16)))
        y = np.arange(0, tce.LAST_ROW + 1)
        _, _, cy, fy = tce.grid_cell(np.zeros_like(y), y)
        self.assertTrue(np.array_equal(cy, y // 192))
        self.assertTrue(np.all((fy >= 0) & (fy < 1 << 16)))


class PeakDetection(unittest.TestCase):

    def test_peak_rules(self):
        threshold = np.full((tce.ROWS, tce.COLUMNS), 30, dtype=np.int32)
        threshold[3, 100:110] = 0
        code = np.full((tce.ROWS, tce.COLUMNS), 5, dtype=np.int32)
        frame = np.full((tce.ROWS, tce.COLUMNS), 100, dtype=np.int32)
        frame[0, 0] = 2000
        frame[0, 10:12] = 2000
        frame[0, 20:23] = [2000, 1999, 2000]
        frame[1, 30] = 960
        frame[1, 40] = 961
        frame[2, 50:53] = [1500, 2000, 2001]
        frame[3, 104] = 4000
        frame[3, 5119] = 4000
        frame[3, 5117:5119] = [1000, 1000]
        peaks = tce.find_peaks(frame, threshold, code, 2)
        found = list(zip(peaks.row.tolist(), peaks.column.tolist()))
        self.assertEqual(found, [(0, 10), (0, 20), (0, 22), (1, 40), (2, 52), (3, 5117)])
        self.assertTrue(np.all(peaks.line == 22))
        self.assertEqual(int(peaks.position[0]), 64 * 10 + 32)


class Triangulation(unittest.TestCase):

    def test_points_lie_on_the_surface(self):
        surface = scene.TiltedPlane()
        first_row = 2560
        pixels, truth = scene.render_stripe(surface, first_row, rng=np.random.default_rng(1))
        engine, points = run_stripes([pixels], first_row)
        tag = points.tag.astype(np.int64)
        position = tag & 0x7FFFF
        line = (tag >> 19) & 0x7FF
        row = tag >> 30
        column = (position + 32) // 64

        # Count only peaks whose line is the one the scene projects at that pixel.
        k = line & 3
        u = truth.u[row, column]
        true_line = 4 * np.rint((u - k - 0.5) / 4).astype(np.int64) + k
        right = true_line == line
        self.assertGreater(right.mean(), 0.99)

        got = np.stack([points.x, points.y, points.z], axis=1)[right]
        true = scene.surface_point(surface, position[right] / 64.0, first_row + row[right])
        error = np.linalg.norm(got - true, axis=1)
        self.assertLess(float(np.percentile(error, 99)), 10.0)
        self.assertLess(float(error.max()), 20.0)


class PixelStream(unittest.TestCase):

    def test_pairing_and_flags(self):
        line_frames = np.full((tce.LINE_FRAMES, tce.ROWS, tce.COLUMNS), 100, dtype=np.int32)
        line_frames[0, 0, 10] = 1900
        line_frames[2, 1, 10] = 1900
        line_frames[2, 3, 5000] = 1900
        line_frames[3, 0, [0, 5, 5119]] = 1900
        line_frames[3, 2, 7] = 1900
        pixels = line_frame_stripe(line_frames)
        engine, points = run_stripes([pixels])

        self.assertEqual([stats.peaks for stats in engine.frame_stats], [1, 0, 2, 2])
        self.assertEqual([stats.words for stats in engine.frame_stats], [1, 1, 1, 1])
        self.assertEqual(points.tlast.tolist(), [1, 1, 0, 1, 0, 1])
        self.assertEqual(int(points.tag[1]), tce.NO_POINT_TAG)
        self.assertEqual((int(points.x[1]), int(points.y[1]), int(points.z[1])), (0, 0, 0))
        self.assertEqual(int(points.tag[3]), (3 << 30) | (2 << 19) | (64 * 5000))
        self.assertEqual(int(points.tag[4]), (0 << 30) | (3 << 19) | (64 * 5))

        entries = tce.pack_frame(tce.Peaks(*(np.array([0, 0, 1]) for _ in range(4))), 1, 1)
        self.assertEqual(entries.words, 2)
        self.assertEqual(entries.valid.tolist(), [1, 1, 1, 0])
        self.assertEqual(entries.last.tolist(), [0, 0, 1, 0])
        self.assertEqual(entries.parity.tolist(), [1, 1, 1, 0])

    def test_word_layouts(self):
        peak = tce.Peaks(np.array([2]), np.array([1165]), np.array([0x12345]), np.array([0x5AB]))
        words = tce.pack_frame(peak, 3, 1).packed_words()
        self.assertEqual(words, [0x12345 | (0x5AB << 19) | (2 << 30) | (1 << 32) | (1 << 33) | (1 << 35)])
        empty = tce.Peaks(*(np.zeros(0, dtype=np.int64) for _ in range(4)))
        self.assertEqual(tce.pack_frame(empty, 2, 0).packed_words(), [(2 << 19) | (1 << 33) | (1 << 34)])

        self.assertEqual(tce.grid_word(-1, 2, 3), (((1 << 21) - 1) << 42) | (2 << 21) | 3)
        self.assertEqual(tce.plane_word(1, -1, 2, -3), (1 << 59) | (((1 << 19) - 1) << 40) | (2 << 21) | ((1 << 21) - 3))
        beat = tce.pack_pixels(np.array([[1, 2, 3, 0xFFF]]))
        self.assertEqual(int(beat[0, 0]), 0x0FFF_0003_0002_0001)
        self.assertEqual(tce.unpack_pixels(beat).tolist(), [[1, 2, 3, 0xFFF]])

    def test_count_decides_and_markers_flag(self):
        pixels, _ = scene.render_stripe(scene.TiltedPlane(), 100, rng=np.random.default_rng(2))
        clean, points = run_stripes([pixels], 100)
        self.assertFalse(clean.frame_error)

        stream = gen_cases.Stream.of_stripes([pixels])
        stream.tuser[0] = False
        engine = tce.Engine(GRID, PLANES, 256, 100)
        moved = engine.run(stream.tdata, stream.tlast, stream.tuser)
        self.assertTrue(engine.frame_error)
        self.assertEqual(moved.words(), points.words())
        self.assertTrue(np.array_equal(moved.tlast, points.tlast))

        with self.assertRaises(ValueError):
            engine.run(stream.tdata[:-2], stream.tlast[:-2], stream.tuser[:-2])

    def test_base_rows_and_clamp(self):
        line_frames = np.full((tce.LINE_FRAMES, tce.ROWS, tce.COLUMNS), 100, dtype=np.int32)
        line_frames[:, :, 2560] = 1900
        pixels = line_frame_stripe(line_frames)
        engine, points = run_stripes([pixels] * 3, first_row=5178)
        self.assertEqual(engine.first_row, 5190)
        self.assertEqual(engine.slots, [5186, 5182])
        y = points.y.reshape(3, tce.LINE_FRAMES, tce.ROWS)[:, 0, :]
        self.assertEqual(y[1, 1], y[1, 2])
        self.assertTrue(np.all(y[2] == y[1, 1]))
        self.assertLess(y[0, 0], y[0, 1])

    def test_min_contrast_floor(self):
        engine = tce.Engine(GRID, PLANES, 10, 0)
        self.assertEqual(engine.min_contrast, 64)
        self.assertEqual(tce.thresholds(np.array([1000, 1000]), np.array([900, 901]), 100).tolist(), [30, 0])

    def test_threshold_rounding_and_gray_slice(self):
        # Midpoints 32k + 16 and 32k + 15.5 sit either side of a rounding step.
        white = np.array([1056, 1055, 1000, 4095, 163])
        black = np.array([0, 0, 900, 3995, 100])
        self.assertEqual(tce.thresholds(white, black, 64).tolist(), [17, 16, 30, 126, 0])

        threshold = np.array([17, 17, 0])
        code = np.zeros(3, dtype=np.int32)
        for value in ([545, 544, 4095], [544, 545, 4095], [545, 545, 4095]):
            code = tce.gray_step(code, threshold, np.array(value))
        self.assertEqual(code.tolist(), [0b110, 0b010, 0])


def read_hex(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


class Cases(unittest.TestCase):

    def test_committed_cases_match_the_model(self):
        # Every case file is read back as the bench reads it, so an edited or stale file fails here.
        folder = gen_cases.DEFAULT_OUT
        grid = [tce.split_grid_word(int(word, 16)) for word in read_hex(folder / "tables" / "grid.hex")]
        planes = [tce.split_plane_word(int(word, 16)) for word in read_hex(folder / "tables" / "plane.hex")]
        self.assertEqual((len(grid), len(planes)), (tce.GRID_NODES ** 2, tce.PLANES))

        for name in gen_cases.CASES:
            with self.subTest(case=name):
                min_contrast, first_row, beats, count, frame_error, stripes = (
                    int(value, 16) for value in read_hex(folder / name / "params.hex"))
                pixels = read_hex(folder / name / "pixels.hex")
                self.assertEqual(len(pixels), beats)
                self.assertEqual(beats, stripes * tce.STRIPE_BEATS)
                flags = np.array([int(line[0], 16) for line in pixels])
                tdata = np.array([int(line[1:], 16) for line in pixels], dtype=np.uint64)

                engine = tce.Engine(grid, planes, min_contrast, first_row)
                points = engine.run(tdata, flags & 1, flags >> 1)
                expected = [f"{last:x}{word:032x}" for last, word in zip(points.tlast.tolist(), points.words())]
                self.assertEqual(read_hex(folder / name / "points.hex"), expected)
                self.assertEqual(len(expected), count)
                self.assertEqual(int(engine.frame_error), frame_error)


    def test_threshold_case_covers_the_edges(self):
        case = gen_cases.threshold_case()
        pixels = tce.unpack_pixels(case.stream.tdata.reshape(tce.FRAMES, tce.ROWS, tce.BEATS_PER_ROW))
        white, black = pixels[0], pixels[1]
        threshold, _ = decode(pixels, case.min_contrast)
        valid = threshold > 0
        level = 32 * threshold

        self.assertTrue(np.any(valid & (white - black == case.min_contrast)))
        self.assertTrue(np.any(~valid & (white - black == case.min_contrast - 1)))
        self.assertTrue(np.any(valid & (white == 1000) & (black == 900)))
        rounding = (white + black + 32) % 64
        self.assertTrue(np.any(valid & (rounding == 0)) and np.any(valid & (rounding == 63)))

        gray = pixels[tce.FRAME_GRAY_FIRST:tce.FRAME_LINE_FIRST]
        self.assertTrue(np.any(valid & (gray == level)) and np.any(valid & (gray == level + 1)))

        lines = pixels[tce.FRAME_LINE_FIRST:, :, 1:-1]
        centre_level = level[:, 1:-1]
        left, right = pixels[tce.FRAME_LINE_FIRST:, :, :-2], pixels[tce.FRAME_LINE_FIRST:, :, 2:]
        inner_valid = valid[:, 1:-1]
        shape_peak = inner_valid & (lines > left) & (lines >= right)
        self.assertTrue(np.any(shape_peak & (lines == centre_level + 1)))
        self.assertTrue(np.any(shape_peak & (lines == centre_level)))
        self.assertTrue(np.any(shape_peak & (lines > centre_level) & (lines == right)))
        self.assertTrue(np.any(inner_valid & (lines > centre_level) & (lines == left) & (lines > right)))


if __name__ == "__main__":
    unittest.main()
