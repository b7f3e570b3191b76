#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import sys

import numpy as np

MASK = 0xFFFF
WEIGHT_DEPTH = 16
LEVELS = 3
BAND_NAMES = ("HL1", "LH1", "HH1", "HL2", "LH2", "HH2", "HL3", "LH3", "HH3")

# register map
REG_CTRL = 0x004
REG_STRIPE_WIDTH = 0x014
REG_STRIPE_HEIGHT = 0x018
REG_WEIGHT_SHIFT = 0x01C
REG_GAIN = 0x040
REG_THR = 0x080
REG_TABLE = (0x100, 0x200, 0x300)


def band_index(kind, level):
    return 3 * (level - 1) + ("HL", "LH", "HH").index(kind)


@dataclasses.dataclass
class Config:
    width: int
    height: int
    shifts: tuple = (8, 8, 8)
    tables: tuple = None
    gains: tuple = (128,) * 9
    thresholds: tuple = (0,) * 9
    weight_depth: int = WEIGHT_DEPTH

    def __post_init__(self):
        if self.tables is None:
            self.tables = tuple((0,) * self.weight_depth for _ in range(LEVELS))
        self.shifts = tuple(int(v) for v in self.shifts)
        self.tables = tuple(tuple(int(v) for v in table) for table in self.tables)
        self.gains = tuple(int(v) for v in self.gains)
        self.thresholds = tuple(int(v) for v in self.thresholds)

    def validate(self):
        problems = []
        if self.width % 32 or not 64 <= self.width <= 512:
            problems.append(f"width {self.width}")
        if self.height % 8 or not 8 <= self.height <= 8192:
            problems.append(f"height {self.height}")
        if len(self.shifts) != LEVELS or any(not 0 <= v <= 15 for v in self.shifts):
            problems.append(f"shifts {self.shifts}")
        if len(self.tables) != LEVELS:
            problems.append("table count")
        for level, table in enumerate(self.tables, 1):
            if len(table) != self.weight_depth or any(not 0 <= v <= 255 for v in table):
                problems.append(f"table {level}")
        if len(self.gains) != 9 or any(not 0 <= v <= 1023 for v in self.gains):
            problems.append(f"gains {self.gains}")
        if len(self.thresholds) != 9 or any(not 0 <= v <= 65535 for v in self.thresholds):
            problems.append(f"thresholds {self.thresholds}")
        if problems:
            raise ValueError("configuration out of range: " + ", ".join(problems))

    def level_weights(self, level):
        return np.asarray(self.tables[level - 1], dtype=np.int64), self.shifts[level - 1]

    def register_writes(self):
        writes = [(REG_STRIPE_WIDTH, self.width), (REG_STRIPE_HEIGHT, self.height)]
        writes.append((REG_WEIGHT_SHIFT, self.shifts[0] | self.shifts[1] << 8 | self.shifts[2] << 16))
        writes += [(REG_GAIN + 4 * band, gain) for band, gain in enumerate(self.gains)]
        writes += [(REG_THR + 4 * band, thr) for band, thr in enumerate(self.thresholds)]
        for base, table in zip(REG_TABLE, self.tables):
            writes += [(base + 4 * entry, value) for entry, value in enumerate(table)]
        return writes

    @classmethod
    def from_register_writes(cls, writes, weight_depth=WEIGHT_DEPTH, base=None):
        # reset values of the shadow set
        width, height = 512, 64
        shift_word = 0x00080808
        gains = [128] * 9
        thresholds = [0] * 9
        tables = [[0] * weight_depth for _ in range(LEVELS)]
        if base is not None:
            width, height = base.width, base.height
            shift_word = base.shifts[0] | base.shifts[1] << 8 | base.shifts[2] << 16
            gains, thresholds = list(base.gains), list(base.thresholds)
            tables = [list(table) for table in base.tables]

        for address, data in writes:
            address &= 0xFFC
            if address == REG_STRIPE_WIDTH:
                width = data & 0x3FF
            elif address == REG_STRIPE_HEIGHT:
                height = data & 0x3FFF
            elif address == REG_WEIGHT_SHIFT:
                shift_word = data & 0x000F0F0F
            elif REG_GAIN <= address < REG_GAIN + 36:
                gains[(address - REG_GAIN) // 4] = data & 0x3FF
            elif REG_THR <= address < REG_THR + 36:
                thresholds[(address - REG_THR) // 4] = data & 0xFFFF
            elif 0x100 <= address < 0x400:
                entry = (address & 0xFF) // 4
                if entry < weight_depth:
                    tables[address // 0x100 - 1][entry] = data & 0xFF
        shifts = (shift_word & 15, shift_word >> 8 & 15, shift_word >> 16 & 15)
        return cls(width, height, shifts, tables, gains, thresholds, weight_depth)


# word arithmetic

def to_signed(word):
    return ((np.asarray(word, dtype=np.int64) + 0x8000) & MASK) - 0x8000


def wrap(value):
    return np.asarray(value, dtype=np.int64) & MASK


# coefficients are held as 16-bit words (0 to 65535) in int64 arrays. Every step
# also runs in unbounded integers, and a word that differs from its unbounded
# value, read with its stream's signedness, is flagged as wrapped.
class Wrapped:
    exact = False

    @staticmethod
    def read(word, signed):
        word = np.asarray(word, dtype=np.int64)
        return np.where(signed, to_signed(word), word)

    @staticmethod
    def store(value):
        return wrap(value)


class Unbounded:
    exact = True

    @staticmethod
    def read(value, signed):
        return np.asarray(value, dtype=np.int64)

    @staticmethod
    def store(value):
        return np.asarray(value, dtype=np.int64)


WRAPPED = Wrapped()
UNBOUNDED = Unbounded()


# weights, ratio, predict, update, band unit

def weight(magnitude, table, shift):
    table = np.asarray(table, dtype=np.int64)
    index = np.minimum(np.asarray(magnitude, dtype=np.int64) >> shift, len(table) - 1)
    return table[index]


def ratio(wa, wb):
    wa = np.asarray(wa, dtype=np.int64)
    total = wa + np.asarray(wb, dtype=np.int64)
    divisor = np.where(total == 0, 1, 2 * total)
    return np.where(total == 0, 64, (256 * wa + total) // divisor)


def predict_value(r, a, b):
    return (r * a + (128 - r) * b + 64) >> 7


def update_value(r, da, db):
    return (r * da + (128 - r) * db + 128) >> 8


def predict_word(r, a, b, signed):
    """p as a word, with unsigned operands offset by 32768."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    if signed:
        return wrap(predict_value(r, to_signed(a), to_signed(b)))
    return predict_value(r, a - 32768, b - 32768) + 32768


def predict(x, a, b, r, signed, inverse=False):
    p = predict_word(r, a, b, signed)
    return wrap(x + p) if inverse else wrap(x - p)


def update(x, da, db, r, inverse=False):
    u = update_value(r, to_signed(da), to_signed(db))
    return wrap(x - u) if inverse else wrap(x + u)


def band_unit(detail, gain, threshold, arith=WRAPPED):
    value = arith.read(detail, True)
    scaled = (value * gain + 64) >> 7
    if not arith.exact:
        scaled = np.clip(scaled, -32768, 32767)
    return arith.store(np.where(np.abs(value) <= threshold, 0, scaled))


# horizontal step

def _previous(values):
    return np.concatenate([values[:, :1], values[:, :-1]], axis=1)


def _next(values):
    return np.concatenate([values[:, 1:], values[:, -1:]], axis=1)


def _interleave(even, odd, axis):
    shape = list(even.shape)
    shape[axis] *= 2
    out = np.empty(shape, dtype=np.int64)
    if axis == 0:
        out[0::2], out[1::2] = even, odd
    else:
        out[:, 0::2], out[:, 1::2] = even, odd
    return out


def horizontal_forward(rows, table, shift, arith=WRAPPED):
    x = arith.read(np.atleast_2d(rows), False)
    even, odd = x[:, 0::2], x[:, 1::2]

    # predict
    right = _next(even)
    r = ratio(weight(0, table, shift), weight(np.abs(right - even), table, shift))
    detail = arith.store(odd - predict_value(r, even, right))

    # update
    d = arith.read(detail, True)
    left = _previous(d)
    r = ratio(weight(np.abs(left), table, shift), weight(np.abs(d), table, shift))
    approx = arith.store(even + update_value(r, left, d))

    return _interleave(approx, detail, axis=1)


def horizontal_inverse(hrows, table, shift, arith=WRAPPED, hrows_raw=None):
    hrows = np.atleast_2d(hrows)
    if hrows_raw is None:
        hrows_raw = hrows
    s = arith.read(hrows[:, 0::2], False)
    d = arith.read(hrows[:, 1::2], True)
    raw = arith.read(np.atleast_2d(hrows_raw)[:, 1::2], True)

    # undo update, weighed by the details of hrows_raw
    left = _previous(d)
    raw_left = _previous(raw)
    r = ratio(weight(np.abs(raw_left), table, shift), weight(np.abs(raw), table, shift))
    even = arith.store(s - update_value(r, left, d))

    # undo predict
    x = arith.read(even, False)
    right = _next(x)
    r = ratio(weight(0, table, shift), weight(np.abs(right - x), table, shift))
    odd = arith.store(d + predict_value(r, x, right))

    return _interleave(even, odd, axis=1)


# vertical step

def _column_signs(columns):
    return np.arange(columns) % 2 == 1


def _predict_weights(even, table, shift):
    wb = weight(np.abs(even[1:] - even[:-1]), table, shift)
    wa = np.concatenate([wb[:1], wb[:-1]], axis=0)
    return wa, wb


def vertical_forward(hrows, table, shift, arith=WRAPPED, signed=None):
    hrows = np.asarray(hrows, dtype=np.int64)
    rows, columns = hrows.shape
    half = rows // 2
    if signed is None:
        signed = _column_signs(columns)
    e = arith.read(hrows, signed)
    even, odd = e[0::2], e[1::2]

    # pairs 1 .. M-1
    detail = np.empty((half, columns), dtype=np.int64)
    if half > 1:
        wa, wb = _predict_weights(even, table, shift)
        r = ratio(wa, wb)
        detail[:-1] = arith.store(odd[:-1] - predict_value(r, even[:-1], even[1:]))

    # last pair, mirrored bottom edge
    detail[-1] = arith.store(odd[-1] - even[-1])

    approx = np.empty((half, columns), dtype=np.int64)
    approx[0] = hrows[0]
    if half > 1:
        d = arith.read(detail, True)
        da = d[:-1]
        db = np.concatenate([d[:1], d[:-2]], axis=0)
        r = ratio(weight(np.abs(da), table, shift), weight(np.abs(db), table, shift))
        approx[1:] = arith.store(even[1:] + update_value(r, da, db))

    return approx, detail


def vertical_inverse(approx, detail, detail_raw, table, shift, arith=WRAPPED, signed=None):
    approx = np.asarray(approx, dtype=np.int64)
    half, columns = approx.shape
    if signed is None:
        signed = _column_signs(columns)
    a = arith.read(approx, signed)
    d = arith.read(detail, True)
    raw = arith.read(detail_raw, True)

    # even rows, update weights from the unmodified details
    even = np.empty((half, columns), dtype=np.int64)
    even[0] = approx[0]
    if half > 1:
        da, db = d[:-1], np.concatenate([d[:1], d[:-2]], axis=0)
        raw_a, raw_b = raw[:-1], np.concatenate([raw[:1], raw[:-2]], axis=0)
        r = ratio(weight(np.abs(raw_a), table, shift), weight(np.abs(raw_b), table, shift))
        even[1:] = arith.store(a[1:] - update_value(r, da, db))

    # odd rows, predict weights from the rebuilt even rows
    e = arith.read(even, signed)
    odd = np.empty((half, columns), dtype=np.int64)
    if half > 1:
        wa, wb = _predict_weights(e, table, shift)
        r = ratio(wa, wb)
        odd[:-1] = arith.store(d[:-1] + predict_value(r, e[:-1], e[1:]))
    odd[-1] = arith.store(d[-1] + e[-1])

    return _interleave(even, odd, axis=0)


# bands

def split_bands(approx, detail):
    return {"LL": approx[:, 0::2], "HL": approx[:, 1::2], "LH": detail[:, 0::2], "HH": detail[:, 1::2]}


def join_bands(ll, hl, lh, hh):
    return _interleave(ll, hl, axis=1), _interleave(lh, hh, axis=1)


# full transform

@dataclasses.dataclass
class Forward:
    levels: list
    bands: dict
    ll3: np.ndarray


def forward(stripe, config, arith=WRAPPED):
    """Three levels of the forward transform, with every intermediate kept."""
    samples = np.asarray(stripe, dtype=np.int64)
    levels = []
    bands = {}
    for level in range(1, LEVELS + 1):
        table, shift = config.level_weights(level)
        horizontal = horizontal_forward(samples, table, shift, arith)
        approx, detail = vertical_forward(horizontal, table, shift, arith)
        levels.append({"input": samples, "horizontal": horizontal, "approx": approx, "detail": detail})
        parts = split_bands(approx, detail)
        for kind in ("HL", "LH", "HH"):
            bands[f"{kind}{level}"] = parts[kind]
        samples = parts["LL"]
    return Forward(levels, bands, samples)


def apply_bands(bands, config, arith=WRAPPED):
    return {
        name: band_unit(bands[name], config.gains[index], config.thresholds[index], arith)
        for index, name in enumerate(BAND_NAMES)
    }


def inverse(bands, ll3, config, raw_bands=None, arith=WRAPPED, raw_rows=None):
    """Rebuild the stripe from the bands after the band unit.

    raw_bands holds the unmodified bands of the forward transform, whose LH
    and HH details give the vertical update weights; without it the given
    bands stand in, which is exact only at unity gain and zero coring.
    raw_rows, the forward's horizontal rows of every level, gives the
    horizontal update the weights of the forward's details, as the design
    does; without it the update weighs the rebuilt details, which is exact
    only at unity gain and zero coring.
    Returns the output stripe and the rebuilt rows of every level.
    """
    if raw_bands is None:
        raw_bands = bands
    if raw_rows is None:
        raw_rows = [None] * LEVELS
    ll = np.asarray(ll3, dtype=np.int64)
    levels = [None] * LEVELS
    for level in range(LEVELS, 0, -1):
        table, shift = config.level_weights(level)
        approx, detail = join_bands(ll, bands[f"HL{level}"], bands[f"LH{level}"], bands[f"HH{level}"])
        _, detail_raw = join_bands(ll, raw_bands[f"HL{level}"], raw_bands[f"LH{level}"], raw_bands[f"HH{level}"])
        horizontal = vertical_inverse(approx, detail, detail_raw, table, shift, arith)
        ll = horizontal_inverse(horizontal, table, shift, arith, raw_rows[level - 1])
        levels[level - 1] = {"approx": approx, "detail": detail, "horizontal": horizontal, "output": ll}
    return ll, levels


# wrap flags

def _horizontal_signs(array):
    return np.broadcast_to(_column_signs(array.shape[1]), array.shape)


def _differs(word, exact, signed):
    return Wrapped.read(word, signed) != exact


@dataclasses.dataclass
class Result:
    output: np.ndarray
    forward: Forward
    modified: dict
    inverse_levels: list
    flags: dict
    counts: dict

    @property
    def band_wraps(self):
        return sum(self.counts[name] for name in BAND_NAMES) + self.counts["LL3"]


def run(stripe, config, forward_weights=True):
    """Forward, band unit and inverse, with wrap flags of every coefficient.

    forward_weights gives the horizontal inverse update the forward's weights,
    as the design does; False weighs the rebuilt details (see inverse).
    """
    stripe = np.asarray(stripe, dtype=np.int64)
    fwd = forward(stripe, config)
    modified = apply_bands(fwd.bands, config)
    rows = [level["horizontal"] for level in fwd.levels] if forward_weights else None
    output, inverse_levels = inverse(modified, fwd.ll3, config, fwd.bands, raw_rows=rows)

    exact = forward(stripe, config, UNBOUNDED)
    exact_modified = apply_bands(exact.bands, config, UNBOUNDED)
    rows = [level["horizontal"] for level in exact.levels] if forward_weights else None
    exact_output, _ = inverse(exact_modified, exact.ll3, config, exact.bands, UNBOUNDED, rows)

    flags = {}
    for level, (words, values) in enumerate(zip(fwd.levels, exact.levels), 1):
        horizontal = words["horizontal"]
        flags[f"H{level}"] = _differs(horizontal, values["horizontal"], _horizontal_signs(horizontal))
        flags[f"A{level}"] = _differs(words["approx"], values["approx"], _horizontal_signs(words["approx"]))
        flags[f"D{level}"] = _differs(words["detail"], values["detail"], True)
    for name in BAND_NAMES:
        flags[name] = _differs(fwd.bands[name], exact.bands[name], True)
    flags["LL3"] = _differs(fwd.ll3, exact.ll3, False)
    flags["output"] = _differs(output, exact_output, False)
    counts = {name: int(np.count_nonzero(flag)) for name, flag in flags.items()}
    return Result(output, fwd, modified, inverse_levels, flags, counts)


def eaw(stripe, config, forward_weights=True):
    config.validate()
    stripe = np.asarray(stripe, dtype=np.int64)
    if stripe.shape != (config.height, config.width):
        raise ValueError(f"stripe shape {stripe.shape} does not match {config.height} x {config.width}")
    if stripe.min() < 0 or stripe.max() > MASK:
        raise ValueError("stripe samples must lie in 0 to 65535")
    return run(stripe, config, forward_weights).output


# case files

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_config(path, weight_depth=WEIGHT_DEPTH, base=None):
    writes = []
    for word in read_hex(path):
        address, data = word >> 32, word & 0xFFFFFFFF
        if address == 0xFFF:
            break
        writes.append((address, data))
    return Config.from_register_writes(writes, weight_depth, base)


def check_case(folder, weight_depth=WEIGHT_DEPTH):
    folder = pathlib.Path(folder)
    width, first_height, stripes, total = read_hex(folder / "info.hex")
    samples = read_hex(folder / "input.hex")
    expected = read_hex(folder / "expect.hex")
    if len(samples) != total or len(expected) != total:
        print(f"{folder.name}: {len(samples)} input and {len(expected)} expected samples, info says {total}")
        return False

    config = read_config(folder / "config.hex", weight_depth)
    position = 0
    passed = True
    for index in range(stripes):
        if index > 0:
            update = folder / f"config{index + 1}.hex"
            if update.exists():
                config = read_config(update, weight_depth, config)
        count = config.width * config.height
        words = np.array(samples[position:position + count], dtype=np.int64)
        stripe = (words & MASK).reshape(config.height, config.width)
        result = run(stripe, config)
        want = np.array(expected[position:position + count], dtype=np.int64).reshape(stripe.shape)
        mismatches = int(np.count_nonzero(result.output != want))
        print(f"{folder.name} stripe {index}: {config.width} x {config.height}, {mismatches} mismatches, "
              f"{result.band_wraps} wrapped coefficients, {result.counts['output']} wrapped outputs")
        passed &= mismatches == 0
        position += count
    if position != total:
        print(f"{folder.name}: stripes cover {position} samples, info says {total}")
        passed = False
    return passed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Recompute case outputs with the model and compare them.")
    parser.add_argument("cases", nargs="+", help="case folders holding info.hex, config.hex, input.hex, expect.hex")
    parser.add_argument("--weight-depth", type=int, default=WEIGHT_DEPTH)
    args = parser.parse_args(argv)
    results = [check_case(folder, args.weight_depth) for folder in args.cases]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
