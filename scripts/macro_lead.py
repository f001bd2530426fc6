#!/usr/bin/env python3
# ==============================================================================
# macro_lead.py: macro clock lead against the setup goal's floor
# ==============================================================================
"""Checks the clock lead of every line macro over its read registers, as
flow/report_macro_lead.tcl reports it at the slow and fast corners."""

import argparse
import sys
import tomllib
from pathlib import Path

MACROS = 6
READ_REGISTERS = 32
COLUMNS = ["macro", "corner", "regs", "macro_arrival", "mean", "earliest",
           "lead_mean", "lead_first", "read_setup", "input_hold"]


class ReportError(Exception):
    pass


def read_report(path, corner):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.split()[0] == "macro":
            continue
        fields = line.split()
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["corner"] != corner:
            raise ReportError(f"{path}:{number}: corner {row['corner']}, expected {corner}")
        try:
            row["regs"] = int(row["regs"])
            for name in COLUMNS[3:]:
                row[name] = float(row[name])
        except ValueError as error:
            raise ReportError(f"{path}:{number}: {error}") from None
        if row["regs"] != READ_REGISTERS:
            raise ReportError(f"{path}:{number}: {row['regs']} read registers, expected {READ_REGISTERS}")
        if row["macro"] in rows:
            raise ReportError(f"{path}:{number}: {row['macro']} twice")
        rows[row["macro"]] = row
    if len(rows) != MACROS:
        raise ReportError(f"{path}: {len(rows)} macros, expected {MACROS}")
    return rows


def setup_goal(path):
    limits = tomllib.loads(Path(path).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "setup_slack_ns" and "min" in goal:
            return float(goal["min"])
    raise ReportError(f"{path}: no setup_slack_ns goal")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="report of the slow corner")
    parser.add_argument("--fast", required=True, help="report of the fast corner")
    parser.add_argument("--limits", required=True, help="limits file holding the setup_slack_ns goal")
    args = parser.parse_args()

    try:
        goal = setup_goal(args.limits)
        slow = read_report(args.slow, "slow")
        fast = read_report(args.fast, "fast")
        if set(slow) != set(fast):
            raise ReportError(f"the corners name other macros: {sorted(set(slow) ^ set(fast))}")
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"macro_lead: FAIL: {error}")
        return 1

    # Floor by macro
    # The lead over the mean of the read registers at which the macro's SRAM
    # read would end exactly on the setup goal: this layout's own lead less
    # the read slack above the goal. The read path beyond the clock changes
    # with every placement of the read registers, so the floor is taken from
    # the same layout and corner as the lead, never carried over from another.
    print(f"macro clock lead over the read registers (ns), floor = lead - (read slack - {goal:.3f})")
    print(f"      {'macro':32} {'slow':>6} {'first':>6} {'fast':>6} {'first':>6} "
          f"{'read':>7} {'hold':>7} {'floor':>6} {'margin':>7}")
    failed = []
    margins = []
    for name in sorted(slow):
        late, early = slow[name], fast[name]
        floor = late["lead_mean"] - (late["read_setup"] - goal)
        margin = late["lead_mean"] - floor
        margins.append((margin, name))
        status = "PASS" if late["lead_mean"] >= floor else "FAIL"
        if status == "FAIL":
            failed.append(name)
        print(f"{status}  {name:32} {late['lead_mean']:6.3f} {late['lead_first']:6.3f} "
              f"{early['lead_mean']:6.3f} {early['lead_first']:6.3f} {late['read_setup']:+7.3f} "
              f"{early['input_hold']:+7.3f} {floor:6.3f} {margin:+7.3f}")
    print("slow and fast: lead over the mean and the earliest read register; read: SRAM read setup slack, "
          "slow corner; hold: hold slack into the macro, fast corner")

    least, where = min(margins)
    if failed:
        print(f"macro_lead: FAIL: {len(failed)} of {MACROS} macros below the floor ({' '.join(failed)})")
        return 1
    print(f"macro_lead: PASS, least margin {least:+.3f} ns ({where})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
