#!/usr/bin/env python3
# ==============================================================================
# spr_engamma_vectors.py: encoder vectors from the reference model
# ==============================================================================
"""Write encoder vectors for spr_engamma_tb.sv.

Every line holds the knots E[0..SEGMENTS], the linear value and the expected
code, in hexadecimal. Every linear value is encoded with each knot set.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import spr_model  # noqa: E402

RANDOM_SETS = 8


def knot_sets(segments, generator):
    last = segments
    sets = [
        list(spr_model.RESET_ENCODE_KNOTS[segments]),
        spr_model.ideal_encode_knots(segments),
        [1023] * segments + [2047],
        [0 if k % 2 else 1023 for k in range(segments)] + [0 if last % 2 else 2047],
        [1023 if k % 2 else 0 for k in range(segments)] + [2047 if last % 2 else 0],
    ]

    # monotonic curves, then arbitrary ones
    for _ in range(RANDOM_SETS // 2):
        points = sorted(generator.randrange(1024) for _ in range(segments))
        sets.append(points + [generator.randrange(points[-1], 2048)])
    for _ in range(RANDOM_SETS - RANDOM_SETS // 2):
        sets.append([generator.randrange(1024) for _ in range(segments)] + [generator.randrange(2048)])
    return sets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--segments", type=int, choices=(16, 8), default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    count = 0
    with arguments.output.open("w") as output:
        for knots in knot_sets(arguments.segments, generator):
            fields = " ".join(f"{knot:03x}" for knot in knots)
            for linear in range(4096):
                code = spr_model.encode(linear, knots, arguments.segments)
                output.write(f"{fields} {linear:03x} {code:03x}\n")
                count += 1
    print(f"{arguments.output}: {count} vectors")


if __name__ == "__main__":
    main()
