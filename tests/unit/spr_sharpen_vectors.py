#!/usr/bin/env python3
# ==============================================================================
# spr_sharpen_vectors.py: sharpen, blend and clamp vectors from the model
# ==============================================================================
"""Write sharpening vectors for spr_sharpen_tb.sv.

Every line holds DETECT_THRESHOLD, DETECT_GAIN, EDGE_THRESHOLD, the weights
S[0..8] (7-bit two's complement), the window V[0..8], the greens G[0..8], the
area and the expected result, in hexadecimal. The three settings change only
from one group of vectors to the next.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import spr_model  # noqa: E402

GROUPS = 800
GROUP_SIZE = 50
WEIGHT_MIN = -64
WEIGHT_MAX = 63
VALUE_MAX = 4095


def random_settings(generator):
    detect_threshold = generator.choice((0, generator.randrange(512), generator.randrange(VALUE_MAX + 1)))
    detect_gain = generator.choice((0, 16, 255, generator.randrange(256)))
    edge_threshold = generator.choice((0, VALUE_MAX, generator.randrange(1024), generator.randrange(VALUE_MAX + 1)))
    return detect_threshold, detect_gain, edge_threshold


def random_weights(generator):
    if generator.random() < 0.5:
        return list(generator.choice(spr_model.RESET_SHARP + spr_model.RESET_AREA))
    return [generator.randint(WEIGHT_MIN, WEIGHT_MAX) for _ in range(9)]


def random_plane(generator):
    """Nine values: uniform, smooth, or split by an edge."""
    kind = generator.randrange(3)
    if kind == 0:
        return [generator.randrange(VALUE_MAX + 1) for _ in range(9)]
    if kind == 1:
        base = generator.randrange(VALUE_MAX + 1)
        spread = generator.choice((4, 64, 512))
        return [spr_model.clamp(base + generator.randint(-spread, spread), 0, VALUE_MAX) for _ in range(9)]
    dark = generator.randrange(VALUE_MAX + 1)
    bright = generator.randrange(VALUE_MAX + 1)
    split = generator.choice(((0, 1, 2), (0, 3, 6), (0, 1, 3), (5, 7, 8)))
    return [dark if n in split else bright for n in range(9)]


def random_area(window, generator):
    if generator.random() < 0.5:
        return spr_model.area_filter(generator.choice(spr_model.RESET_AREA), window)
    return generator.randrange(VALUE_MAX + 1)


def expected(settings, weights, window, greens, area):
    detect_threshold, detect_gain, edge_threshold = settings
    sharp = spr_model.sharpen_kernel(weights, window)
    grad = spr_model.gradient(greens)
    blend_alpha = spr_model.alpha(grad, detect_threshold, detect_gain)
    blend = spr_model.blend(area, sharp, blend_alpha)
    return spr_model.fringe_clamp(blend, greens, grad, edge_threshold)


def corner_cases(generator):
    extremes = ((0, 255, 0), (0, 0, VALUE_MAX), (VALUE_MAX, 255, VALUE_MAX), (0, 255, VALUE_MAX), (64, 16, 1024))
    for settings in extremes:
        for weight in (WEIGHT_MIN, WEIGHT_MAX):
            for value in (0, VALUE_MAX):
                for area in (0, VALUE_MAX):
                    for greens in ([0] * 9, [VALUE_MAX] * 9, random_plane(generator)):
                        yield settings, [weight] * 9, [value] * 9, greens, area
        for _ in range(GROUP_SIZE):
            yield settings, random_weights(generator), random_plane(generator), random_plane(generator), generator.randrange(VALUE_MAX + 1)


def random_cases(generator):
    for _ in range(GROUPS):
        settings = random_settings(generator)
        for _ in range(GROUP_SIZE):
            window = random_plane(generator)
            yield settings, random_weights(generator), window, random_plane(generator), random_area(window, generator)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    count = 0
    with arguments.output.open("w") as output:
        for case in list(corner_cases(generator)) + list(random_cases(generator)):
            settings, weights, window, greens, area = case
            result = expected(*case)
            fields = [f"{settings[0]:03x}", f"{settings[1]:02x}", f"{settings[2]:03x}"]
            fields += [f"{weight & 0x7F:02x}" for weight in weights]
            fields += [f"{value:03x}" for value in window + greens]
            fields += [f"{area:03x}", f"{result:03x}"]
            output.write(" ".join(fields) + "\n")
            count += 1
    print(f"{arguments.output}: {count} vectors")


if __name__ == "__main__":
    main()
