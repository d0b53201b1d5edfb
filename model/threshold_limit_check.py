#!/usr/bin/env python3
import argparse
import sys

import numpy as np

SCALE = [26214, 23302, 20560, 18396, 16384, 14564]
WIDTH = {2: 14, 3: 13, 4: 12, 5: 11}

parser = argparse.ArgumentParser(description="Compare the per-block limit with the multiply form of the zero test.")
parser.add_argument("--reciprocal-offset", type=int, default=0, help="add this to every reciprocal (a bad input that must fail)")
args = parser.parse_args()

offsets = np.arange(512, dtype=np.int64)
mismatches = 0
cases = 0

for qp in range(64):
    scale = SCALE[qp % 6]
    reciprocal = -(-(1 << 29) // scale) + args.reciprocal_offset
    limit_4x4 = ((512 - offsets) * reciprocal - 1) >> 11

    for log2_size, width in WIDTH.items():
        qbits = 14 + qp // 6 + 5 - log2_size

        # largest bound that passes B * f + (offset << (qbits - 9)) < 2^qbits
        exact = ((1 << qbits) - (offsets << (qbits - 9)) - 1) // scale
        limit = limit_4x4 >> (8 + log2_size - qp // 6)

        # only bounds below 2^W reach the compare
        ceiling = (1 << width) - 1
        exact = np.clip(exact, -1, ceiling)
        limit = np.clip(limit, -1, ceiling)
        mismatches += int((exact != limit).sum())
        cases += len(offsets)

print(f"{cases} cases (QP, offset, size), {mismatches} mismatches")
sys.exit(1 if mismatches else 0)
