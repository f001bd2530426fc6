#!/usr/bin/env python3
# ==============================================================================
# spr_degamma_vectors.py: decoder vectors from the reference model
# ==============================================================================
"""Write decoder vectors for spr_degamma_tb.sv.

Every line holds the knots D[0..SEGMENTS], the code and the expected linear
value, in hexadecimal. Every code is decoded with each knot set.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import spr_model  # noqa: E402

RANDOM_SETS = 60


def knot_sets(segments, generator):
    last = segments
    sets = [
        list(spr_model.RESET_DECODE_KNOTS[segments]),
        spr_model.ideal_decode_knots(segments),
        [0] * (segments + 1),
        [4095] * segments + [8191],
        [4095] * segments + [0],
        [0] * segments + [8191],
        [0 if k % 2 else 4095 for k in range(segments)] + [0 if last % 2 else 8191],
        [4095 if k % 2 else 0 for k in range(segments)] + [8191 if last % 2 else 0],
    ]

    # monotonic curves, then arbitrary ones
    for _ in range(RANDOM_SETS // 2):
        points = sorted(generator.randrange(4096) for _ in range(segments))
        sets.append(points + [generator.randrange(points[-1], 8192)])
    for _ in range(RANDOM_SETS - RANDOM_SETS // 2):
        sets.append([generator.randrange(4096) for _ in range(segments)] + [generator.randrange(8192)])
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
            fields = " ".join(f"{knot:04x}" for knot in knots)
            for code in range(256):
                linear = spr_model.decode(code, knots, arguments.segments)
                output.write(f"{fields} {code:02x} {linear:03x}\n")
                count += 1
    print(f"{arguments.output}: {count} vectors")


if __name__ == "__main__":
    main()
