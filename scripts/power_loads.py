#!/usr/bin/env python3
# ==============================================================================
# power_loads.py: standard-cell power at full, half and idle load
# ==============================================================================
"""Standard-cell power of the final layout at full, half-rate and idle load."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

LOADS = [
    ("full", "test=workload"),
    ("half", "test=half_rate"),
    ("idle", "test=idle"),
]
LIMITS = {"idle": 15.0, "half": 60.0}


def power_figures(report):
    """Figures of a passed power check from report.json."""
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise ValueError(f"the power check is {status or 'missing'}")
    return {key: float(value) for key, value in report.get("figures", {}).items() if key.endswith("_mw")}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", default="signoff/spr.toml")
    parser.add_argument("--out", type=Path, default=Path("build/scripts/power"))
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each power run")
    parser.add_argument("--cores", type=int, default=4, help="cores for each power run")
    args = parser.parse_args()

    cell_mw = {}
    for load, run in LOADS:
        out = args.out / load
        # The configuration selects the bench run through its [vars] entry power_run
        if not args.reuse:
            command = ["signoff", "run", args.config, "--only", "power", "-j", str(args.cores),
                       "-D", f"power_run={run}",
                       "--out", str(out)]
            print("power_loads:", " ".join(command), flush=True)
            try:
                status = subprocess.run(command, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                print(f"power_loads: FAIL: the {load} run took over {args.timeout} s")
                return 1
            if status != 0:
                print(f"power_loads: FAIL: the {load} run ended with exit {status}")
                return 1
        report = out / "report.json"
        try:
            figures = power_figures(json.loads(report.read_text()))
        except (OSError, ValueError, AttributeError) as error:
            print(f"power_loads: FAIL: no power figures for {load} load: {error}")
            return 1
        if "power_mw" not in figures or figures["power_mw"] <= 0:
            print(f"power_loads: FAIL: {report} has no power_mw")
            return 1
        # Standard-cell power leaves out the SRAMs (and pads, which the block has none of)
        cell_mw[load] = figures["power_mw"] - figures.get("macro_power_mw", 0.0) - figures.get("pad_power_mw", 0.0)
        print(f"{load:5s} {run:15s} power_mw {figures['power_mw']:9.3f}  "
              f"macro_power_mw {figures.get('macro_power_mw', 0.0):9.3f}  cell_power_mw {cell_mw[load]:9.3f}")

    failed = False
    for load, limit in LIMITS.items():
        percent = 100.0 * cell_mw[load] / cell_mw["full"]
        verdict = "ok" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{load}_over_full_pct {percent:6.1f}  limit {limit:4.0f}  {verdict}")
    if failed:
        print("power_loads: FAIL")
        return 1
    print("power_loads: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
