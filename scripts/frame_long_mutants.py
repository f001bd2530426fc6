#!/usr/bin/env python3
# ==============================================================================
# frame_long_mutants.py: the release 1.3 bench against mutants of FRAME_LONG
# ==============================================================================
"""Builds the bench of the release 1.3 sources once for each mutant of the
FRAME_LONG logic (STATUS bit 6), runs every bench run of design.json on it,
and fails unless each mutant makes a run fail and the unchanged sources pass
every run.

Sign-off's mutation check draws its mutants at random over the whole design,
so the few expressions of the fix are seldom drawn. This script takes each
of them in turn instead: the set term, the clear term, the clock gate's
enable, the register and its reset, and the read of the bit. A mutant is one
textual change of one line of the patched sources, which must match exactly
once.

--mutants FILE replaces the built-in list with a JSON list of the same form,
so that the check can be seen to fail on a mutant that changes nothing that
the ports show (tests/cases/frame_long_mutants_fault.json).
"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

# One change each: file under the sources' rtl folder, the text, its mutant
MUTANTS = [
    {"name": "set_stuck_0", "file": "spr_stream.sv",
     "text": "assign frame_long = line_done & row_full;",
     "mutant": "assign frame_long = 1'b0;"},
    {"name": "set_without_row_full", "file": "spr_stream.sv",
     "text": "assign frame_long = line_done & row_full;",
     "mutant": "assign frame_long = line_done;"},
    {"name": "set_without_line_done", "file": "spr_stream.sv",
     "text": "assign frame_long = line_done & row_full;",
     "mutant": "assign frame_long = row_full;"},
    {"name": "clear_stuck_0", "file": "spr_settings.sv",
     "text": "assign frame_long_clear = status_write && access_write_data[6];",
     "mutant": "assign frame_long_clear = 1'b0;"},
    {"name": "clear_without_data", "file": "spr_settings.sv",
     "text": "assign frame_long_clear = status_write && access_write_data[6];",
     "mutant": "assign frame_long_clear = status_write;"},
    {"name": "clear_on_bit_5", "file": "spr_settings.sv",
     "text": "assign frame_long_clear = status_write && access_write_data[6];",
     "mutant": "assign frame_long_clear = status_write && access_write_data[5];"},
    {"name": "gate_without_set", "file": "spr_settings.sv",
     "text": ".enable      (frame_long || frame_long_clear || resetting),",
     "mutant": ".enable      (frame_long_clear || resetting),"},
    {"name": "gate_without_clear", "file": "spr_settings.sv",
     "text": ".enable      (frame_long || frame_long_clear || resetting),",
     "mutant": ".enable      (frame_long || resetting),"},
    {"name": "load_stuck_1", "file": "spr_settings.sv",
     "text": "frame_long_status <= frame_long;",
     "mutant": "frame_long_status <= 1'b1;"},
    {"name": "reset_value_1", "file": "spr_settings.sv",
     "text": "frame_long_status <= 1'b0;",
     "mutant": "frame_long_status <= 1'b1;"},
    {"name": "read_stuck_0", "file": "spr_settings.sv",
     "text": "fixed_read = {9'd0, frame_long_status, status};",
     "mutant": "fixed_read = {9'd0, 1'b0, status};"},
]

VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "--binary", "--x-initial", "unique", "--x-assign", "unique", "-O1"]


def build_and_run(name, design, models, folder, root, jobs, period_ns, timeout):
    """Builds one bench and runs each plusargs entry; returns (name, failed run or None, note)."""
    files = [str((folder / "src" / Path(path).relative_to(design["_src"])).resolve())
             for path in design["files"]]
    bench = [str((folder / "src" / Path(path).relative_to(design["_src"])).resolve())
             for path in design["bench"]["files"]]
    includes = [f"-I{(folder / 'src' / Path(path).relative_to(design['_src'])).resolve()}"
                for path in design["bench"]["inc"]]
    command = (["verilator"] + VERILATOR_FLAGS + [f"-j", str(jobs), "--Mdir", str(folder / "obj"),
               "--top-module", design["bench"]["top"], "-o", "bench"] + includes
               + [str(model) for model in models] + files + bench)
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        return name, "build", f"the bench did not build (exit {status}), see {folder / 'build.log'}"
    for plusargs in design["bench"]["plusargs"]:
        label = plusargs.replace("+", "").replace(" ", ",")
        log_path = folder / f"{label}.log"
        try:
            with open(log_path, "w") as log:
                status = subprocess.run([str(folder / "obj" / "bench")] + plusargs.split()
                                        + ["+verilator+seed+1", f"+period_ns={period_ns}"],
                                        cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, label, f"{label} hung beyond {timeout} s"
        lines = [line for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
        bench_lines = [line for line in lines if line.startswith("BENCH ")]
        passed = (status == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS"
                  and not any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line
                              for line in lines))
        if not passed:
            last = bench_lines[-1] if bench_lines else (lines[-1] if lines else "no output")
            return name, label, f"{label} failed (exit {status}): {last.strip()[:160]}"
    return name, None, f"all {len(design['bench']['plusargs'])} runs passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, type=Path, help="design.json of the release 1.3 sources")
    parser.add_argument("--model", action="append", default=[], type=Path,
                        help="simulation model of a macro or kit cell, given once for each file")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--mutants", type=Path, help="JSON list of mutants in place of the built-in list")
    parser.add_argument("--parallel", type=int, default=4, help="benches built at once")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each build")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one bench run")
    args = parser.parse_args()

    root = Path.cwd()
    try:
        design = json.loads(args.design.read_text())
        design["_src"] = str(args.design.parent)
        period_ns = design["clocks"][0]["period_ns"]
        mutants = json.loads(args.mutants.read_text()) if args.mutants else MUTANTS
        for model in args.model:
            if not model.is_file():
                raise ValueError(f"no model {model}")
        if not mutants:
            raise ValueError("no mutant listed")
        if shutil.which("verilator") is None:
            raise ValueError("verilator is not on PATH")
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"frame_long_mutants: FAIL: {error}")
        return 1

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    source = args.design.parent

    # One copy of the sources for the unchanged bench and for each mutant
    jobs = []
    for mutant in [None] + mutants:
        name = "unchanged" if mutant is None else mutant["name"]
        folder = args.out / name
        shutil.copytree(source, folder / "src", ignore=shutil.ignore_patterns("*.log"))
        if mutant is not None:
            path = folder / "src" / "rtl" / mutant["file"]
            text = path.read_text()
            if text.count(mutant["text"]) != 1:
                print(f"frame_long_mutants: FAIL: {name}: '{mutant['text']}' found "
                      f"{text.count(mutant['text'])} times in {mutant['file']}, not once")
                return 1
            path.write_text(text.replace(mutant["text"], mutant["mutant"]))
        jobs.append((name, folder))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = [pool.submit(build_and_run, name, design, [model.resolve() for model in args.model],
                               folder.resolve(), root, args.jobs, period_ns, args.timeout)
                   for name, folder in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, failed, note = future.result()
            results[name] = (failed, note)

    bad = 0
    name, (failed, note) = "unchanged", results["unchanged"]
    good = failed is None
    bad += not good
    print(f"{'PASS' if good else 'FAIL'}  {name:24} {note}")
    for mutant in mutants:
        failed, note = results[mutant["name"]]
        caught = failed is not None and failed != "build"
        bad += not caught
        verdict = "caught" if caught else ("not built" if failed == "build" else "survived")
        print(f"{'PASS' if caught else 'FAIL'}  {mutant['name']:24} {verdict}: {note}")
        print(f"      {mutant['file']}: {mutant['text']} -> {mutant['mutant']}")
    caught = sum(1 for mutant in mutants if results[mutant["name"]][0] not in (None, "build"))
    print(f"frame_long_mutants: {caught} of {len(mutants)} mutants caught")
    if bad:
        print(f"frame_long_mutants: FAIL: {bad} items")
        return 1
    print("frame_long_mutants: PASS: the bench catches every mutant of the FRAME_LONG logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
