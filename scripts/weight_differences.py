#!/usr/bin/env python3
"""Count the horizontal inverse weights that differ from the forward's in the test cases.

The reference model runs each stripe of each case. For every level the
horizontal update weight of each detail and the horizontal predict weight
wb of each odd sample are formed once from the forward's values and once
from the inverse's rebuilt details and even samples, and the positions where
the two differ are counted. The predict weighs the rebuilt even samples;
the update weighs the forward's details, so its count is the number of
weights that the band unit would move if the update weighed rebuilt ones.
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import eaw_model as eaw  # noqa: E402


def stripes(folder):
    width, height, count, total = eaw.read_hex(folder / "info.hex")
    samples = eaw.read_hex(folder / "input.hex")
    config = eaw.read_config(folder / "config.hex")
    position = 0
    for index in range(count):
        update = folder / f"config{index + 1}.hex"
        if index > 0 and update.exists():
            config = eaw.read_config(update, base=config)
        size = config.width * config.height
        words = np.array(samples[position:position + size], dtype=np.int64)
        yield (words & eaw.MASK).reshape(config.height, config.width), config
        position += size
    if position != total:
        sys.exit(f"{folder.name}: stripes cover {position} samples, info says {total}")


def predict_weights(rows, table, shift):
    even = np.asarray(rows, dtype=np.int64)[:, 0::2]
    right = np.concatenate([even[:, 1:], even[:, -1:]], axis=1)
    return eaw.weight(np.abs(right - even), table, shift)


def update_weights(rows, table, shift):
    detail = eaw.to_signed(np.asarray(rows, dtype=np.int64)[:, 1::2])
    return eaw.weight(np.abs(detail), table, shift)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    print("case, level, positions, update weights differing, predict weights differing")
    for folder in args.cases:
        counts = np.zeros((eaw.LEVELS, 3), dtype=np.int64)
        for stripe, config in stripes(folder):
            result = eaw.run(stripe, config)
            for level in range(eaw.LEVELS):
                table, shift = config.level_weights(level + 1)
                forward = result.forward.levels[level]
                rebuilt = result.inverse_levels[level]
                update = update_weights(forward["horizontal"], table, shift)
                counts[level, 0] += update.size
                counts[level, 1] += np.count_nonzero(
                    update != update_weights(rebuilt["horizontal"], table, shift))
                counts[level, 2] += np.count_nonzero(
                    predict_weights(forward["input"], table, shift)
                    != predict_weights(rebuilt["output"], table, shift))
        for level in range(eaw.LEVELS):
            print(f"{folder.name}, {level + 1}, " + ", ".join(str(v) for v in counts[level]))


if __name__ == "__main__":
    main()
