#!/usr/bin/env python3
# ============================================================================
# propagate_vectors.py : beats and expected states for the propagation bench
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import final_trial as ft  # noqa: E402
import hrc_model as hrc   # noqa: E402

BEATS  = 24
QUADS  = 2 * BEATS
ROWS   = 12
GRIDS  = 60


def dome(rng):
    """Quad luminance of one grid, as the window sees it, and its clip level."""
    threshold = rng.choice((1024, 1500, 2048, 3000, 3800))
    clip = 16 * math.log2(threshold)
    centre_x = rng.uniform(8, QUADS - 4)
    centre_q = rng.uniform(2, ROWS)
    radius = rng.uniform(1.5, 12)
    slope = rng.choice((0.5, 1, 2, 3, 5, 8, 12))
    stretch = rng.uniform(0.3, 3)
    levels = []
    for q in range(ROWS):
        row = []
        for x in range(QUADS):
            distance = math.hypot((x - centre_x) / stretch, q - centre_q)
            value = ft.raw_value(clip + slope * (radius - distance) + rng.uniform(-2, 2))
            row.append(None if value >= threshold else hrc.log2q(value))
        levels.append(row)
    return levels, hrc.log2q(threshold)


def down_slope(levels, q, x):
    if q == 0 or levels[q][x] is None or levels[q - 1][x] is None:
        return 0
    return ft.clamp(ft.QUARTERS * (levels[q][x] - levels[q - 1][x]), 0, ft.GRADIENT_LIMIT)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Vectors of the gradient and gain loop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=0,
                        help="spoil the expected gain of every Nth beat")
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    form = ft.fields_form()
    beat_count = 0
    for _ in range(GRIDS):
        levels, clip = dome(rng)
        decay = rng.choice((0, 1, 1, 2, 3))
        states = ft.propagate(levels, clip, decay, form)
        for q in range(ROWS):
            for b in range(BEATS):
                fields = [int(q == 0), int(b == BEATS - 1), b, decay, clip]
                for x in (2 * b, 2 * b + 1):
                    level = levels[q][x]
                    above = states[q - 1][x] if q > 0 else ft.ZERO
                    fields += [0 if level is None else level, int(level is not None),
                               down_slope(levels, q, x), above.gradient, above.gain]
                for x in (2 * b, 2 * b + 1):
                    gain = states[q][x].gain
                    if arguments.corrupt and beat_count % arguments.corrupt == 0:
                        gain ^= 1
                    fields += [states[q][x].gradient, gain]
                print(" ".join(f"{value:x}" for value in fields))
                beat_count += 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
