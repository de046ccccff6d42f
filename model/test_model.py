# -----------------------------------------------------------------------------
# test_model.py   Unit tests of the reference model
# -----------------------------------------------------------------------------

import os
import tempfile
import types
import unittest

import numpy as np

import evidence
import gen_cases
import hepatica_model as hm
import pixel
import remap

# -----------------------------------------------------------------------------
# Small tables and beat parsing
# -----------------------------------------------------------------------------


def small_table(nodes, patches):
    """Table from {(m, n): [(cam, u, v), (cam, u, v), weight]} and
    {(m, n): (cam_a, cam_b, en_b)}; coordinates in whole pixels."""
    words = [0] * remap.TABLE_WORDS
    for (m, n), (pair0, pair1, weight) in nodes.items():
        node = 33 * n + m
        words[node] = remap.coord_word(pair0[1] * 32, pair0[2] * 32, pair1[1] * 32, pair1[2] * 32)
        cam_a, cam_b, en_b = patches.get((m, n), (0, 0, 0))
        any_cam = 1 if (m, n) in patches else 0
        remap.set_attr(words, node, remap.attr_value(pair0[0], pair1[0], cam_a, cam_b, en_b,
                                                     any_cam, weight))
    return words


def two_camera_square(m, n, weights, patch=(0, 1, 1)):
    """Four nodes around patch (m, n), each with pairs for cameras 0 and 1."""
    nodes = {}
    for index, (dm, dn) in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
        nodes[(m + dm, n + dn)] = [(0, 400 + 20 * dm, 300 + 20 * dn),
                                   (1, 900 + 20 * dm, 600 + 20 * dn), weights[index]]
    return small_table(nodes, {(m, n): patch})


def parse_beats(beats, lanes):
    """Reassemble beats into per-sample requests and fractions and per-cell info."""
    samples = {}
    infos = {}
    used = (1 << (20 * lanes + 14)) - 1
    if lanes == 3:
        used = (1 << (20 * lanes + 28)) - 1
    for index, (request, entry) in enumerate(beats):
        first = lanes * index
        phase = entry >> 94
        if phase != first % 4:
            raise AssertionError("beat %d phase %d" % (index, phase))
        if entry & ~(used | 3 << 94):
            raise AssertionError("beat %d sets unused bits" % index)
        if request >> (48 * lanes):
            raise AssertionError("beat %d request too wide" % index)
        cell = first // 4
        cell_infos = {cell: (entry >> (20 * lanes)) & 0x3FFF}
        if lanes == 3 and phase + lanes > 4:
            cell_infos[cell + 1] = (entry >> (20 * lanes + 14)) & 0x3FFF
        elif lanes == 3 and (entry >> (20 * lanes + 14)) & 0x3FFF:
            raise AssertionError("beat %d has a stray second cell" % index)
        for lane in range(lanes):
            owner = cell if phase + lane < 4 else cell + 1
            if owner not in cell_infos:
                raise AssertionError("beat %d lane %d has no cell info" % (index, lane))
            words = tuple((request >> (24 * (2 * lane + slot))) & 0xFFFFFF for slot in (0, 1))
            fracs = tuple((entry >> (20 * lane + 10 * slot)) & 0x3FF for slot in (0, 1))
            samples[first + lane] = (owner, words, fracs)
        for key, value in cell_infos.items():
            if infos.setdefault(key, value) != value:
                raise AssertionError("cell %d info differs between beats" % key)
    return samples, infos


# -----------------------------------------------------------------------------
# Formulas
# -----------------------------------------------------------------------------


