#!/usr/bin/env python3
# ==============================================================================
# spr_frame_vectors.py: whole-block stream vectors from the model
# ==============================================================================
"""Write stream vectors for spr_frame_tb.sv.

The file starts with the number of register writes and the writes (address,
data), which the bench performs before the stream, and the number of reads
and the reads (address, expected data), which it performs after. Then every
line is one pclk edge: in_valid, in_sol, in_sof, in_data, then the expected
outputs launched by that edge (mask, out_valid, out_sol, out_eol, out_sof,
out_data, data mask), in hexadecimal. A mask of 0 marks an unspecified
output.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import spr_registers as registers  # noqa: E402
import spr_stream  # noqa: E402
from spr_stream import IDLE_INPUT, PIPELINE_CYCLES, Access, frame_cycles, line_period  # noqa: E402

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Frames as (width, height, cadence, blanking, vertical gap), and the settings
CASES = {
    "full_w4":      ([(4, 4, 1, 8, 0), (4, 3, 1, 8, 0)], "reset"),
    "half_w4":      ([(4, 3, 2, 8, 0), (4, 2, 2, 8, 0)], "reset"),
    "full_w6":      ([(6, 5, 1, 8, 0), (6, 4, 1, 11, 3)], "random"),
    "half_w6":      ([(6, 4, 2, 8, 0), (6, 3, 2, 9, 0)], "random"),
    "full_wide":    ([(42, 6, 1, 8, 0), (40, 5, 1, 15, 7)], "random"),
    "half_wide":    ([(40, 5, 2, 8, 0), (42, 4, 2, 8, 0)], "random"),
    "rate_change":  ([(6, 3, 1, 8, 0), (6, 3, 2, 8, 0), (8, 2, 1, 8, 0)], "random"),
    "full_1440":    ([(1440, 3, 1, 8, 0)], "reset"),
}

# Contract errors: a good frame, a broken one (W = 6, H = 4, cadence,
# and the change made to it), then a good frame that must come out whole.
ERROR_CASES = {
    "error_sof_without_sol":  (1, "sof_without_sol"),
    "error_sol_missing":      (1, "sol_missing"),
    "error_no_sol":           (2, "no_sol"),
    "error_off_slot":         (2, "off_slot"),
    "error_short_line":       (1, "short_line"),
    "error_long_line":        (2, "long_line"),
    "error_one_pair":         (1, "one_pair"),
    "error_cadence":          (1, "cadence"),
    "error_early_line":       (1, "early_line"),
    "error_blanking":         (2, "blanking"),
    "error_late_line":        (1, "late_line"),
    "error_sof_early":        (1, "sof_early"),
    "error_frame_short":      (2, "frame_short"),
}

READS = (registers.STATUS, registers.WIDTH, registers.PERIOD, registers.HEIGHT, registers.ID)

LEAD = 4


def random_settings(generator, segments):
    """Register writes of one random, complete set of settings."""
    writes = [(registers.PHASE, generator.randrange(2))]
    writes.append((registers.DETECT_THRESHOLD, generator.randrange(0, 400)))
    writes.append((registers.DETECT_GAIN, generator.randrange(256)))
    writes.append((registers.EDGE_THRESHOLD, generator.randrange(0, 2048)))

    decode = sorted(generator.randrange(4096) for _ in range(segments))
    decode.append(generator.randrange(decode[-1], 8192))
    encode = sorted(generator.randrange(1024) for _ in range(segments))
    encode.append(generator.randrange(encode[-1], 2048))
    writes += [(registers.DECODE_KNOT + k, knot) for k, knot in enumerate(decode)]
    writes += [(registers.ENCODE_KNOT + k, knot) for k, knot in enumerate(encode)]

    for base, _, _ in registers.WEIGHT_BASES:
        writes += [(base + n, generator.randrange(-64, 64) & 0x7F) for n in range(9)]
    return writes


def random_image(generator, width, height):
    image = []
    for _ in range(height):
        line = []
        for _ in range(width):
            if generator.random() < 0.2:
                level = generator.choice((0, 255))
                line.append((level, level, level))
            else:
                line.append(tuple(generator.randrange(256) for _ in range(3)))
        image.append(line)
    return image


def case_cycles(frames, generator):
    cycles = [IDLE_INPUT] * LEAD
    for width, height, cadence, blanking, gap in frames:
        image = random_image(generator, width, height)
        cycles += frame_cycles(image, cadence, blanking)
        period = line_period(width // 2, cadence, blanking)
        cycles += [IDLE_INPUT] * (period + PIPELINE_CYCLES + gap)
    return cycles


def line_starts(cycles):
    return [edge for edge, cycle in enumerate(cycles) if cycle.valid and cycle.sol]


def broken_frame(kind, cadence, generator):
    """Cycles of a W = 6, H = 4 frame with one contract error, and the tail."""
    width, height, blanking = 6, 4, 8
    period = line_period(width // 2, cadence, blanking)
    cycles = frame_cycles(random_image(generator, width, height), cadence, blanking)
    starts = line_starts(cycles)
    tail = [IDLE_INPUT] * (period + PIPELINE_CYCLES)
    second = starts[2]

    if kind == "sof_without_sol":
        cycles[second] = cycles[second]._replace(sof=1, sol=0)
    elif kind == "sol_missing":
        cycles[second - 3] = cycles[second + cadence]
    elif kind == "no_sol":
        cycles[second] = cycles[second]._replace(sol=0)
    elif kind == "off_slot":
        cycles[second + 3] = cycles[second + 4]
        cycles[second + 4] = IDLE_INPUT
    elif kind == "short_line":
        cycles[second + 2 * cadence] = IDLE_INPUT
    elif kind == "long_line":
        cycles[second + 3 * cadence] = cycles[second + cadence]
    elif kind == "one_pair":
        for edge in range(starts[0] + 1, starts[1]):
            cycles[edge] = IDLE_INPUT
    elif kind == "cadence":
        line = [cycles[second + pair] for pair in range(3)]
        for pair in range(3):
            cycles[second + pair] = IDLE_INPUT
        for pair in range(3):
            cycles[second + 2 * pair] = line[pair]
    elif kind == "early_line":
        cycles[second - 1:second + 3] = cycles[second:second + 3] + [IDLE_INPUT]
    elif kind == "blanking":
        cycles = frame_cycles(random_image(generator, width, height), cadence, 7)
    elif kind == "late_line":
        last = starts[-1]
        cycles = cycles[:last] + [IDLE_INPUT] + cycles[last:]
    elif kind == "sof_early":
        tail = tail[:-1]
    elif kind == "frame_short":
        cycles = cycles[:starts[1]]
    return cycles + tail


def error_cycles(cadence, kind, generator):
    cycles = [IDLE_INPUT] * LEAD
    for _ in range(2):
        cycles += frame_cycles(random_image(generator, 6, 3), cadence, 8)
        cycles += [IDLE_INPUT] * (line_period(3, cadence, 8) + PIPELINE_CYCLES)
        if len(cycles) > 100:
            break
        cycles += broken_frame(kind, cadence, generator)
    return cycles


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def write_case(path, cycles, writes, segments):
    cycles = [IDLE_INPUT] * len(writes) + cycles + [IDLE_INPUT] * len(READS)
    accesses = [Access(index, 1, address, data) for index, (address, data) in enumerate(writes)]
    read_start = len(cycles) - len(READS)
    accesses += [Access(read_start + index, 0, address, 0) for index, address in enumerate(READS)]
    result = spr_stream.simulate(cycles, accesses, segments=segments)

    with path.open("w") as output:
        output.write(f"{len(writes):x}\n")
        for address, data in writes:
            output.write(f"{address:02x} {data:04x}\n")
        output.write(f"{len(READS):x}\n")
        for address, data in zip(READS, result.reads[len(writes):]):
            output.write(f"{address:02x} {data:04x}\n")
        for cycle, expected in zip(cycles, result.outputs):
            fields = f"{cycle.valid:x} {cycle.sol:x} {cycle.sof:x} {cycle.data:012x}"
            if expected is None:
                fields += " 0 0 0 0 0 0000000000 0"
            else:
                known = expected.data is not None
                data = expected.data if known else 0
                fields += (f" 1 {expected.valid:x} {expected.sol:x} {expected.eol:x} {expected.sof:x}"
                           f" {data:010x} {int(known):x}")
            output.write(fields + "\n")
    pairs = sum(1 for expected in result.outputs if expected is not None and expected.valid)
    return len(cycles), pairs, result.error_names()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--segments", type=int, choices=(16, 8), default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", action="append", choices=sorted(CASES) + sorted(ERROR_CASES), help="default: every case")
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()

    arguments.folder.mkdir(parents=True, exist_ok=True)
    names = arguments.case or list(CASES) + list(ERROR_CASES)
    for name in names:
        generator = random.Random(arguments.seed)
        if name in CASES:
            frames, settings = CASES[name]
            writes = random_settings(generator, arguments.segments) if settings == "random" else []
            cycles = case_cycles(frames, generator)
        else:
            cadence, kind = ERROR_CASES[name]
            writes = []
            cycles = error_cycles(cadence, kind, generator)
        path = arguments.folder / f"{name}.vec"
        length, pairs, errors = write_case(path, cycles, writes, arguments.segments)
        flagged = " ".join(sorted({error for _, error in errors})) or "no errors"
        print(f"{path}: {length} cycles, {pairs} output pairs, {flagged}")


if __name__ == "__main__":
    main()
