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
import tomllib
from pathlib import Path

LOADS = [
    ("full", "test=workload"),
    ("half", "test=half_rate"),
    ("idle", "test=idle"),
]
LIMITS = {"idle": 15.0, "half": 60.0}
# The steady runs point this [vars] entry at a file that holds their window
WINDOW_VAR = "power_window"

SRAM_CELL = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_PREFIX = "RM_IHPSG13_1P_"
SRAM_LIBRARIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM_COUNT = 6
READ_WHEN = "A_MEN & !A_WEN & A_REN"
WRITE_WHEN = "A_MEN & A_WEN & !A_REN"
ENABLES = ("A_MEN", "A_WEN", "A_REN")
# The configured macro_mw must stay within this share of what the engine
# leaves out at full load.
MACRO_MW_TOLERANCE = 0.02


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


def configuration(path):
    """A configuration and its includes, in the order read, with [vars] in the include names."""
    tables, variables = [], {}
    pending = [Path(path)]
    while pending:
        with open(pending.pop(), "rb") as stream:
            config = tomllib.load(stream)
        for name, value in config.get("vars", {}).items():
            variables.setdefault(name, str(value))
        include = config.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            name = re.sub(r"\$\{(\w+)\}|\$(\w+)", lambda found: variables.get(found[1] or found[2], found[0]), name)
            pending.append(Path(name))
        tables.append(config)
    return tables


def configured_sram(tables):
    """The line-buffer SRAM cell of the [[macro]] tables, 512x32 where none is named."""
    names = {macro.get("name") for config in tables for macro in config.get("macro", [])}
    names = sorted(name for name in names if name and name.startswith(SRAM_PREFIX))
    if len(names) > 1:
        raise ValueError(f"several SRAM cells: {' '.join(names)}")
    return names[0] if names else SRAM_CELL


def configured_macro_mw(tables, cell):
    """[power] macro_mw of the SRAM in a configuration and its includes."""
    return sum(float(config.get("power", {}).get("macro_mw", {}).get(cell, 0.0)) for config in tables)


def power_corner(report):
    """The corner that the power check names in its total."""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"\bcorner (\S+)$", item.get("text", "")) if item.get("name") == "total" else None
        if found:
            return found.group(1)
    raise ValueError("the power check names no corner")


def engine_share(duty, energies):
    """Clock energy a cycle (pJ) as the power engine weighs it.

    Each when-condition gets the product of the three enables' duties, as if
    they were independent.
    """
    total = 0.0
    for when, energy in energies.items():
        weight = 1.0
        for literal in when.split("&"):
            name = literal.strip().lstrip("!")
            weight *= 1.0 - duty[name][1] if literal.strip().startswith("!") else duty[name][1]
        total += weight * energy
    return total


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
        if set(duty) != {"A_CLK", *ENABLES}:
            raise ValueError(f"{activity_tcl}: {name} lacks the activity of {sorted({'A_CLK', *ENABLES} - set(duty))}")
        clock_hz = duty["A_CLK"][0] / 2
        reads, writes, enabled = duty["A_REN"][1], duty["A_WEN"][1], duty["A_MEN"][1]
        if abs(enabled - reads - writes) > 1e-3:
            raise ValueError(f"{name}: enable duty {enabled:.4f} is not read {reads:.4f} plus write {writes:.4f}")
        access_pj = reads * energies[READ_WHEN] + writes * energies[WRITE_WHEN]
        macros[name] = {
            "clock_hz": clock_hz,
            "read_share": reads,
            "write_share": writes,
            "mw": clock_hz * access_pj * 1e-9,
            "left_out_mw": clock_hz * (access_pj - engine_share(duty, energies)) * 1e-9,
        }
    return macros


def power_figures(report):
    """Figures of a passed power check from report.json."""
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise ValueError(f"the power check is {status or 'missing'}")
    return {key: float(value) for key, value in report.get("figures", {}).items()
            if key.endswith("_mw") or key == "workload_ns"}


