#!/usr/bin/env python3
# ==============================================================================
# timing_classes.py: setup and recovery endpoints of a run by path class
# ==============================================================================
"""WNS, TNS and the count of failing endpoints by path class.

Reads the endpoint slacks that sign-off writes (timing/MODE/CORNER/sta.tsv,
rows 'slack max CHECK FLAG SLACK ENDPOINT STARTPOINT') or the file of the
same rows that the layout flow writes after the clock tree, global routing
and the final extraction (flow/report_endpoints.tcl). Each endpoint falls in
the first class whose rule matches; an endpoint that no rule matches is an
error, so that a new class is never counted as none.

    timing_classes.py FILE [FILE ...] [--title TEXT]
"""

import argparse
import re
import sys

# Class, check types, and patterns on the start and end points (None: any).
# The order decides: the first match wins.
CLASSES = [
    ("reset",       {"recovery", "removal"}, None, None),
    ("reset",       {"setup"}, r"^(pclk_rst_n|cfg_rst_n)$", None),
    ("scan_enable", {"setup"}, r"^scan_en$", None),
    ("crossing",    {"setup"},
     r"^u_regport\.(request|acknowledge|access_write|access_address|access_write_data|read_data_held)",
     None),
    ("crossing",    {"setup"}, None,
     r"^u_regport\.(u_request_sync|u_acknowledge_sync|read_data_held|access_|reg_rdata|rdata)"),
    ("sram_read",   {"setup"}, r"u_macro/A_DOUT", None),
    ("sram_input",  {"setup"}, None, r"u_macro/A_"),
    ("pixel_in",    {"setup"}, r"^in_", None),
    ("pixel_out",   {"setup"}, None, r"^out_"),
    ("register",    {"setup"}, r"^reg_", None),
    ("register",    {"setup"}, None, r"^reg_"),
    ("scan_port",   {"setup"}, r"^scan_in", None),
    ("scan_port",   {"setup"}, None, r"^scan_out"),
    ("filter",      {"setup"}, None, r"u_(resample|sharpen)\."),
    ("encode",      {"setup"}, None, r"u_colour_encode\.|_encode\."),
    ("decode",      {"setup"}, None, r"u_degamma\."),
    ("window",      {"setup"}, None, r"^u_window\."),
    ("settings",    {"setup"}, None, r"^u_settings\."),
    ("control",     {"setup"}, None, r"^u_(stream|linebuf|output|regport|pclk_reset|cfg_reset)\."),
    ("control",     {"setup"}, None, r"^[a-z_]+(\[\d+\])?\$_DFF"),
    ("spare",       {"setup"}, None, r"^spare_"),
    ("clock_gate",  {"setup"}, None, r"/GATE$"),
]
CLASS_ORDER = []
for entry in CLASSES:
    if entry[0] not in CLASS_ORDER:
        CLASS_ORDER.append(entry[0])


def classify(check, start, end):
    for name, checks, start_rule, end_rule in CLASSES:
        if check not in checks:
            continue
        if start_rule and not re.search(start_rule, start):
            continue
        if end_rule and not re.search(end_rule, end):
            continue
        return name
    return None


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"timing_classes: {path}:{number}: {len(fields)} fields, expected 7")
            check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
            if check == "output setup":
                check = "setup"
            rows.append((check, slack, start, end))
    if not rows:
        sys.exit(f"timing_classes: {path} holds no setup or recovery slacks")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    for path in args.files:
        rows = read_rows(path)
        classes = {}
        unknown = []
        for check, slack, start, end in rows:
            name = classify(check, start, end)
            if name is None:
                unknown.append(f"{check} {start} -> {end}")
                continue
            entry = classes.setdefault(name, {"wns": None, "tns": 0.0, "fail": 0, "count": 0, "worst": ""})
            entry["count"] += 1
            if entry["wns"] is None or slack < entry["wns"]:
                entry["wns"] = slack
                entry["worst"] = f"{start} -> {end}"
            if slack < 0:
                entry["tns"] += slack
                entry["fail"] += 1
        print(f"== {args.title or path}")
        print(f"{'class':<12} {'WNS (ns)':>9} {'TNS (ns)':>9} {'failing':>8} {'endpoints':>9}  worst path")
        for name in CLASS_ORDER:
            if name not in classes:
                continue
            entry = classes[name]
            print(f"{name:<12} {entry['wns']:9.3f} {entry['tns']:9.3f} {entry['fail']:8d} {entry['count']:9d}  "
                  f"{entry['worst']}")
        if unknown:
            for line in unknown[:20]:
                print(f"unclassified: {line}")
            sys.exit(f"timing_classes: {len(unknown)} endpoints match no class")


if __name__ == "__main__":
    main()
