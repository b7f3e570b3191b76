#!/usr/bin/env python3
"""Store demand of each way to give the horizontal inverse update the forward's weights.

Free words and slots come from the store tables; the details in flight are
those of tests/flight at width 512 and height 256.
"""
import importlib.util
import itertools
import math
import pathlib

here = pathlib.Path(__file__).resolve().parent
spec = importlib.util.spec_from_file_location("store_tables", here / "store_tables.py")
tables = importlib.util.module_from_spec(spec)
spec.loader.exec_module(tables)

INDEX_BITS = 4
WEIGHT_BITS = 8
SAMPLE_BITS = 16
H_COLUMNS = {1: 256, 2: 128, 3: 64}
H_RATE = {1: 1 / 2, 2: 1 / 4, 3: 1 / 8}
IN_FLIGHT = {1: 1880, 2: 512, 3: 128}


def claims(per_tick, bits):
    words = per_tick * bits / 64
    count = max(1, math.ceil(tables.TABLE_TICKS * words))
    return 1 << (count - 1).bit_length()


# free words and slots
free = {}
print("store  free words  free bits  free slots")
for store in tables.STORES:
    _, _, used = tables.assign_regions(store)
    seen = tables.verify(store, tables.assign_phases(store))
    words = (tables.MACRO_WORDS - used) * store["macros"]
    slots = tables.TABLE_TICKS * store["macros"] - len(seen)
    free[store["name"]] = (words, slots)
    print(f"{store['name']:5s}  {words:10d}  {words * 64:9d}  {slots:10d}")

spare = [name for name, (words, _) in free.items() if words]
free_bits = sum(free[name][0] * 64 for name in spare)
free_slots = sum(free[name][1] for name in spare)
print(f"stores with free words: {', '.join(spare)}; {free_bits} bits, {free_slots} slots")
print()

# carry the forward's weights
flight = sum(IN_FLIGHT.values())
print(f"carry 8-bit weights: {flight} details in flight, {flight * WEIGHT_BITS} bits")

# rebuild the unmodified H columns
rows = sum(H_COLUMNS.values())
print(f"rebuild, 8-bit weight rows: {rows * SAMPLE_BITS + rows * WEIGHT_BITS} bits")
print(f"rebuild, two sample rows: {2 * rows * SAMPLE_BITS} bits")

# rebuild with 4-bit index rows, the replay served by a second sample reader or an index row
print("rebuild, 4-bit index rows; replay row by index at levels:")
for size in range(4):
    for levels in itertools.combinations(H_COLUMNS, size):
        bits = slots = 0
        for level, columns in H_COLUMNS.items():
            rate = H_RATE[level]
            bits += columns * (SAMPLE_BITS + INDEX_BITS)
            slots += 2 * claims(rate, SAMPLE_BITS) + 2 * claims(rate, INDEX_BITS)
            if level in levels:
                bits += columns * INDEX_BITS
                slots += 2 * claims(rate, INDEX_BITS)
            else:
                slots += claims(rate, SAMPLE_BITS)
        fits = bits <= free_bits and slots <= free_slots
        named = ", ".join(map(str, levels)) or "none"
        print(f"  {named:8s} {bits:6d} bits, {slots:3d} slots: {'fits' if fits else 'over'}")

# carry the forward's 4-bit indices through a FIFO a level
words = {level: math.ceil(count * INDEX_BITS / 64) for level, count in IN_FLIGHT.items()}
slots = sum(2 * claims(H_RATE[level], INDEX_BITS) for level in IN_FLIGHT)
print(f"carry 4-bit indices: {flight * INDEX_BITS} bits, FIFO words "
      f"{', '.join(str(words[level]) for level in words)} ({sum(words.values())} of "
      f"{free_bits // 64}), at least {slots} slots")

# one placement of the FIFOs: level 1 split over the two row stores with free words
left = {name: free[name][0] for name in spare}
level_one = words[1]
placed = [("L1F", 1, min(level_one, left["L1F"]))]
placed.append(("L23", 1, level_one - placed[0][2]))
placed += [("WT", 2, words[2]), ("L23", 3, words[3])]
for name, level, count in placed:
    left[name] -= count
print("placement: " + ", ".join(f"level {level} {count} words in {name}" for name, level, count in placed)
      + "; words left " + ", ".join(f"{name} {count}" for name, count in left.items()))
