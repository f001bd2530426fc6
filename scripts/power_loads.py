#!/usr/bin/env python3
# ==============================================================================
# power_loads.py: standard-cell power at full, half and idle load
# ==============================================================================
"""Standard-cell power of the final layout at full, half-rate and idle load."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LOADS = [
    ("full", "test=workload"),
    ("half", "test=half_rate"),
    ("idle", "test=idle"),
]
LIMITS = {"idle": 15.0, "half": 60.0}

SRAM_CELL = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM_CELL}_typ_1p20V_25C.lib"
READ_WHEN = "A_MEN & !A_WEN & A_REN"
WRITE_WHEN = "A_MEN & A_WEN & !A_REN"


def clock_energies(liberty):
    """Rising-edge energy of A_CLK (pJ) for each of its when-conditions."""
    text = Path(liberty).read_text()
    start = text.find("pin(A_CLK)")
    end = text.find("bus(A_DIN)", start)
    if start < 0 or end < 0:
        raise ValueError(f"{liberty}: no A_CLK pin")
    energies = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE]+)\)',
                                  text[start:end]):
        energies[" ".join(when.split())] = float(value)
    for when in (READ_WHEN, WRITE_WHEN):
        if when not in energies:
            raise ValueError(f"{liberty}: no A_CLK energy for '{when}'")
    return energies


def sram_access_power(activity_tcl, energies):
    """SRAM power from the share of cycles with a read and with a write.

    Each enable is a register output that holds for a whole cycle, so its
    duty is the share of clock edges that perform that access. A read and a
    write never meet, which the duties must show.
    """
    pins = {}
    pattern = re.compile(r'set "::so::activity\((.+)\.(A_CLK|A_MEN|A_WEN|A_REN)\)" \{(\S+) (\S+)\}')
    for line in Path(activity_tcl).read_text().splitlines():
        found = pattern.match(line)
        if found:
            name = found.group(1).replace("\\", "")
            pins.setdefault(name, {})[found.group(2)] = (float(found.group(3)), float(found.group(4)))
    macros = {}
    for name, duty in sorted(pins.items()):
        if set(duty) != {"A_CLK", "A_MEN", "A_WEN", "A_REN"}:
            raise ValueError(f"{activity_tcl}: {name} lacks the activity of {sorted({'A_CLK', 'A_MEN', 'A_WEN', 'A_REN'} - set(duty))}")
        clock_hz = duty["A_CLK"][0] / 2
        reads, writes, enabled = duty["A_REN"][1], duty["A_WEN"][1], duty["A_MEN"][1]
        if abs(enabled - reads - writes) > 1e-3:
            raise ValueError(f"{name}: enable duty {enabled:.4f} is not read {reads:.4f} plus write {writes:.4f}")
        macros[name] = {
            "clock_hz": clock_hz,
            "read_share": reads,
            "write_share": writes,
            "mw": clock_hz * (reads * energies[READ_WHEN] + writes * energies[WRITE_WHEN]) * 1e-12 * 1e3,
        }
    return macros


def power_figures(report):
    """Figures of a passed power check from report.json."""
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise ValueError(f"the power check is {status or 'missing'}")
    return {key: float(value) for key, value in report.get("figures", {}).items()
            if key.endswith("_mw") or key == "workload_ns"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", default="signoff/spr.toml")
    parser.add_argument("--out", type=Path, default=Path("build/scripts/power"))
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each power run")
    parser.add_argument("--cores", type=int, default=4, help="cores for each power run")
    args = parser.parse_args()

    try:
        energies = clock_energies(SRAM_LIBERTY)
    except (OSError, ValueError) as error:
        print(f"power_loads: FAIL: {error}")
        return 1
    print(f"SRAM clock energy per read {energies[READ_WHEN]} pJ, per write {energies[WRITE_WHEN]} pJ ({SRAM_LIBERTY.name})")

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

        # The power engine weighs the SRAM's clock energies by the product of
        # the enables' probabilities, as if they were independent, which
        # underrates a macro that reads or writes on most cycles.
        try:
            macros = sram_access_power(out / "activity" / "activity.tcl", energies)
        except (OSError, ValueError) as error:
            print(f"power_loads: FAIL: no SRAM access counts for {load} load: {error}")
            return 1
        if len(macros) != 6:
            print(f"power_loads: FAIL: {len(macros)} SRAMs in the activity of the {load} load, not 6")
            return 1
        access_mw = sum(macro["mw"] for macro in macros.values())
        first = next(iter(macros.values()))
        cycles = figures.get("workload_ns", 0.0) * 1e-9 * first["clock_hz"]
        print(f"{load:5s} sram_access_mw {access_mw:9.3f}  over {cycles:.0f} cycles, first macro "
              f"{first['read_share'] * cycles:.0f} reads and {first['write_share'] * cycles:.0f} writes  "
              f"total_by_access_mw {cell_mw[load] + access_mw:9.3f}")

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