def steady_windows(run_log):
    """The steady part of each frame of the workload, from what the bench prints.

    The bench takes power_from_ns just before it queues the first line, whose
    in_sof is driven at the next falling edge of pclk and sampled at the rising
    edge after that, so each window starts less than one period early. The
    frames follow at the spacing of their last checked pairs, which must be
    (lines + 1) x LP + 12 cycles.
    """
    text = Path(run_log).read_text()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    clock = re.search(r"\bpclk period ([0-9.]+) ns\b", text)
    frames = [(float(time), int(pairs))
              for time, pairs in re.findall(r"^([0-9.]+) ns: frame \S+: (\d+) pairs checked$", text, re.M)]
    missing = [name for name in ("power_from_ns", "power_to_ns", "line_period_cycles", "line_width_pixels")
               if name not in figures]
    if missing or not clock:
        raise ValueError(f"{run_log} prints no {' or '.join(missing or ['pclk period'])}")
    if len(frames) < 2 or len({pairs for _, pairs in frames}) != 1:
        raise ValueError(f"{run_log}: {len(frames)} frames checked, not two or more of one size")
    period_ns = float(clock.group(1))
    line_cycles = int(figures["line_period_cycles"])
    lines, rest = divmod(frames[0][1], int(figures["line_width_pixels"]) // 2)
    if rest or lines < 2:
        raise ValueError(f"{run_log}: {frames[0][1]} pairs a frame are not whole lines")

    frame_cycles = (lines + 1) * line_cycles + 12
    for (earlier, _), (later, _) in zip(frames, frames[1:]):
        spacing = (later - earlier) / period_ns
        if abs(spacing - frame_cycles) > 0.1:
            raise ValueError(f"{run_log}: frames {spacing:.1f} cycles apart, not {frame_cycles}")

    start_ns = figures["power_from_ns"]
    windows = []
    for frame in range(len(frames)):
        first = frame * frame_cycles + line_cycles + 12
        last = frame * frame_cycles + lines * line_cycles
        windows.append((round(start_ns + first * period_ns, 1), round(start_ns + last * period_ns, 1)))
    if windows[-1][1] > figures["power_to_ns"]:
        raise ValueError(f"{run_log}: the last steady window ends after power_to_ns {figures['power_to_ns']}")
    print(f"steady windows from power_from_ns {start_ns} with pclk {period_ns} ns: {len(frames)} frames of "
          f"{lines} lines, LP {line_cycles} cycles, {frame_cycles} cycles a frame, LP + 12 to {lines} x LP of each")
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", default="signoff/spr.toml")
    parser.add_argument("--out", type=Path, default=Path("build/scripts/power"))
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each power run")
    parser.add_argument("--cores", type=int, default=4, help="cores for each power run")
    parser.add_argument("--max-full-mw", type=float, help="limit of the standard-cell power at full load")
    parser.add_argument("--require-macro-mw", action="store_true",
                        help="fail when the configuration sets no macro_mw for its SRAM")
    parser.add_argument("--steady", action="store_true",
                        help="also measure the full load over the steady part of each frame")
    args = parser.parse_args()

    try:
        tables = configuration(args.config)
        sram = configured_sram(tables)
        macro_mw = configured_macro_mw(tables, sram)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power_loads: FAIL: {args.config}: {error}")
        return 1
    if args.steady and not any(WINDOW_VAR in config.get("vars", {}) for config in tables):
        print(f"power_loads: FAIL: {args.config} has no [vars] entry {WINDOW_VAR} for the steady window")
        return 1
    if sram != SRAM_CELL:
        print(f"SRAM cell {sram} from {args.config}")
    # macro_mw is a constant of the configuration, added to each SRAM in every
    # load, so it is taken out again with the engine's SRAM figure.
    constant_mw = SRAM_COUNT * macro_mw
    print(f"macro_mw {macro_mw:.3f} for each SRAM in {args.config}, {constant_mw:.3f} mW in every load")

    cell_mw, left_out_mw = {}, {}
    corner, energies = None, None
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
            results = json.loads(report.read_text())
            figures = power_figures(results)
            if corner is None:
                corner = power_corner(results)
                liberty = SRAM_LIBRARIES / f"{sram}_{corner}.lib"
                energies = clock_energies(liberty)
                print(f"SRAM clock energy per read {energies[READ_WHEN]} pJ, per write {energies[WRITE_WHEN]} pJ "
                      f"({liberty.name}, the power corner)")
            elif power_corner(results) != corner:
                raise ValueError(f"corner {power_corner(results)}, not {corner} as the full load")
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
        except (OSError, ValueError, KeyError) as error:
            print(f"power_loads: FAIL: no SRAM access counts for {load} load: {error}")
            return 1
        if len(macros) != SRAM_COUNT:
            print(f"power_loads: FAIL: {len(macros)} SRAMs in the activity of the {load} load, not {SRAM_COUNT}")
            return 1
        access_mw = sum(macro["mw"] for macro in macros.values())
        first = next(iter(macros.values()))
        cycles = figures.get("workload_ns", 0.0) * 1e-9 * first["clock_hz"]
        print(f"{load:5s} sram_access_mw {access_mw:9.3f}  over {cycles:.0f} cycles, first macro "
              f"{first['read_share'] * cycles:.0f} reads and {first['write_share'] * cycles:.0f} writes  "
              f"total_by_access_mw {cell_mw[load] + access_mw:9.3f}")
        left_out_mw[load] = sum(macro["left_out_mw"] for macro in macros.values()) / len(macros)
        print(f"{load:5s} engine_sram_mw {figures.get('macro_power_mw', 0.0) - constant_mw:9.3f}  without macro_mw, "
              f"leaving out {left_out_mw[load]:.3f} mW for each SRAM")

    if args.steady:
        try:
            windows = steady_windows(args.out / "full" / "activity" / "run.log")
        except (OSError, ValueError) as error:
            print(f"power_loads: FAIL: no steady window: {error}")
            return 1
        full_run = dict(LOADS)["full"]
        steady_mw, steady_ns = [], []
        for frame, (start_ns, end_ns) in enumerate(windows):
            load = f"steady{frame}"
            out = args.out / load
            window = args.out / "windows" / f"{load}.toml"
            if not args.reuse:
                window.parent.mkdir(parents=True, exist_ok=True)
                window.write_text(f"[power]\nfrom_ns = {start_ns:.1f}\nto_ns   = {end_ns:.1f}\n")
                command = ["signoff", "run", args.config, "--only", "power", "-j", str(args.cores),
                           "-D", f"power_run={full_run}", "-D", f"{WINDOW_VAR}={window}",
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
            try:
                results = json.loads((out / "report.json").read_text())
                figures = power_figures(results)
                if power_corner(results) != corner:
                    raise ValueError(f"corner {power_corner(results)}, not {corner} as the full load")
                if figures.get("power_mw", 0.0) <= 0:
                    raise ValueError("no power_mw")
                # A window that the run did not take shows in its length
                if abs(figures.get("workload_ns", 0.0) - (end_ns - start_ns)) > 0.05:
                    raise ValueError(f"the run counted {figures.get('workload_ns', 0.0):.1f} ns, "
                                     f"not the window of {end_ns - start_ns:.1f} ns")
            except (OSError, ValueError, AttributeError) as error:
                print(f"power_loads: FAIL: no power figures for the {load} window: {error}")
                return 1
            steady_mw.append(figures["power_mw"] - figures.get("macro_power_mw", 0.0)
                             - figures.get("pad_power_mw", 0.0))
            steady_ns.append(end_ns - start_ns)
            print(f"{load} {full_run:15s} power_mw {figures['power_mw']:9.3f}  "
                  f"macro_power_mw {figures.get('macro_power_mw', 0.0):9.3f}  cell_power_mw {steady_mw[-1]:9.3f}  "
                  f"from {start_ns:.1f} to {end_ns:.1f} ns")

        # Frames weigh by the length of their window
        steady = sum(mw * ns for mw, ns in zip(steady_mw, steady_ns)) / sum(steady_ns)
        print(f"steady_cell_mw {steady:9.3f}  full_cell_mw {cell_mw['full']:9.3f}  "
              f"steady_over_full_pct {100.0 * steady / cell_mw['full']:6.1f}")

    failed = False
    for load, limit in LIMITS.items():
        percent = 100.0 * cell_mw[load] / cell_mw["full"]
        verdict = "ok" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{load}_over_full_pct {percent:6.1f}  limit {limit:4.0f}  {verdict}")
    if args.max_full_mw is not None:
        verdict = "ok" if cell_mw["full"] <= args.max_full_mw else "FAIL"
        failed |= verdict == "FAIL"
        print(f"full_cell_mw {cell_mw['full']:9.3f}  limit {args.max_full_mw:.3f}  {verdict}")
    if macro_mw == 0.0:
        print(f"macro_mw not set, so sign-off's power and IR leave out {SRAM_COUNT * left_out_mw['full']:.3f} mW "
              f"of the SRAMs at full load" + (f", {left_out_mw['full']:.3f} mW each  FAIL" if args.require_macro_mw
                                              else ""))
        failed |= args.require_macro_mw
    else:
        verdict = "ok" if abs(macro_mw - left_out_mw["full"]) <= MACRO_MW_TOLERANCE * left_out_mw["full"] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"macro_mw {macro_mw:.3f}  left out at full load {left_out_mw['full']:.3f}  "
              f"within {100 * MACRO_MW_TOLERANCE:.0f}%  {verdict}")
    if failed:
        print("power_loads: FAIL")
        return 1
    print("power_loads: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