class FormulaTest(unittest.TestCase):
    def test_interpolation_far_corner(self):
        self.assertEqual(remap.interpolate(1000, 2000, 3000, 5000, 47, 63), 4912)
        self.assertEqual(remap.interpolate(1000, 2000, 3000, 5000, 0, 0), 1000)
        self.assertEqual(remap.interpolate(1000, 2000, 3000, 5000, 24, 32), 2750)

    def test_rounding_half_up(self):
        self.assertEqual(remap.interpolate(1, 0, 0, 0, 0, 32), 1)
        self.assertEqual(remap.interpolate(1, 0, 0, 0, 0, 33), 0)
        self.assertEqual(pixel.lerp5(0, 1, 16), 1)
        self.assertEqual(pixel.lerp5(0, 1, 15), 0)
        self.assertEqual(pixel.reduce4(0, 0, 1, 1), 1)
        self.assertEqual(pixel.reduce4(0, 0, 0, 1), 0)
        self.assertEqual(pixel.blend(1, 0, 16), 1)
        self.assertEqual(int(pixel.apply_gain(1, 512)), 1)
        self.assertEqual(int(pixel.apply_gain(1, 511)), 0)

    def test_reciprocal_of_three(self):
        q = np.arange(1 << 18, dtype=np.int64)
        self.assertTrue(np.array_equal((q * remap.RECIPROCAL_3) >> 19, q // 3))

    def test_bilinear(self):
        # h0 = (100*20 + 200*12 + 16) >> 5 = 138, h1 = (300*20 + 500*12 + 16) >> 5 = 375
        self.assertEqual(pixel.bilinear(100, 200, 300, 500, 12, 7), 190)

    def test_gain_saturates_at_1023(self):
        self.assertEqual(int(pixel.apply_gain(1023, 4095)), 1023)
        self.assertEqual(int(pixel.apply_gain(600, 2048)), 1023)
        self.assertEqual(int(pixel.apply_gain(500, 2048)), 1000)
        self.assertEqual(int(pixel.apply_gain(1000, 1048)), 1023)
        self.assertEqual(int(pixel.apply_gain(700, 1100)), 752)

    def test_blend(self):
        self.assertEqual(pixel.blend(1000, 0, 23), 719)
        self.assertEqual(pixel.blend(1000, 200, 32), 1000)
        self.assertEqual(pixel.blend(1000, 200, 0), 200)

    def test_image_formula(self):
        self.assertEqual(pixel.pixel_plain(0, 0, 0), (160, 448, 384))
        # x = 50 is in a stripe: base = 160 + 50 + 480 = 690, camera 2 scales by 10/8
        self.assertEqual(pixel.pixel_plain(2, 50, 0), (862, 448 + 50 + 32, 384 + 16))
        self.assertEqual(pixel.pixel_plain(3, 60, 30)[0], 1023)


# -----------------------------------------------------------------------------
# Lane filter and evidence
# -----------------------------------------------------------------------------


class LaneFilterTest(unittest.TestCase):
    def road_edge(self):
        luma = np.full(768, 300, dtype=np.int64)
        luma[400:] = 0
        return luma

    def test_fill_window_rule(self):
        luma = self.road_edge()
        no_fill = np.zeros(768, dtype=bool)
        fill = np.zeros(768, dtype=bool)
        fill[400:] = True
        self.assertEqual(evidence.lane_response(luma, no_fill)[0, 397 - 128], 150)
        self.assertEqual(evidence.lane_response(luma, fill)[0, 397 - 128], 0)
        self.assertEqual(evidence.lane_response(luma, no_fill)[0, 394 - 128], 38)
        self.assertEqual(evidence.lane_response(luma, fill)[0, 394 - 128], 0)
        self.assertEqual(evidence.lane_response_plain(luma, fill, 397), 0)
        self.assertEqual(evidence.lane_response_plain(luma, no_fill, 397), 150)
        # x = 388 sees cells 383 .. 394 only
        self.assertEqual(evidence.lane_response(luma, fill)[0, 388 - 128],
                         evidence.lane_response(luma, no_fill)[0, 388 - 128])

    def test_bright_bar(self):
        luma = np.full(768, 100, dtype=np.int64)
        luma[300:304] = 500
        response = evidence.lane_response(luma, np.zeros(768, dtype=bool))[0]
        self.assertEqual(response[301 - 128], 400)
        self.assertEqual(response[297 - 128], 0)
        pairs = evidence.column_pairs(response[None, :])[0]
        self.assertEqual(pairs[(300 - 128) // 2], response[300 - 128] + response[301 - 128])

    def test_vector_matches_plain(self):
        model = hm.HepaticaModel(gen_cases.table_error_variant())
        model.write(hm.FRAME_BANDS, 1)
        model.write(hm.FILL, 900 << 20)
        result = model.run_frame()
        for row in (0, 9):
            luma = [int(v) for v in result.luma[row]]
            fill = [bool(f) for f in result.fill[row]]
            plain = [evidence.lane_response_plain(luma, fill, x) for x in range(128, 640)]
            vector = evidence.lane_response(result.luma[row], result.fill[row])[0]
            self.assertEqual(plain, [int(v) for v in vector])
            self.assertTrue(any(fill[123:646]))

    def test_observation(self):
        luma = np.zeros((16, 768), dtype=np.int64)
        fill = np.zeros((16, 768), dtype=bool)
        obs = evidence.observations(luma, fill, 1)
        self.assertEqual(obs.shape, (64, 256))
        self.assertEqual(int(obs.max()), 0)
        luma[:, 300:304] = 500
        obs = evidence.observations(luma, fill, 1)
        # pair of columns 300 and 301: responses 313 and 500 over 16 rows, (13008 + 64) >> 7
        self.assertEqual(evidence.lane_response(luma[0], fill[0])[0, 300 - 128], 313)
        self.assertEqual(evidence.lane_response(luma[0], fill[0])[0, 301 - 128], 500)
        self.assertEqual(obs[0, 86], 102)
        self.assertEqual(int(obs[1:].max()), 0)


class EvidenceTest(unittest.TestCase):
    def test_decay_and_saturation(self):
        self.assertEqual(int(evidence.decay_update(255, 240, 255)), 255)
        self.assertEqual(int(evidence.decay_update(100, 240, 10)), 104)
        self.assertEqual(int(evidence.decay_update(200, 224, 0)), 175)
        self.assertEqual(int(evidence.decay_update(1, 240, 0)), 1)
        self.assertEqual(int(evidence.decay_update(255, 240, 16)), 255)
        self.assertEqual(int(evidence.decay_update(255, 240, 15)), 254)

    def full_grid(self):
        grid = evidence.EvidenceGrid()
        grid.update(np.full((64, 256), 200, dtype=np.int64), 0xF0)
        return grid

    def test_entering_rows_and_columns(self):
        grid = self.full_grid()
        grid.roll(2, -3)
        self.assertEqual((grid.base_row, grid.base_col), (2, 253))
        words = grid.update(np.zeros((64, 256), dtype=np.int64), 0xF0)
        cells = np.zeros((64, 256), dtype=np.int64)
        for row, col, data in words:
            for i in range(8):
                cells[row, 8 * col + i] = (data >> (8 * i)) & 0xFF
        expected = np.full((64, 256), 188, dtype=np.int64)
        expected[62:] = 0
        expected[:, :3] = 0
        self.assertTrue(np.array_equal(cells, expected))
        # logical (0, 3) sits in physical (2, 0)
        self.assertEqual(grid.cells[2, 0], 188)
        self.assertEqual(grid.cells[0, 5], 0)

    def test_negative_roll_and_full_entry(self):
        grid = self.full_grid()
        grid.roll(-1, 70)
        words = grid.update(np.zeros((64, 256), dtype=np.int64), 0xF0)
        first = {(row, col): data for row, col, data in words}
        # row 0 and columns 186 .. 255 enter
        self.assertEqual((grid.base_row, grid.base_col), (63, 70))
        self.assertEqual(first[(0, 16)], 0)
        self.assertEqual(first[(1, 0)], 0xBCBCBCBCBCBCBCBC)
        self.assertEqual(first[(1, 23)], 0xBCBC)
        self.assertEqual(first[(1, 24)], 0)
        self.assertEqual(first[(63, 5)], 0xBCBCBCBCBCBCBCBC)
        grid.roll(64, 0)
        self.assertFalse(grid.row_valid.any())
        grid.roll(0, -256)
        self.assertTrue(grid.entering_cols.all())

    def test_output_order(self):
        grid = evidence.EvidenceGrid()
        words = grid.update(np.zeros((64, 256), dtype=np.int64), 0xF0)
        self.assertEqual(len(words), 2048)
        self.assertEqual([(r, c) for r, c, _ in words[:33]],
                         [(0, c) for c in range(32)] + [(1, 0)])


class EgoPredictorTest(unittest.TestCase):
    def test_two_frames(self):
        predictor = evidence.EgoPredictor()
        self.assertEqual(predictor.step(256, -4096, 0x800, 0x200), (0, -1))
        self.assertEqual(predictor.state[0], [128, 32, 160])
        self.assertEqual(predictor.state[1], [-128, -32, 96])
        self.assertEqual(predictor.step(256, -4096, 0x800, 0x200)[0], 1)
        self.assertEqual(predictor.state[0], [208, 44, 156])

    def test_rounding_of_gain_products(self):
        predictor = evidence.EgoPredictor()
        self.assertEqual(predictor.step(301, 0, 0x800, 0x200), (0, 0))
        self.assertEqual(predictor.state[0], [151, 38, 189])

    def test_saturation(self):
        self.assertEqual(evidence.saturate(128, 8), 127)
        self.assertEqual(evidence.saturate(-300, 9), -256)
        self.assertEqual(evidence.signed(0x8000, 16), -32768)
        predictor = evidence.EgoPredictor()
        predictor.state[0] = [0x7FFFFF, 0x7FFFFF, 255]
        moves = predictor.step(32767, 0, 0, 0)
        self.assertEqual(moves[0], 127)
        self.assertEqual(predictor.state[0][2], 255 + 32767 - (128 << 8))


# -----------------------------------------------------------------------------
# Gain estimator
# -----------------------------------------------------------------------------


class GainTest(unittest.TestCase):
    def seam_sums(self):
        # one overlap of front (0) and left (1) with both slot orders
        fields = types.SimpleNamespace(
            en_b=np.array([[1, 1]]), fill=np.array([[False, False]]),
            cam_a=np.array([[0, 1]]), cam_b=np.array([[1, 0]]))
        r4_a = np.zeros((1, 2, 4, 3), dtype=np.int64)
        r4_b = np.zeros((1, 2, 4, 3), dtype=np.int64)
        r4_a[0, 0, :, 0] = 400
        r4_b[0, 0, :, 0] = 500
        r4_a[0, 1, :, 0] = 500
        r4_b[0, 1, :, 0] = 400
        return pixel.gain_sums(fields, r4_a, r4_b)

    def test_sums_by_camera_across_a_seam(self):
        sums = self.seam_sums()
        self.assertEqual(int(sums[0, 0, 0]), 3200)
        self.assertEqual(int(sums[0, 1, 0]), 4000)
        gains = [1024] * 12
        self.assertEqual(hm.gain_target(gains, sums, 0, 0), 1280)
        self.assertEqual(hm.gain_target(gains, sums, 1, 0), 819)
        self.assertEqual(hm.gain_target(gains, sums, 2, 0), 1024)
        new, converged = hm.gain_iteration(gains, sums, 1)
        self.assertEqual(new[0], 1152)
        self.assertEqual(new[3], 922)
        self.assertEqual(new[1], 1024)
        self.assertFalse(converged)

    def test_convergence(self):
        sums = self.seam_sums()
        gains, converged = hm.blanking([1024] * 12, sums, 1, 1)
        self.assertFalse(converged)
        gains, converged = hm.blanking([1024] * 12, sums, 2, 1)
        self.assertTrue(converged)
        # second step: targets 1153 and 922, changes 1 and 0
        self.assertEqual((gains[0], gains[3]), (1153, 922))
        gains, converged = hm.blanking([1024] * 12, sums, 0, 1)
        self.assertEqual(gains, [1024] * 12)

    def test_target_limit(self):
        sums = np.zeros((6, 4, 3), dtype=np.int64)
        sums[0, 0, 0] = 1
        sums[0, 1, 0] = 1000
        self.assertEqual(hm.gain_target([1024] * 12, sums, 0, 0), 4095)

    def test_non_overlap_cells_ignored(self):
        fields = types.SimpleNamespace(
            en_b=np.array([[1, 0, 1]]), fill=np.array([[True, False, False]]),
            cam_a=np.array([[0, 0, 2]]), cam_b=np.array([[1, 1, 2]]))
        r4 = np.full((1, 3, 4, 3), 100, dtype=np.int64)
        self.assertEqual(int(pixel.gain_sums(fields, r4, r4).sum()), 0)


# -----------------------------------------------------------------------------
# Addressing
# -----------------------------------------------------------------------------


class AddressTest(unittest.TestCase):
    def camera_change(self, with_pair):
        v = 500
        right = [(1, 100, v), (0, 2000, v), 32] if with_pair else [(1, 100, v), (2, 2000, v), 32]
        nodes = {
            (20, 8): [(0, 1900, v), (0, 1900, v), 32],
            (20, 9): [(0, 1900, v), (0, 1900, v), 32],
            (21, 8): list(right),
            (21, 9): list(right),
            (22, 8): [(1, 150, v), (1, 150, v), 32],
            (22, 9): [(1, 150, v), (1, 150, v), 32],
        }
        return small_table(nodes, {(20, 8): (0, 0, 0), (21, 8): (1, 0, 0)})

    def test_camera_change_at_patch_boundary(self):
        words = self.camera_change(True)
        fields = remap.frame_fields(remap.RemapTable(words), 264)
        # sample 2x = 984 lies halfway between nodes 20 and 21
        self.assertEqual(int(fields.req_x[0][256, 492, 0]), 1950)
        self.assertEqual(int(fields.req_cam[0][256, 492, 0]), 0)
        self.assertEqual(int(fields.req_x[0][256, 504, 0]), 100)
        self.assertEqual(int(fields.req_cam[0][256, 504, 0]), 1)
        self.assertFalse(fields.table_error[256].any())
        cell, slot_a, _ = remap.sample_request(words, 492, 256, 0)
        self.assertEqual(slot_a[:2], (0, 1950))

    def test_missing_pair_is_a_table_error(self):
        words = self.camera_change(False)
        fields = remap.frame_fields(remap.RemapTable(words), 264)
        self.assertTrue(fields.table_error[256, 480:504].all())
        self.assertTrue(fields.fill[256, 480:504].all())
        self.assertFalse(fields.table_error[256, 504:528].any())
        self.assertEqual(int(fields.req_x[0][256, 492, 0]), 0)
        self.assertEqual(remap.sample_request(words, 492, 256, 0)[0]["table_error"], 1)

    def test_pair_zero_wins(self):
        nodes = {(m, n): [(2, 300 + 10 * m, 200), (2, 900, 700), 32]
                 for m in (0, 1) for n in (0, 1)}
        words = small_table(nodes, {(0, 0): (2, 0, 0)})
        fields = remap.frame_fields(remap.RemapTable(words), 1)
        self.assertEqual(int(fields.req_x[0][0, 0, 0]), 300)
        self.assertEqual(int(fields.req_y[0][0, 0, 0]), 200)
        self.assertEqual(remap.sample_request(words, 0, 0, 0)[1][:3], (2, 300, 200))

    def test_blend_ramp(self):
        fields = remap.frame_fields(remap.RemapTable(two_camera_square(0, 0, (32, 0, 32, 0))), 1)
        weights = [int(w) for w in fields.weight[0, :24]]
        self.assertEqual(weights[0], 32)
        # taken at sample 0 (a = 2): 30.67 -> 31, where sample 1 would give 30
        self.assertEqual(weights[1], 31)
        self.assertEqual(weights[11], 17)
        self.assertEqual(weights[12], 16)
        self.assertEqual(weights[23], 1)
        self.assertEqual(weights, sorted(weights, reverse=True))

    def test_weight_clamp_and_slot_b_off(self):
        fields = remap.frame_fields(remap.RemapTable(two_camera_square(0, 0, (63, 0, 63, 0))), 1)
        self.assertEqual(int(fields.weight[0, 0]), 32)
        self.assertEqual(int(fields.weight[0, 12]), 32)
        self.assertEqual(int(fields.weight[0, 13]), 29)
        words = two_camera_square(0, 0, (0, 0, 0, 0), patch=(0, 1, 0))
        fields = remap.frame_fields(remap.RemapTable(words), 1)
        self.assertEqual(int(fields.weight[0, 5]), 32)
        self.assertTrue(np.array_equal(fields.req_x[1], fields.req_x[0]))
        self.assertTrue(np.array_equal(fields.req_cam[1], fields.req_cam[0]))

    def test_blend_ramp_output(self):
        words = two_camera_square(0, 0, (32, 0, 32, 0))
        gains = [1024] * 12
        value_on, cell, _ = pixel.cell_plain(words, 12, 0, gains, True, 0)
        value_off, _, _ = pixel.cell_plain(words, 12, 0, gains, False, 0)
        self.assertEqual(cell["weight"], 16)
        self.assertNotEqual(value_on, value_off)

    def test_vector_matches_plain(self):
        words = gen_cases.table_main()
        fields = remap.frame_fields(remap.RemapTable(words), 32)
        gains = [900 + 41 * i for i in range(12)]
        fill_colour = 70 << 20 | 600 << 10 | 300
        cells, r4_a, r4_b = pixel.frame_cells(fields, gains, True, fill_colour)
        checked = 0
        for y in (0, 13, 31):
            for x in range(0, 768, 3):
                value, cell, taps = pixel.cell_plain(words, x, y, gains, True, fill_colour)
                self.assertEqual(tuple(int(v) for v in cells[y, x]), value, (x, y))
                self.assertEqual(cell["weight"], int(fields.weight[y, x]))
                self.assertEqual(cell["fill"], int(fields.fill[y, x]))
                for k in range(4):
                    _, slot_a, slot_b = remap.sample_request(words, x, y, k)
                    for slot, plain in ((0, slot_a), (1, slot_b)):
                        vector = (fields.req_cam[slot][y, x, k], fields.req_x[slot][y, x, k],
                                  fields.req_y[slot][y, x, k], fields.frac_u[slot][y, x, k],
                                  fields.frac_v[slot][y, x, k])
                        self.assertEqual(tuple(int(v) for v in vector), plain)
                    if not cell["fill"]:
                        self.assertEqual(list(taps[k][0]), [int(v) for v in r4_a[y, x, k]])
                checked += 1
        self.assertGreater(checked, 700)

    def test_beats_at_every_lane_count(self):
        fields = remap.frame_fields(remap.RemapTable(gen_cases.table_main()), 16)
        info = fields.cell_info().reshape(-1)
        parsed = {lanes: parse_beats(remap.request_beats(fields, lanes), lanes)
                  for lanes in (2, 3, 4)}
        self.assertEqual(len(remap.request_beats(fields, 3)), 16 * 768 * 4 // 3)
        for lanes in (2, 3):
            self.assertEqual(parsed[lanes], parsed[4])
        samples, infos = parsed[3]
        self.assertEqual(len(infos), 16 * 768)
        self.assertEqual(infos[0] >> 13, 1)
        self.assertEqual((infos[767] >> 12) & 3, 1)
        self.assertEqual([infos[c] for c in range(len(infos))], [int(i) for i in info])
        words = gen_cases.table_main()
        for sample in (0, 5, 1000, 4 * 300 + 3, 4 * 9000 + 2):
            cell = sample // 4
            _, slot_a, slot_b = remap.sample_request(words, cell % 768, cell // 768, sample % 4)
            owner, requests, fracs = samples[sample]
            self.assertEqual(owner, cell)
            for slot, plain in ((0, slot_a), (1, slot_b)):
                self.assertEqual(requests[slot], plain[0] << 22 | plain[2] << 11 | plain[1])
                self.assertEqual(fracs[slot], plain[4] << 5 | plain[3])

    def test_lane_three_phases(self):
        fields = remap.frame_fields(remap.RemapTable(gen_cases.table_main()), 16)
        beats = remap.request_beats(fields, 3)
        self.assertEqual([entry >> 94 for _, entry in beats[:5]], [0, 3, 2, 1, 0])
        second = [(entry >> 74) & 0x3FFF for _, entry in beats[:4]]
        self.assertEqual(second[0], 0)
        self.assertEqual(second[3], 0)
        self.assertNotEqual(second[1] | second[2], 0)


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------


class BlockTest(unittest.TestCase):
    def test_reset_values(self):
        model = hm.HepaticaModel()
        expected = {hm.FRAME_BANDS: 64, hm.DECAY: 0xF0, hm.FILL: 0x04080200,
                    hm.PRED_GAIN: 0x02000800, hm.GAIN_CTRL: 0x108, hm.STATUS: 1,
                    hm.ERRORS: 0, hm.ROLL: 0, hm.FRAME_COUNT: 0, hm.GAIN_SEED: 1024,
                    hm.GAIN_CUR + 44: 1024, hm.CONTROL: 0}
        for address, value in expected.items():
            self.assertEqual(model.read(address), (hm.OKAY, value), hex(address))

    def test_write_rules(self):
        model = hm.HepaticaModel()
        for data, stored in ((0, 1), (100, 64), (33, 33), (64, 64), (0x81, 1)):
            model.write(hm.FRAME_BANDS, data)
            self.assertEqual(model.read(hm.FRAME_BANDS)[1], stored)
        model.write(hm.FILL, 0xFFFFFFFF)
        self.assertEqual(model.read(hm.FILL)[1], 0x3FFFFFFF)
        model.write(hm.GAIN_CTRL, 0xFFFFFFFF)
        self.assertEqual(model.read(hm.GAIN_CTRL)[1], 0xF0F)
        self.assertEqual(model.write(hm.ROLL, 5), hm.OKAY)
        self.assertEqual(model.read(hm.ROLL)[1], 0)
        for address in (0x3038, 0x303C, 0x3070, 0x307C, 0x30B0, 0xFFFC):
            self.assertEqual(model.write(address, 1), hm.ERROR, hex(address))
            self.assertEqual(model.read(address)[0], hm.ERROR, hex(address))
        model.write(0x2FF8, 0x89ABCDEF)
        model.write(0x2FFC, 0x01234567)
        self.assertEqual(model.table[1535], 0x0123456789ABCDEF)
        self.assertEqual(model.read(0x2FFC), (hm.OKAY, 0x01234567))

    def test_errors_and_seed(self):
        model = hm.HepaticaModel(gen_cases.table_error_variant())
        model.write(hm.FRAME_BANDS, 1)
        model.run_frame()
        self.assertEqual(model.read(hm.ERRORS)[1], hm.ERROR_TABLE)
        model.write(hm.ERRORS, 2)
        self.assertEqual(model.read(hm.ERRORS)[1], hm.ERROR_TABLE)
        model.write(hm.ERRORS, 1)
        self.assertEqual(model.read(hm.ERRORS)[1], 0)
        model.blend_en = 1
        model.write(hm.GAIN_SEED + 8, 0x1777)
        self.assertEqual(model.read(hm.GAIN_SEED + 8)[1], 0x777)
        self.assertEqual(model.read(hm.STATUS)[1], 1)
        self.assertEqual(model.read(hm.GAIN_CUR + 8)[1], 1024)

    def test_main_table_has_no_error(self):
        model = hm.HepaticaModel(gen_cases.table_main())
        model.write(hm.FRAME_BANDS, 2)
        result = model.run_frame()
        self.assertEqual(model.read(hm.ERRORS)[1], 0)
        self.assertEqual(len(result.bev), 24576)
        self.assertEqual(int(result.bev[0]) >> 31, 1)
        self.assertEqual(int((result.bev >> 30 & 1).sum()), 32)

    def test_convergence_turns_blend_on(self):
        model = hm.HepaticaModel(gen_cases.table_main())
        model.write(hm.FRAME_BANDS, 1)
        first = model.run_frame()
        self.assertEqual(model.read(hm.STATUS)[1], 1 | 8)
        self.assertNotEqual(model.gains_working, [1024] * 12)
        self.assertEqual(model.gains_current, [1024] * 12)
        second = model.run_frame()

        still = hm.HepaticaModel(gen_cases.table_main())
        still.write(hm.FRAME_BANDS, 1)
        still.write(hm.GAIN_CTRL, 0x100)
        still.run_frame()
        self.assertEqual(still.read(hm.STATUS)[1], 1)
        self.assertEqual(still.gains_working, [1024] * 12)
        self.assertTrue(np.array_equal(first.bev, still.run_frame().bev))

        # frame 1 blends with the new gains, a frame with only the new gains does not
        unblended = hm.HepaticaModel(gen_cases.table_main())
        unblended.write(hm.FRAME_BANDS, 1)
        for index, gain in enumerate(model.gains_current):
            unblended.write(hm.GAIN_SEED + 4 * index, gain)
        other = unblended.run_frame()
        self.assertFalse(np.array_equal(second.bev, other.bev))
        ramp = (second.fields.en_b == 1) & (second.fields.weight < 32) & ~second.fill
        differs = (second.bev != other.bev).reshape(ramp.shape)
        self.assertTrue(np.array_equal(differs & ~ramp, np.zeros_like(ramp)))

    def test_empty_grid_after_reset(self):
        model = hm.HepaticaModel(gen_cases.table_main())
        model.write(hm.FRAME_BANDS, 1)
        model.write(hm.ODO_SPEED, 0x100)
        fresh_words = model.run_frame().evidence
        again = model.run_frame().evidence
        self.assertNotEqual(again, fresh_words)
        model.core_reset()
        self.assertFalse(model.grid.row_valid.any())
        self.assertEqual(model.read(hm.ROLL)[1], 0)
        self.assertEqual(model.read(hm.FRAME_COUNT)[1], 0)
        model.write(hm.FRAME_BANDS, 1)
        model.write(hm.ODO_SPEED, 0x100)
        self.assertEqual(model.run_frame().evidence, fresh_words)

    def test_frame_outputs(self):
        model = hm.HepaticaModel(gen_cases.table_main())
        model.write(hm.FRAME_BANDS, 1)
        result = model.run_frame()
        self.assertEqual(len(result.evidence), 2048)
        self.assertEqual(model.read(hm.FRAME_COUNT)[1], 1)
        self.assertEqual(model.irq_status, 1)
        self.assertTrue(any(data for row, _, data in result.evidence if row == 0))
        self.assertFalse(any(data for row, _, data in result.evidence if row > 0))


# -----------------------------------------------------------------------------
# Test-case generator
# -----------------------------------------------------------------------------


class GeneratorTest(unittest.TestCase):
    def test_table_checks(self):
        gen_cases.check_table(gen_cases.table_main(), expect_error=False)
        gen_cases.check_table(gen_cases.table_error_variant(), expect_error=True)
        with self.assertRaises(ValueError):
            gen_cases.check_table(gen_cases.table_error_variant(), expect_error=False)
        words = gen_cases.table_main()
        node = 33 * 20 + 5
        words[node] |= 0xFFFF | 0xFFFF << 32
        with self.assertRaises(ValueError):
            gen_cases.check_table(words, expect_error=False)

    def test_node_camera_limit(self):
        patches = gen_cases.patch_map()
        patches[(6, 1)] = (0, 2, 1)
        with self.assertRaises(ValueError):
            gen_cases.build_table(patches)

    def test_case_problems(self):
        good = [dict(nonzero=5, errors=0, blend_en=1, gains=[1000] + [1024] * 11,
                     moves=(0, 0), fraction=[0, 0], evidence_sum=10, roll=0,
                     observed_macros=[0], read_macros=[], image=0, blend_used=0,
                     hidden=(0, 0))]
        varied = list(range(1000, 1012))
        gains_case = good + [dict(good[0], image=1, gains=varied),
                             dict(good[0], image=1, blend_used=1, gains=varied),
                             dict(good[0], image=1, blend_used=1, blend_en=0)]
        self.assertEqual(gen_cases.case_problems("gains", gains_case), [])
        self.assertEqual(len(gen_cases.case_problems(
            "gains", [dict(gains_case[0], blend_en=0)] + gains_case[1:])), 1)
        self.assertEqual(len(gen_cases.case_problems("gains", gains_case[:3])), 1)
        self.assertEqual(len(gen_cases.case_problems(
            "gains", gains_case[:3] + [dict(gains_case[3], blend_en=1)])), 1)
        self.assertEqual(len(gen_cases.case_problems("tblerr", good)), 1)
        evidence_case = [dict(good[0], moves=(0, 0), observed_macros=[2, 3]),
                         dict(good[0], moves=(1, -1), roll=9 << 8, observed_macros=[0, 1],
                              read_macros=[2, 3], hidden=(5, 5)),
                         dict(good[0], moves=(-1, 1), fraction=[3, 0], evidence_sum=20,
                              read_macros=[0, 1], hidden=(5, 5))]
        self.assertEqual(gen_cases.case_problems("evidence", evidence_case), [])
        self.assertEqual(gen_cases.case_problems(
            "evidence", evidence_case[:2] + [dict(evidence_case[2], hidden=(0, 5))]),
            ["no rows enter with earlier evidence on a roll down"])
        evidence_case[2] = dict(evidence_case[2], moves=(0, 1), evidence_sum=5)
        self.assertEqual(len(gen_cases.case_problems("evidence", evidence_case)), 3)

    def test_case_problems_grid_macros(self):
        frame = dict(nonzero=5, errors=0, blend_en=1, gains=[1024] * 12, fraction=[3, 0],
                     evidence_sum=10, roll=0, observed_macros=[], read_macros=[],
                     hidden=(1, 1))
        evidence_case = [dict(frame, moves=(0, 0), observed_macros=[0, 1, 2]),
                         dict(frame, moves=(1, -1), roll=8 << 8, read_macros=[0, 2]),
                         dict(frame, moves=(-1, 1), roll=12 << 8, evidence_sum=20,
                              read_macros=[1])]
        problems = gen_cases.case_problems("evidence", evidence_case)
        self.assertEqual(len(problems), 3)
        self.assertIn("observations miss grid macros [3]", problems)
        self.assertIn("no evidence read back from grid macros [3]", problems)
        evidence_case[1] = dict(evidence_case[1], roll=10 << 8, observed_macros=[3],
                                read_macros=[0, 2, 3])
        self.assertEqual(gen_cases.case_problems("evidence", evidence_case), [])

    def test_grid_macros(self):
        model = hm.HepaticaModel(gen_cases.table_main())
        model.write(hm.FRAME_BANDS, 1)
        model.write(hm.ODO_SPEED, gen_cases.speed_word(-25.625))
        seen = []
        for _ in range(2):
            cells = model.grid.cells.copy()
            valid = model.grid.row_valid.copy()
            result = model.run_frame()
            seen.append(gen_cases.grid_macros(model, cells, valid, result))
        # moves of -17 and -25 rows: base row 47, then 22, with the row of
        # frame 0 at logical row 25
        self.assertEqual(model.grid.base_row, 22)
        self.assertEqual(seen, [([2], []), ([1], [2])])

    def test_deterministic(self):
        case = gen_cases.case_list()["main"]
        outputs = []
        for _ in range(2):
            with tempfile.TemporaryDirectory() as folder:
                gen_cases.run_case("main", case, folder)
                content = {}
                for name in sorted(os.listdir(os.path.join(folder, "main"))):
                    with open(os.path.join(folder, "main", name), "rb") as handle:
                        content[name] = handle.read()
                outputs.append(content)
        self.assertEqual(outputs[0], outputs[1])
        self.assertEqual(len(outputs[0]["bev_0.hex"].split()), 24576)
        self.assertEqual(len(outputs[0]["ev_0.hex"].split()), 2048)


if __name__ == "__main__":
    unittest.main()
