#!/usr/bin/env python3
import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eaw_model as eaw  # noqa: E402


def random_config(rng, width, height, unity=True):
    tables = [rng.integers(0, 256, eaw.WEIGHT_DEPTH) for _ in range(3)]
    tables[1][rng.integers(0, eaw.WEIGHT_DEPTH, 8)] = 0
    shifts = rng.integers(0, 16, 3)
    if unity:
        return eaw.Config(width, height, shifts, tables)
    gains = rng.integers(0, 1024, 9)
    thresholds = rng.integers(0, 300, 9)
    return eaw.Config(width, height, shifts, tables, gains, thresholds)


# independent scalar transcription of the transform

def s16(word):
    return (word + 0x8000) % 65536 - 0x8000


def spec_weight(config, level, magnitude):
    table = config.tables[level - 1]
    return table[min(magnitude >> config.shifts[level - 1], len(table) - 1)]


def spec_ratio(wa, wb):
    total = wa + wb
    return 64 if total == 0 else (256 * wa + total) // (2 * total)


def spec_p(r, a, b, signed):
    if signed:
        return ((r * s16(a) + (128 - r) * s16(b) + 64) >> 7) % 65536
    return ((r * (a - 32768) + (128 - r) * (b - 32768) + 64) >> 7) + 32768


def spec_u(r, da, db):
    return (r * s16(da) + (128 - r) * s16(db) + 128) >> 8


def spec_magnitude(a, b, signed):
    return abs(s16(b) - s16(a)) if signed else abs(b - a)


def spec_band(d, gain, threshold):
    d = s16(d)
    if abs(d) <= threshold:
        return 0
    return min(max((d * gain + 64) >> 7, -32768), 32767) % 65536


