#!/usr/bin/env python3
"""CORDIC unit vectors: in_x, in_y and the model's phase, one hex line each."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cpm_model import cordic_phase

LOW = -(1 << 23)
HIGH = (1 << 23) - 1


def edge_values():
    values = {0, 1, -1, 2, -2, 3, -3, HIGH, HIGH - 1, LOW, LOW + 1, LOW + 2}
    for bit in range(24):
        values.update({1 << bit, -(1 << bit), (1 << bit) - 1, -(1 << bit) + 1})
    return sorted(v for v in values if LOW <= v <= HIGH)


def vectors(count, seed):
    rng = random.Random(seed)
    edges = edge_values()

    # Every pair of edge values, then axes and diagonals at random sizes
    for x in edges:
        for y in edges:
            yield x, y
    for _ in range(2000):
        size = rng.randint(0, HIGH)
        sign_x = rng.choice((1, -1))
        sign_y = rng.choice((1, -1))
        yield rng.choice(((sign_x * size, 0), (0, sign_y * size), (sign_x * size, sign_y * size),
                          (sign_x * size, sign_y * (size + rng.randint(-2, 2)))))

    # Uniform words, then words of random length so that small vectors are common
    for index in range(count):
        if index % 2 == 0:
            yield rng.randint(LOW, HIGH), rng.randint(LOW, HIGH)
        else:
            bits_x = rng.randint(0, 23)
            bits_y = rng.randint(0, 23)
            yield (rng.randint(-(1 << bits_x), (1 << bits_x) - 1),
                   rng.randint(-(1 << bits_y), (1 << bits_y) - 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=30000, help="random vectors after the edge set")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = 0
    with open(args.out, "w") as out:
        for x, y in vectors(args.count, args.seed):
            x = max(LOW, min(HIGH, x))
            y = max(LOW, min(HIGH, y))
            out.write(f"{x & 0xFFFFFF:06x} {y & 0xFFFFFF:06x} {cordic_phase(x, y):04x}\n")
            lines += 1
    print(f"{lines} vectors in {args.out}")


if __name__ == "__main__":
    main()
