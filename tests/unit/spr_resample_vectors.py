#!/usr/bin/env python3
# ==============================================================================
# spr_resample_vectors.py: area filter vectors from the reference model
# ==============================================================================
"""Write area filter vectors for spr_resample_tb.sv.

Every line holds the weights A[0..8] (7-bit two's complement), the window
V[0..8] and the expected area, in hexadecimal.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import spr_model  # noqa: E402

RANDOM_VECTORS = 40000
WEIGHT_MIN = -64
WEIGHT_MAX = 63
VALUE_MAX = 4095


def random_weights(generator):
    return [generator.randint(WEIGHT_MIN, WEIGHT_MAX) for _ in range(9)]


def unity_weights(generator):
    """Nine weights that sum to 32, as a programmed filter does."""
    weights = [generator.randint(-8, 12) for _ in range(8)]
    centre = 32 - sum(weights)
    while not WEIGHT_MIN <= centre <= WEIGHT_MAX:
        weights = [generator.randint(-8, 12) for _ in range(8)]
        centre = 32 - sum(weights)
    return weights[:4] + [centre] + weights[4:]


def random_window(generator):
    return [generator.randrange(VALUE_MAX + 1) for _ in range(9)]


def smooth_window(generator):
    base = generator.randrange(VALUE_MAX + 1)
    spread = generator.choice((2, 16, 256))
    return [spr_model.clamp(base + generator.randint(-spread, spread), 0, VALUE_MAX) for _ in range(9)]


def boundary_case(target, generator):
    """Weights and window whose full sum is exactly target."""
    while True:
        weights = [generator.randint(-8, 8) for _ in range(9)]
        window = random_window(generator)
        weights[3] = 1
        weights[4] = 32
        rest = sum(w * v for n, (w, v) in enumerate(zip(weights, window)) if n not in (3, 4))
        high, low = divmod(target - rest, 32)
        if 0 <= high <= VALUE_MAX:
            window[3] = low
            window[4] = high
            return weights, window


def cases(generator):
    # extremes of weights and values
    for weight in (WEIGHT_MIN, -1, 0, 1, WEIGHT_MAX):
        for value in (0, 1, VALUE_MAX):
            yield [weight] * 9, [value] * 9
        yield [weight] * 9, random_window(generator)
        yield random_weights(generator), [0] * 9
        yield random_weights(generator), [VALUE_MAX] * 9

    # one weight at a time, to fix the window order
    for position in range(9):
        for weight in (WEIGHT_MIN, 32, WEIGHT_MAX):
            weights = [0] * 9
            weights[position] = weight
            yield weights, random_window(generator)

    # reset weight sets
    for weights in spr_model.RESET_AREA + spr_model.RESET_SHARP:
        for _ in range(200):
            yield list(weights), random_window(generator)

    # rounding and saturation boundaries of the full sum
    targets = list(range(-48, 49)) + list(range(VALUE_MAX * 32 - 48, VALUE_MAX * 32 + 49))
    for _ in range(400):
        targets.append(generator.randrange(-2000, 140000) // 32 * 32 + generator.choice((15, 16, 17)))
    for target in targets:
        yield boundary_case(target, generator)

    # random and programmed filters
    for _ in range(RANDOM_VECTORS):
        yield random_weights(generator), random_window(generator)
    for _ in range(5000):
        yield unity_weights(generator), smooth_window(generator)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    count = 0
    with arguments.output.open("w") as output:
        for weights, window in cases(generator):
            area = spr_model.area_filter(weights, window)
            fields = [f"{weight & 0x7F:02x}" for weight in weights] + [f"{value:03x}" for value in window]
            output.write(" ".join(fields) + f" {area:03x}\n")
            count += 1
    print(f"{arguments.output}: {count} vectors")


if __name__ == "__main__":
    main()