def spec_horizontal(config, level, x):
    n = len(x)
    wt = lambda m: spec_weight(config, level, m)
    x = list(x) + [x[n - 2]]
    d = []
    for i in range(n // 2):
        r = spec_ratio(wt(0), wt(abs(x[2 * i + 2] - x[2 * i])))
        d.append((x[2 * i + 1] - spec_p(r, x[2 * i], x[2 * i + 2], False)) % 65536)
    s = []
    for i in range(n // 2):
        da, db = d[max(i - 1, 0)], d[i]
        r = spec_ratio(wt(abs(s16(da))), wt(abs(s16(db))))
        s.append((x[2 * i] + spec_u(r, da, db)) % 65536)
    return [v for pair in zip(s, d) for v in pair]


def spec_horizontal_inverse(config, level, h, h_raw):
    n = len(h)
    wt = lambda m: spec_weight(config, level, m)
    s, d, d_raw = h[0::2], h[1::2], h_raw[1::2]
    x = [0] * (n + 1)
    for i in range(n // 2):
        da, db = d[max(i - 1, 0)], d[i]
        r = spec_ratio(wt(abs(s16(d_raw[max(i - 1, 0)]))), wt(abs(s16(d_raw[i]))))
        x[2 * i] = (s[i] - spec_u(r, da, db)) % 65536
    x[n] = x[n - 2]
    for i in range(n // 2):
        r = spec_ratio(wt(0), wt(abs(x[2 * i + 2] - x[2 * i])))
        x[2 * i + 1] = (d[i] + spec_p(r, x[2 * i], x[2 * i + 2], False)) % 65536
    return x[:n]


def spec_vertical(config, level, e, signed):
    wt = lambda m: spec_weight(config, level, m)
    half = len(e) // 2
    wb = {m: wt(spec_magnitude(e[2 * m - 2], e[2 * m], signed)) for m in range(1, half)}
    a = [e[0]] + [0] * (half - 1)
    d = [0] * half
    for m in range(1, half):
        wa = wb[1] if m == 1 else wb[m - 1]
        r = spec_ratio(wa, wb[m])
        d[m - 1] = (e[2 * m - 1] - spec_p(r, e[2 * m - 2], e[2 * m], signed)) % 65536
        dp = d[0] if m == 1 else d[m - 2]
        r = spec_ratio(wt(abs(s16(d[m - 1]))), wt(abs(s16(dp))))
        a[m] = (e[2 * m] + spec_u(r, d[m - 1], dp)) % 65536
    d[half - 1] = (e[2 * half - 1] - e[2 * half - 2]) % 65536
    return a, d


def spec_vertical_inverse(config, level, a, d_mod, d_raw, signed):
    wt = lambda m: spec_weight(config, level, m)
    half = len(a)
    e = [0] * (2 * half)
    e[0] = a[0]
    wb = {}
    for m in range(1, half):
        dp, dp_raw = (d_mod[0], d_raw[0]) if m == 1 else (d_mod[m - 2], d_raw[m - 2])
        r = spec_ratio(wt(abs(s16(d_raw[m - 1]))), wt(abs(s16(dp_raw))))
        e[2 * m] = (a[m] - spec_u(r, d_mod[m - 1], dp)) % 65536
        wb[m] = wt(spec_magnitude(e[2 * m - 2], e[2 * m], signed))
        wa = wb[1] if m == 1 else wb[m - 1]
        r = spec_ratio(wa, wb[m])
        e[2 * m - 1] = (d_mod[m - 1] + spec_p(r, e[2 * m - 2], e[2 * m], signed)) % 65536
    e[2 * half - 1] = (d_mod[half - 1] + e[2 * half - 2]) % 65536
    return e


def spec_eaw(config, stripe):
    samples = [list(map(int, row)) for row in stripe]
    saved = []
    for level in (1, 2, 3):
        h = [spec_horizontal(config, level, row) for row in samples]
        columns = len(h[0])
        a_cols, d_cols = [], []
        for j in range(columns):
            a, d = spec_vertical(config, level, [row[j] for row in h], j % 2 == 1)
            a_cols.append(a)
            d_cols.append(d)
        saved.append((a_cols, d_cols, h))
        samples = [[a_cols[j][m] for j in range(0, columns, 2)] for m in range(len(a_cols[0]))]

    ll = samples
    for level in (3, 2, 1):
        a_cols, d_cols, h_raw = saved[level - 1]
        columns = len(a_cols)
        hl, lh, hh = (3 * (level - 1) + k for k in range(3))
        h_cols = []
        for j in range(columns):
            if j % 2:
                a = [spec_band(v, config.gains[hl], config.thresholds[hl]) for v in a_cols[j]]
                band = hh
            else:
                a = [row[j // 2] for row in ll]
                band = lh
            d = [spec_band(v, config.gains[band], config.thresholds[band]) for v in d_cols[j]]
            h_cols.append(spec_vertical_inverse(config, level, a, d, d_cols[j], j % 2 == 1))
        rows = [[h_cols[j][i] for j in range(columns)] for i in range(len(h_cols[0]))]
        ll = [spec_horizontal_inverse(config, level, row, raw) for row, raw in zip(rows, h_raw)]
    return np.array(ll, dtype=np.int64)


class Formulas(unittest.TestCase):

    def test_ratio(self):
        # 128 * 3 / 4 = 96
        self.assertEqual(eaw.ratio(3, 1), 96)
        # 128 / 3 = 42.67 rounds to 43
        self.assertEqual(eaw.ratio(1, 2), 43)
        # 128 / 256 = 0.5 rounds up to 1
        self.assertEqual(eaw.ratio(1, 255), 1)
        self.assertEqual(eaw.ratio(5, 0), 128)
        self.assertEqual(eaw.ratio(0, 7), 0)

    def test_zero_sum_gives_half(self):
        self.assertEqual(eaw.ratio(0, 0), 64)
        weights = np.arange(256)
        ratios = eaw.ratio(weights[:, None], weights[None, :])
        self.assertTrue(np.all((ratios >= 0) & (ratios <= 128)))

    def test_full_ratio_gives_a(self):
        rng = np.random.default_rng(11)
        a = rng.integers(0, 65536, 5000)
        b = rng.integers(0, 65536, 5000)
        r = eaw.ratio(rng.integers(1, 256, 5000), 0)
        self.assertTrue(np.all(r == 128))
        self.assertTrue(np.array_equal(eaw.predict_word(r, a, b, False), a))
        self.assertTrue(np.array_equal(eaw.predict_word(r, a, b, True), a))

    def test_predict_unsigned(self):
        # (96 * 1000 + 32 * 2000 + 64) / 128 = 1250.5, floor 1250
        self.assertEqual(eaw.predict_word(96, 1000, 2000, False), 1250)
        # (64 * 100 + 64 * 141 + 64) / 128 = 121, the exact value 120.5 rounded up
        self.assertEqual(eaw.predict_word(64, 100, 141, False), 121)
        self.assertEqual(eaw.predict(1300, 1000, 2000, 96, False), 50)
        self.assertEqual(eaw.predict(1200, 1000, 2000, 96, False), 65536 - 50)
        self.assertEqual(eaw.predict(50, 1000, 2000, 96, False, inverse=True), 1300)

    def test_predict_signed(self):
        # (64 * -3 + 64 * 4 + 64) / 128 = 1
        self.assertEqual(eaw.predict_word(64, 0xFFFD, 4, True), 1)
        self.assertEqual(eaw.predict(0, 0xFFFD, 4, 64, True), 0xFFFF)
        # (0 * -32768 + 128 * 32767 + 64) / 128 = 32767.5, floor 32767
        self.assertEqual(eaw.predict_word(0, 0x8000, 0x7FFF, True), 0x7FFF)

    def test_predict_full_scale(self):
        # r = 0 takes b = 65535, and 0 - 65535 wraps to 1
        self.assertEqual(eaw.predict_word(0, 0, 65535, False), 65535)
        self.assertEqual(eaw.predict(0, 0, 65535, 0, False), 1)
        self.assertEqual(eaw.predict(1, 0, 65535, 0, False, inverse=True), 0)

    def test_update(self):
        # (32 * 100 + 96 * -20 + 128) / 256 = 5.5, floor 5
        self.assertEqual(eaw.update(1000, 100, 65536 - 20, 32), 1005)
        # (128 * -3 + 128) / 256 = -1
        self.assertEqual(eaw.update(1000, 65533, 0, 128), 999)
        self.assertEqual(eaw.update(1005, 100, 65536 - 20, 32, inverse=True), 1000)
        # 0 + 16384 wraps nowhere, 65535 + 1 wraps to 0
        self.assertEqual(eaw.update(65535, 1, 1, 64), 0)

    def test_weight(self):
        table = np.arange(32) * 8
        # 700 >> 8 = 2
        self.assertEqual(eaw.weight(700, table, 8), 16)
        self.assertEqual(eaw.weight(65535, table, 0), 248)
        self.assertEqual(eaw.weight(65535, table, 15), 8)
        self.assertEqual(eaw.weight(0, table, 3), 0)
        # a 16-entry table clamps at entry 15
        self.assertEqual(eaw.weight(40, table[:16], 0), 120)

    def test_band_unit(self):
        # 100 * 1.5 = 150, and -100 * 1.5 + 0.5 = -149.5, floor -150
        self.assertEqual(eaw.band_unit(100, 192, 0), 150)
        self.assertEqual(eaw.band_unit(65536 - 100, 192, 0), 65536 - 150)
        self.assertEqual(eaw.band_unit(100, 192, 100), 0)
        self.assertEqual(eaw.band_unit(101, 192, 100), 152)
        self.assertEqual(eaw.band_unit(30000, 256, 0), 32767)
        self.assertEqual(eaw.band_unit(0x8000, 1023, 0), 0x8000)
        self.assertEqual(eaw.band_unit(0x8000, 0, 0), 0)

    def test_unity_band_unit(self):
        words = np.arange(65536)
        self.assertTrue(np.array_equal(eaw.band_unit(words, 128, 0), words))


class Steps(unittest.TestCase):

    def flat(self, width=4, height=4):
        return eaw.Config(width, height, (0, 0, 0), [[1] * eaw.WEIGHT_DEPTH] * 3)

    def test_horizontal_hand(self):
        config = self.flat()
        table, shift = config.level_weights(1)
        # d0 = 110 - (64 * 100 + 64 * 140 + 64 >> 7) = 110 - 120 = -10
        # d1 = 150 - 140 = 10, the right edge mirrors x[2] into x[4]
        # s0 = 100 + (64 * -10 + 64 * -10 + 128 >> 8) = 100 - 5 = 95
        # s1 = 140 + (64 * -10 + 64 * 10 + 128 >> 8) = 140
        h = eaw.horizontal_forward([[100, 110, 140, 150]], table, shift)
        self.assertEqual(h.tolist(), [[95, 65526, 140, 10]])
        x = eaw.horizontal_inverse(h, table, shift)
        self.assertEqual(x.tolist(), [[100, 110, 140, 150]])

    def test_vertical_hand(self):
        config = self.flat()
        table, shift = config.level_weights(1)
        # D0 = 120 - (64 * 100 + 64 * 200 + 64 >> 7) = 120 - 150 = -30
        # A1 = 200 + (128 * -30 + 128 >> 8) = 200 - 15 = 185
        # D1 = 180 - 200 = -20, bottom edge mirrored
        column = np.array([[100], [120], [200], [180]])
        approx, detail = eaw.vertical_forward(column, table, shift, signed=np.array([False]))
        self.assertEqual(approx[:, 0].tolist(), [100, 185])
        self.assertEqual(eaw.to_signed(detail[:, 0]).tolist(), [-30, -20])
        rebuilt = eaw.vertical_inverse(approx, detail, detail, table, shift, signed=np.array([False]))
        self.assertEqual(rebuilt[:, 0].tolist(), [100, 120, 200, 180])

    def test_first_update_mirrors_detail(self):
        # with D[-1] = D[0] both details are equal, so A[1] = e[2] + (128 D0 + 128 >> 8) for any table
        rng = np.random.default_rng(5)
        for _ in range(20):
            config = random_config(rng, 64, 8)
            table, shift = config.level_weights(1)
            e = rng.integers(0, 65536, (8, 64))
            approx, detail = eaw.vertical_forward(e, table, shift)
            signs = np.arange(64) % 2 == 1
            d0 = eaw.to_signed(detail[0])
            expected = eaw.wrap(eaw.Wrapped.read(e[2], signs) + ((128 * d0 + 128) >> 8))
            self.assertTrue(np.array_equal(approx[1], expected))

    def test_single_pair_column(self):
        config = self.flat()
        table, shift = config.level_weights(3)
        column = np.array([[70], [65]])
        approx, detail = eaw.vertical_forward(column, table, shift, signed=np.array([False]))
        self.assertEqual((approx[0, 0], detail[0, 0]), (70, 65531))

    def test_against_transcription(self):
        rng = np.random.default_rng(7)
        for width, height in ((64, 8), (64, 16), (96, 24)):
            for unity in (True, False):
                config = random_config(rng, width, height, unity)
                stripe = rng.integers(0, 65536, (height, width))
                stripe[:, rng.integers(0, width, 4)] = rng.integers(0, 40, (height, 4))
                self.assertTrue(np.array_equal(eaw.run(stripe, config).output, spec_eaw(config, stripe)))

    def test_level_transcription(self):
        rng = np.random.default_rng(8)
        config = random_config(rng, 64, 16)
        stripe = rng.integers(0, 65536, (16, 64))
        table, shift = config.level_weights(1)
        h = eaw.horizontal_forward(stripe, table, shift)
        self.assertEqual(h.tolist(), [spec_horizontal(config, 1, row) for row in stripe.tolist()])
        approx, detail = eaw.vertical_forward(h, table, shift)
        for j in range(64):
            a, d = spec_vertical(config, 1, h[:, j].tolist(), j % 2 == 1)
            self.assertEqual(approx[:, j].tolist(), a)
            self.assertEqual(detail[:, j].tolist(), d)


class Transform(unittest.TestCase):

    def test_exact_rebuild(self):
        rng = np.random.default_rng(3)
        for width, height in ((64, 8), (96, 16), (128, 24), (512, 16), (256, 64), (64, 136)):
            for _ in range(3):
                config = random_config(rng, width, height)
                stripe = rng.integers(0, 65536, (height, width))
                self.assertTrue(np.array_equal(eaw.eaw(stripe, config), stripe), (width, height))

    def test_exact_rebuild_edges(self):
        rng = np.random.default_rng(4)
        stripe = np.zeros((24, 128), dtype=np.int64)
        stripe[:, 1::3] = 65535
        stripe[5::4, :] = 65535
        stripe[:, 100:] = rng.integers(0, 21, (24, 28))
        depth = eaw.WEIGHT_DEPTH
        for tables in ([[0] * depth] * 3, [[255] + [0] * (depth - 1)] * 3, [[0] * (depth - 1) + [255]] * 3):
            config = eaw.Config(128, 24, (0, 4, 15), tables)
            self.assertTrue(np.array_equal(eaw.eaw(stripe, config), stripe))

    def test_intermediates(self):
        rng = np.random.default_rng(9)
        config = random_config(rng, 128, 32, unity=False)
        stripe = rng.integers(0, 65536, (32, 128))
        result = eaw.run(stripe, config)
        shapes = [level["horizontal"].shape for level in result.forward.levels]
        self.assertEqual(shapes, [(32, 128), (16, 64), (8, 32)])
        self.assertEqual(result.forward.bands["HH3"].shape, (4, 16))
        self.assertEqual(result.forward.ll3.shape, (4, 16))
        self.assertTrue(np.array_equal(result.inverse_levels[0]["output"], result.output))

    def test_wrap_flags(self):
        config = eaw.Config(128, 16, (8, 8, 8), [[255 - 8 * k for k in range(32)]] * 3, [200] * 9, [4] * 9)
        quiet = 30000 + np.add.outer(np.arange(16) * 7, np.arange(128) * 3)
        result = eaw.run(quiet, config)
        self.assertEqual(sum(result.counts.values()), 0)

        loud = np.zeros((16, 128), dtype=np.int64)
        loud[:, 1::2] = 65535
        result = eaw.run(loud, config)
        self.assertGreater(result.counts["H1"], 0)
        self.assertGreater(result.counts["HH1"] + result.counts["HL1"], 0)

    def test_dark_noise_wraps_approximation(self):
        # a negative approximation wraps below 0, and the rebuild is still exact at unity gain
        stripe = np.zeros((8, 64), dtype=np.int64)
        stripe[:, 0::4] = 20
        config = eaw.Config(64, 8, (0, 0, 0), [[1] * 32] * 3)
        result = eaw.run(stripe, config)
        self.assertGreater(result.counts["H1"], 0)
        self.assertTrue(np.array_equal(result.output, stripe))

    def test_support(self):
        rng = np.random.default_rng(13)
        reach = [0, 0]
        for trial in range(40):
            config = random_config(rng, 256, 16, unity=False)
            stripe = 30000 + rng.integers(-3000, 3000, (16, 256))
            before = eaw.run(stripe, config).output
            column = 128 + (2 if trial % 2 else 6)
            stripe[rng.integers(0, 16), column] = rng.integers(0, 65536)
            changed = np.nonzero((eaw.run(stripe, config).output != before).any(axis=0))[0]
            if len(changed):
                reach = [max(reach[0], column - changed.min()), max(reach[1], changed.max() - column)]
        self.assertEqual(reach, [21, 21])

    def test_level1_contrast_limit(self):
        # a checkerboard of contrast K gives HH1 = 2K for any table
        rows, columns = np.indices((16, 64))
        config = eaw.Config(64, 16, (4, 4, 4), [[255 - 8 * k for k in range(32)]] * 3)
        for contrast, wraps in ((16383, False), (16384, True)):
            stripe = 16384 + contrast * ((rows + columns) % 2 == 0)
            result = eaw.run(stripe, config)
            self.assertEqual(int(eaw.to_signed(result.forward.bands["HH1"]).max()), 2 * contrast - 65536 * wraps)
            self.assertEqual(result.counts["HH1"] > 0, wraps)

    def test_contrast_bounds(self):
        # within [L, L + K], level l details stay within 2 * 4^(l-1) * K and LL3 within 31.5 K below and 32.5 K above
        rng = np.random.default_rng(14)
        contrast, low = 1023, 32256
        for trial in range(30):
            config = random_config(rng, 64, 32)
            stripe = low + contrast * rng.integers(0, 2, (32, 64))
            result = eaw.run(stripe, config)
            self.assertEqual(sum(result.counts.values()), 0)
            for level in (1, 2, 3):
                bound = 2 * 4 ** (level - 1) * contrast
                for kind in ("HL", "LH", "HH"):
                    self.assertLessEqual(np.abs(eaw.to_signed(result.forward.bands[f"{kind}{level}"])).max(), bound)
            self.assertGreaterEqual(result.forward.ll3.min(), low - 31.5 * contrast)
            self.assertLessEqual(result.forward.ll3.max(), low + 33.5 * contrast)

    def test_register_round_trip(self):
        rng = np.random.default_rng(12)
        config = random_config(rng, 256, 40, unity=False)
        again = eaw.Config.from_register_writes(config.register_writes())
        self.assertEqual(again, config)

    def test_horizontal_update_weights_at_low_gain(self):
        # the inverse update weighs the forward's details, so u = 0 beside the edge; weighing the
        # rebuilt details would darken columns 20 to 22
        table = [255 if entry <= 12 else 0 for entry in range(eaw.WEIGHT_DEPTH)]
        gains = [128] * 9
        gains[eaw.band_index("HL", 1)] = gains[eaw.band_index("HH", 1)] = 16
        config = eaw.Config(64, 8, (4, 4, 4), [table] * 3, gains)
        stripe = np.full((8, 64), 1000, dtype=np.int64)
        stripe[:, 21:] = 2000
        output = eaw.eaw(stripe, config)
        self.assertTrue((output[:, 20:23] == [1000, 1125, 2000]).all())
        self.assertTrue(np.array_equal(np.delete(output, 21, axis=1), np.delete(stripe, 21, axis=1)))
        output = eaw.eaw(stripe, config, forward_weights=False)
        self.assertTrue((output[:, 20:23] == [969, 1094, 1969]).all())
        self.assertEqual(int(np.count_nonzero(output != stripe)), 40)

if __name__ == "__main__":
    unittest.main()
