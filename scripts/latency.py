#!/usr/bin/env python3
# ==============================================================================
# latency.py: pixel latency from the workload run
# ==============================================================================
"""Pixel latency of the workload run against one line period plus 14 cycles.

The bench prints 'FIGURE latency_cycles N' and 'FIGURE line_period_cycles LP',
with N counted from the edge that samples a pair to the edge that launches it.
"""

import argparse
import re
import sys
from pathlib import Path

BOUND_OVER_LINE = 14
PLANNED_OVER_LINE = 12


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("log", type=Path, nargs="+", help="bench logs of the workload run")
    parser.add_argument("--width", type=int, help="line width in pixels that the workload must stream, at least")
    args = parser.parse_args()

    latencies = []
    periods = []
    widths = []
    for log in args.log:
        if not log.is_file():
            print(f"latency: FAIL: {log} is missing")
            return 1
        text = log.read_text(errors="replace")
        if "BENCH PASS" not in text:
            print(f"latency: FAIL: {log} has no BENCH PASS")
            return 1
        latencies += [int(value) for value in re.findall(r"^FIGURE latency_cycles (\d+)\s*$", text, re.M)]
        periods += [int(value) for value in re.findall(r"^FIGURE line_period_cycles (\d+)\s*$", text, re.M)]
        widths += [int(value) for value in re.findall(r"^FIGURE line_width_pixels (\d+)\s*$", text, re.M)]

    if not latencies or not periods:
        print("latency: FAIL: no 'FIGURE latency_cycles' or 'FIGURE line_period_cycles' line")
        return 1
    if len(set(periods)) != 1:
        print(f"latency: FAIL: the line period varies ({sorted(set(periods))})")
        return 1
    line_period = periods[0]
    if args.width is not None:
        print(f"line_width_pixels   {' '.join(str(width) for width in sorted(set(widths))) or 'not printed'}")
        if not widths or min(widths) < args.width:
            print(f"latency: FAIL: the workload's lines are not {args.width} pixels or wider")
            return 1
    print(f"line_period_cycles  {line_period}")
    print(f"latency_cycles      {min(latencies)} to {max(latencies)} over {len(latencies)} rows")
    print(f"latency_over_line   {max(latencies) - line_period}")
    if len(set(latencies)) != 1:
        print("latency: FAIL: the latency is not fixed")
        return 1
    if latencies[0] > line_period + BOUND_OVER_LINE:
        print(f"latency: FAIL: {latencies[0]} cycles exceeds LP + {BOUND_OVER_LINE}")
        return 1
    note = "" if latencies[0] == line_period + PLANNED_OVER_LINE else f", not the planned LP + {PLANNED_OVER_LINE}"
    print(f"latency: PASS: LP + {latencies[0] - line_period}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
