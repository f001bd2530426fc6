#!/usr/bin/env python3
# ==============================================================================
# reset_xcheck.py: four-state reset check on RTL and netlist
# ==============================================================================
"""Four-state check that no control output is unknown after both resets."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "reset_xcheck_tb.sv"
SIMULATE = os.environ.get("SIMULATE", "tools/simulate.sh")
OUTPUTS = ["out_valid", "out_sol", "out_eol", "out_sof", "reg_ack"]


def bench_for(top, out):
    """The bench itself for spr, or a copy that instantiates another top."""
    if top == "spr":
        return BENCH
    text = BENCH.read_text()
    if text.count("    spr dut (") != 1:
        raise ValueError(f"{BENCH.name} has no single instance of spr")
    out.mkdir(parents=True, exist_ok=True)
    copy = out / f"reset_xcheck_{top}_tb.sv"
    copy.write_text(text.replace("    spr dut (", f"    {top} dut ("))
    return copy


def run(name, sources, out, timeout, bench=BENCH):
    out.mkdir(parents=True, exist_ok=True)
    log = out / f"{name}.log"
    missing = [str(source) for source in sources if not Path(source).is_file()]
    if missing:
        print(f"{name:8s} FAIL: missing {', '.join(missing[:3])}")
        return False
    command = [SIMULATE, "--cells", "--timeout", str(timeout), "reset_xcheck_tb", str(log), str(bench)]
    status = subprocess.run(command + [str(source) for source in sources]).returncode
    text = log.read_text(errors="replace") if log.is_file() else ""
    results = {match[0]: (int(match[1]), int(match[2]))
               for match in re.findall(r"^XCHECK (\w+) samples (\d+) unknown (\d+)", text, re.M)}
    if status != 0 or "RESET XCHECK DONE" not in text or set(results) != set(OUTPUTS):
        print(f"{name:8s} FAIL: the simulation gave no result (exit {status}); see {log}")
        print("\n".join(text.splitlines()[-8:]))
        return False
    passed = True
    for output in OUTPUTS:
        samples, unknown = results[output]
        verdict = "ok" if unknown == 0 and samples > 0 else "FAIL"
        passed &= verdict == "ok"
        print(f"{name:8s} {output:10s} samples {samples:4d}  unknown {unknown:4d}  {verdict}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"),
                        help="RTL file list; --no-rtl skips the RTL run")
    parser.add_argument("--no-rtl", action="store_true")
    parser.add_argument("--rtl", nargs="+", type=Path, help="RTL files in place of design.json's")
    parser.add_argument("--netlist", action="append", type=Path, default=[])
    parser.add_argument("--out", type=Path, default=Path("build/scripts/reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--top", default="spr", help="module that the bench instantiates")
    args = parser.parse_args()

    try:
        bench = bench_for(args.top, args.out)
    except (OSError, ValueError) as error:
        print(f"reset_xcheck: FAIL: {error}")
        return 1

    runs = []
    if not args.no_rtl:
        if args.rtl:
            sources = args.rtl
        else:
            try:
                sources = [Path(name) for name in json.loads(args.design.read_text())["files"]]
            except (OSError, ValueError, KeyError) as error:
                print(f"reset_xcheck: FAIL: cannot read the RTL list: {error}")
                return 1
        runs.append(("rtl", sources))
    for index, netlist in enumerate(args.netlist):
        runs.append((f"netlist{index}" if len(args.netlist) > 1 else "netlist", [netlist]))
    if not runs:
        print("reset_xcheck: FAIL: nothing to simulate")
        return 1

    failed = [name for name, sources in runs if not run(name, sources, args.out, args.timeout, bench)]
    if failed:
        print(f"reset_xcheck: FAIL: {', '.join(failed)}")
        return 1
    print(f"reset_xcheck: PASS: no control output unknown after reset ({len(runs)} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
