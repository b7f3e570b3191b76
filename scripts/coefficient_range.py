#!/usr/bin/env python3
"""Largest unbounded coefficients of full-contrast stripes, by level."""
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
import eaw_model as eaw  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--stripes", type=int, default=2000)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

WIDTH, HEIGHT = 64, 64
rng = np.random.default_rng(args.seed)


def extremes(stripe, config):
    result = eaw.forward(stripe, config, eaw.UNBOUNDED)
    return [(int(np.abs(level["detail"]).max()),
             int(level["approx"].min()), int(level["approx"].max()),
             int(np.abs(level["horizontal"]).max()))
            for level in result.levels]


def bits(value):
    # two's complement width that holds -value to value
    return int(value).bit_length() + 1


flat = tuple((255,) * eaw.WEIGHT_DEPTH for _ in range(3))
checker = np.indices((HEIGHT, WIDTH)).sum(0) % 2 * 65535
print("checkerboard, every weight 255:", extremes(checker, eaw.Config(WIDTH, HEIGHT, shifts=(15, 15, 15), tables=flat)))

largest = [[0, 0, 0, 0] for _ in range(3)]
for _ in range(args.stripes):
    stripe = rng.integers(0, 2, (HEIGHT, WIDTH)) * 65535
    tables = tuple(tuple(int(v) for v in rng.integers(0, 256, eaw.WEIGHT_DEPTH)) for _ in range(3))
    shifts = tuple(int(v) for v in rng.integers(0, 16, 3))
    for level, (detail, low, high, horizontal) in enumerate(extremes(stripe, eaw.Config(WIDTH, HEIGHT, shifts=shifts, tables=tables))):
        largest[level][0] = max(largest[level][0], detail)
        largest[level][1] = min(largest[level][1], low)
        largest[level][2] = max(largest[level][2], high)
        largest[level][3] = max(largest[level][3], horizontal)

print(f"{args.stripes} random binary stripes of {WIDTH} x {HEIGHT}, random tables and shifts, seed {args.seed}")
print("level  |detail|  approximation range  |horizontal|  bits (detail, approximation)")
for level, (detail, low, high, horizontal) in enumerate(largest, 1):
    print(f"{level:5}  {detail:8}  {low:9} to {high:7}  {horizontal:12}  {bits(detail)}, {max(bits(low), bits(high))}")
