#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py: hand-off views against the block's sign-off
# ==============================================================================

import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatch
from pathlib import Path

# ------------------------------------------------------------------------------
# Tolerances
# ------------------------------------------------------------------------------
# The views and the stand-alone constraints are made from the flow's own
# extraction, scaled to each corner's RC extreme, and from the kit's cell
# Liberty. Sign-off extracts again with the same rules. On the run 009 layout
# the two extractions put the mean register clock arrival 0.021 ns apart, and
# a view's tables stand up to 0.013 ns from the netlist they were written
# from, so a port figure of a view may stand 0.04 ns from sign-off's. Release
# 4.0's views come from an OpenRCX extraction of the final DEF, which equals
# sign-off's net for net (run 047); the tolerance is the same for every
# release.
EXTRACTION_NS = 0.021
VIEW_TABLES_NS = 0.013
# A sign-off run on the flow platform's older copy of the cell Liberty
# (revision 0.1.3, release 1.0) moves an input path by up to 0.045 ns more,
# which makes 0.08 ns. Only --other-liberty accepts such a run.
LIBERTY_REVISION_NS = 0.045
# The stand-alone file and the project's file are timed on the same netlist
# and parasitics, and the port delays are written to 1 fs.
EXACT_TOLERANCE_NS = 0.001

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
PIN_GROUPS = [
    ("pixel input", ["in_*"], "west"),
    ("pixel output", ["out_*"], "east"),
    ("clocks", ["pclk", "cfg_clk"], "north"),
    ("resets", ["pclk_rst_n", "cfg_rst_n"], "north"),
    ("register port", ["reg_*"], "north"),
    ("scan", ["scan_*"], "south"),
]
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
SUPPLY_LAYER = "TopMetal1"
CHIP_GRID_LAYER = "TopMetal2"

INPUT_GROUPS = [
    ("pixel input", ["in_*"]),
    ("register input", ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]),
    ("scan input", ["scan_in*"]),
]
# scan_en is held at 0 in func and has a budget on both clocks in shift.
SHIFT_INPUT_GROUPS = [
    ("scan enable", ["scan_en"]),
]
RESETS = {"pclk_rst_n": "pclk", "cfg_rst_n": "cfg_clk"}
OUTPUT_GROUPS = [
    ("pixel output", ["out_*"]),
    ("register output", ["reg_ack", "reg_rdata*"]),
    ("scan output", ["scan_out*"]),
]
CLOCKS = ["pclk", "cfg_clk"]
# Cell name of the hard macro, which names its views (--cell)
CELL = "spr"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
# Releases 1.0 to 1.3 hand off the slow and fast corners, with timing views
# in func alone.
DEFAULT_CORNERS = ["slow", "fast"]
DEFAULT_VIEW_MODES = ["func"]


def view_name(mode, corner):
    """A func view is named after its corner alone (spr_slow), others after both."""
    return f"{CELL}_{corner}" if mode == "func" else f"{CELL}_{mode}_{corner}"


def view_title(mode, corner):
    return corner if mode == "func" else f"{mode} {corner}"


class CheckFailed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, detail, passed):
        self.failures += 0 if passed else 1
        print(f"{name:<34} {detail:<66} {'PASS' if passed else 'FAIL'}", flush=True)

    def note(self, name, detail):
        print(f"{name:<34} {detail}", flush=True)


# ------------------------------------------------------------------------------
# RTL ports and the wrapper
# ------------------------------------------------------------------------------
def rtl_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    header = re.search(rf"\bmodule\s+{CELL}\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        raise CheckFailed(f"no port list of module {CELL} in {path}")
    ports = []
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+(?:wire|logic|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*",
                             declaration)
        if not match:
            raise CheckFailed(f"port declaration not understood: {declaration.strip()}")
        direction, high, low, name = match.groups()
        ports.append((name, direction, None if high is None else (int(high), int(low))))
    return ports


def port_bits(ports):
    bits = {}
    for name, direction, width in ports:
        if width is None:
            bits[name] = direction
        else:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_wrapper(ports, path):
    lines = ["module spr_wrapper ("]
    declarations = []
    for name, direction, width in ports:
        bus = "" if width is None else f"[{width[0]}:{width[1]}] "
        declarations.append(f"    {direction} wire {bus}{name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"    {CELL} u_spr (")
    lines.append(",\n".join(f"        .{name}({name})" for name, _, _ in ports))
    lines.append("    );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------------------
def run_session(timer, tcl, out_dir, name, environment):
    facts = out_dir / f"{name}.tsv"
    log = out_dir / f"{name}.log"
    facts.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_OUT=str(facts), **environment)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(shlex.split(timer) + [str(tcl)], env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            return name, None, f"{name} session timed out"
    text = log.read_text(errors="replace")
    error = re.search(r"^(Error|\[ERROR).*$", text, re.M)
    if result.returncode != 0 or error or not facts.is_file():
        reason = error.group(0) if error else f"exit {result.returncode}"
        return name, None, f"{name} session failed ({reason}), see {log}"
    rows = [line.rstrip("\n").split("\t") for line in facts.read_text().splitlines() if line]
    return name, (rows, text), None


def port_table(rows):
    table = {}
    for row in rows:
        if row[0] == "port":
            _, name, direction, setup, hold = row
            table[name] = (direction, number(setup), number(hold))
    if not table:
        raise CheckFailed("the session gave no port slacks")
    return table


def number(text):
    return None if text == "none" else float(text)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def matches(name, patterns):
    return any(fnmatch(name, pattern) for pattern in patterns)


# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------
def signoff_ports(path):
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    setup, hold, instances = {}, {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            side, kind, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if kind.startswith("output"):
                port = end
            elif "/" not in start and kind in ("setup", "recovery", "hold", "removal"):
                port = start
            else:
                continue
            target = setup if side == "max" else hold
            target[port] = min(value, target.get(port, value))
        elif fields[0] == "cell":
            for instance in fields[3:]:
                if instance:
                    instances[instance] = fields[1]
    if not setup or not instances:
        raise CheckFailed(f"{path} has no port slacks or no cells")
    return setup, hold, instances


def netlist_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


# ------------------------------------------------------------------------------
# Clock tree paths of a timing view
# ------------------------------------------------------------------------------
def tree_paths(lib_path, clock, slew):
    text = lib_path.read_text()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise CheckFailed(f"{lib_path.name} has no pin {clock}")
    end = text.find("pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)",
                          block)
        if not match:
            raise CheckFailed(f"{lib_path.name} has no {kind}_clock_tree_path on {clock}")
        index = templates.get(match.group(1))
        values = [float(value) for value in match.group(2).split(",")]
        if not index or len(index) != len(values):
            raise CheckFailed(f"{lib_path.name}: table {match.group(1)} of {clock} not understood")
        found[kind] = interpolate(index, values, slew)
    return found["min"], found["max"]


def interpolate(index, values, x):
    if x <= index[0]:
        return values[0]
    for number_, (left, right) in enumerate(zip(index, index[1:])):
        if x <= right:
            return values[number_] + (values[number_ + 1] - values[number_]) * (x - left) / (right - left)
    return values[-1]


# ------------------------------------------------------------------------------
# Cell Liberty of the views and of sign-off
# ------------------------------------------------------------------------------
def liberty_revision(path):
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    with open(path, errors="replace") as stream:
        header = stream.read(20000)
    match = re.search(r'revision\s*:\s*"\$Revision:\s*([\w.]+)\s*\$"', header)
    if not match:
        raise CheckFailed(f"{path.name} gives no revision")
    return match.group(1)


def signoff_cell_liberty(signoff_dir):
    script = signoff_dir / "timing" / "func" / CORNERS["slow"] / "sta.tcl"
    if not script.is_file():
        raise CheckFailed(f"{script} is missing")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not match:
        raise CheckFailed(f"{script} names no libraries")
    cells = [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))
             if Path(name).name.startswith("sg13g2_stdcell_")]
    if len(cells) != 1:
        raise CheckFailed(f"{script} names {len(cells)} cell libraries, not one")
    return cells[0]


def port_tolerance(report, signoff_dir, other_liberty):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
        f"ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_{CORNERS['slow']}.lib"
    signed = signoff_cell_liberty(signoff_dir)
    views, signoff = liberty_revision(kit), liberty_revision(signed)
    same = views == signoff
    parts = EXTRACTION_NS + VIEW_TABLES_NS + (0.0 if same else LIBERTY_REVISION_NS)
    tolerance = math.ceil(round(parts * 100, 6)) / 100
    report.item("cell liberty", f"views {views} (kit), sign-off {signoff} ({signed.parent}), "
                f"port tolerance {tolerance} ns", same or other_liberty)
    return tolerance


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_files(report, handoff, corners, view_modes):
    names = [f"{CELL}.gds", f"{CELL}.lef", f"{CELL}.v", f"{CELL}.spef"]
    names += [f"{view_name(mode, corner)}.lib" for mode in view_modes for corner in corners]
    names += [f"{CELL}_{corner}.spef" for corner in corners]
    names += [f"sdc/{CELL}_{mode}_{corner}.sdc" for mode in MODES for corner in corners]
    names += [f"reports/{CELL}_{mode}_{corner}.ports.tsv" for mode in MODES for corner in corners]
    missing = [name for name in names if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    report.item("files", f"{len(names) - len(missing)} of {len(names)} present"
                + (f", missing {' '.join(missing)}" if missing else ""), not missing)
    expected = {f"{CELL}_{mode}_{corner}.sdc" for mode in MODES for corner in corners}
    stale = [name for name in (handoff / "sdc").glob("*.sdc")
             if name.name not in expected] if (handoff / "sdc").is_dir() else []
    report.item("files sdc", "only stand-alone constraints in sdc/" if not stale
                else f"other files in sdc/: {' '.join(name.name for name in stale)}", not stale)
    for name in [f"sdc/{CELL}_{mode}_{corner}.sdc" for mode in MODES for corner in corners]:
        path = handoff / name
        if path.is_file():
            text = path.read_text()
            outside = [word for word in ("/opt/signoff", "at_mean_arrival", "-reference_pin", "source ") if word in text]
            report.item(f"stand-alone {path.stem}", "no sourced file and no reference pin" if not outside
                        else f"holds {', '.join(outside)}", not outside)
    check_flow_variables(report, handoff)


def check_flow_variables(report, handoff):
    """The stand-alone files speak of the block and its ports only.

    A capitalised name with an underscore in a comment is taken for a flow
    variable unless the netlist view has it (a pin such as RESET_B), and an
    environment lookup is one wherever it stands.
    """
    netlist = handoff / f"{CELL}.v"
    if not netlist.is_file():
        raise CheckFailed(f"{netlist} is missing")
    names = set(re.findall(r"[A-Za-z_][\w$]*", netlist.read_text()))
    pattern = re.compile(r"(?<![\w$./\[])[A-Z][A-Z0-9]*_[A-Z0-9_]*[A-Z0-9](?![\w/\[])")
    for path in sorted((handoff / "sdc").glob(f"{CELL}_*.sdc")):
        found = set()
        for line in path.read_text().splitlines():
            if re.search(r"\benv\(|\$::|\$\{", line):
                found.add(line.strip()[:40])
            if line.lstrip().startswith("#"):
                found.update(name for name in pattern.findall(line) if name not in names)
        report.item(f"flow variables {path.stem}", "none named" if not found
                    else f"names {' '.join(sorted(found)[:3])}", not found)


def check_pins(report, facts, log, bits, views):
    lef_boxes = [row for row in facts if row[0] == "lef_pin"]
    size = [row for row in facts if row[0] == "size"]
    if not lef_boxes or not size:
        raise CheckFailed(f"no pins or no size read from {CELL}.lef")
    width, height = float(size[0][1]), float(size[0][2])

    signal_pins = {}
    supplies = {}
    for _, name, signal, _, layer, x_low, y_low, x_high, y_high in lef_boxes:
        box = tuple(float(value) for value in (x_low, y_low, x_high, y_high))
        if signal in ("POWER", "GROUND"):
            supplies.setdefault(name, []).append((signal, layer))
        else:
            signal_pins.setdefault(name, []).append((layer, box))

    rtl = set(bits)
    listed = [("lef", set(signal_pins))]
    listed += [(f"{view_title(mode, corner)} lib",
                {row[2] for row in facts if row[0] == "lib_pin" and row[1] == view_name(mode, corner)})
               for mode, corner in views]
    listed += [("netlist", {row[1] for row in facts if row[0] == "net_port"})]
    for view, names in listed:
        buses = {name.split("[")[0] for name in names if "[" in name}
        names = {name for name in names if name not in ("VDD", "VSS") and name not in buses}
        missing, extra = sorted(rtl - names), sorted(names - rtl)
        detail = f"{len(names)} pins, {len(rtl)} RTL port bits"
        if missing:
            detail += f", missing {' '.join(missing[:4])}" + (" ..." if len(missing) > 4 else "")
        if extra:
            detail += f", extra {' '.join(extra[:4])}" + (" ..." if len(extra) > 4 else "")
        report.item(f"pins {view}", detail, not missing and not extra)

    def edge(box):
        gaps = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
        return min(gaps, key=gaps.get)

    for title, patterns, expected in PIN_GROUPS:
        members = [name for name in signal_pins if matches(name, patterns)]
        edges = {edge(box) for name in members for _, box in signal_pins[name]}
        layers = {layer for name in members for layer, _ in signal_pins[name]}
        passed = bool(members) and edges == {expected} and layers == {EDGE_LAYERS[expected]}
        report.item(f"side {title}", f"{len(members)} pins on {'/'.join(sorted(edges)) or 'no edge'} "
                    f"in {'/'.join(sorted(layers)) or 'no layer'}, planned {expected} in {EDGE_LAYERS[expected]}",
                    passed)

    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = supplies.get(name, [])
        layers = {layer for _, layer in shapes}
        passed = bool(shapes) and layers == {SUPPLY_LAYER} and {signal for signal, _ in shapes} == {kind}
        report.item(f"supply {name}", f"{len(shapes)} shapes on {'/'.join(sorted(layers)) or 'no layer'}, "
                    f"planned {SUPPLY_LAYER}", passed)
    grid = sum(1 for row in lef_boxes if row[4] == CHIP_GRID_LAYER)
    grid += sum(1 for row in facts if row[0] == "obstruction" and row[1] == CHIP_GRID_LAYER)
    report.item("supply chip grid", f"{grid} shapes on {CHIP_GRID_LAYER}, which the chip grid owns", grid == 0)

    # Outputs left open (the spare cells') and input ports that reach no cell
    # have no wire to extract, so they are the only drivers that may lack
    # parasitics. OpenRCX writes no net for such a port (release 4.0's
    # hand-off SPEF); the layout tool's extraction gives it its pin's
    # capacitance.
    listing = re.search(r"Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers",
                        log, re.S)
    if listing is None:
        raise CheckFailed(f"no parasitic annotation report for {CELL}.spef")
    unannotated = {line.strip() for line in listing.group(2).splitlines() if line.strip()}
    if len(unannotated) != int(listing.group(1)):
        raise CheckFailed(f"{listing.group(1)} unannotated drivers counted, {len(unannotated)} listed")
    open_outputs = {row[1] for row in facts if row[0] == "open_output"}
    unloaded_inputs = {row[1] for row in facts if row[0] == "unloaded_input"}
    wired = sorted(unannotated - open_outputs - unloaded_inputs)
    report.item(f"netlist {CELL}.spef", f"{len(unannotated)} drivers without parasitics, {len(wired)} of them on a net"
                + (f" (first {wired[0]})" if wired else
                   f", {len(open_outputs)} outputs open, {len(unannotated & unloaded_inputs)} inputs unloaded")
                + f", {listing.group(3)} partly without", not wired and listing.group(3) == "0")


def check_antennas(report, lef_path):
    """Every input pin that reaches a gate also carries a diode's diffusion."""
    text = lef_path.read_text()
    inputs, bare = 0, []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END (\S+)", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if match.group(3) != name:
            raise CheckFailed(f"{lef_path.name}: pin {name} not understood")
        if "DIRECTION INPUT" not in body:
            continue
        gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", body))
        diffusion = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", body))
        if gate > 0:
            inputs += 1
            if diffusion <= 0:
                bare.append(name)
    if inputs == 0:
        raise CheckFailed(f"{lef_path.name} has no input pin with a gate area")
    report.item("antenna input diodes", f"{inputs - len(bare)} of {inputs} inputs with a gate carry a diode"
                + (f", none on {' '.join(bare[:4])}" if bare else ""), not bare)


def compare(report, name, view, signoff, tolerance):
    if view is None or signoff is None:
        report.item(name, f"view {fmt(view)} sign-off {fmt(signoff)}: a figure is missing", False)
        return
    difference = view - signoff
    report.item(name, f"view {view:8.3f} sign-off {signoff:8.3f} difference {difference:+.3f} (within {tolerance})",
                abs(difference) <= tolerance)


def fmt(value):
    return "none" if value is None else f"{value:.3f}"


def check_view(report, mode, corner, rows, lib_path, signoff_dir, tolerance):
    view = port_table(rows)
    setup, hold, _ = signoff_ports(signoff_dir / "timing" / mode / CORNERS[corner] / "sta.tsv")
    title_prefix = view_title(mode, corner)
    inputs = INPUT_GROUPS + (SHIFT_INPUT_GROUPS if mode == "shift" else [])
    for direction, groups in (("input", inputs), ("output", OUTPUT_GROUPS)):
        for title, patterns in groups:
            ports = [port for port, (side, _, _) in view.items() if side == direction and matches(port, patterns)]
            if not ports:
                raise CheckFailed(f"no {title} ports in the wrapper")
            compare(report, f"{title_prefix} {title} setup", worst(view[port][1] for port in ports),
                    worst(setup.get(port) for port in ports), tolerance)
            compare(report, f"{title_prefix} {title} hold", worst(view[port][2] for port in ports),
                    worst(hold.get(port) for port in ports), tolerance)

    figures = json.loads((signoff_dir / "report.json").read_text())["figures"]
    trees = {}
    for clock in CLOCKS:
        pin = [row for row in rows if row[0] == "clock_pin" and row[1] == clock]
        if not pin or "none" in pin[0][2:]:
            raise CheckFailed(f"no arrival or slew at u_spr/{clock}")
        early, late, slew = (float(value) for value in pin[0][2:])
        trees[clock] = tree_paths(lib_path, clock, slew)
        key = f"clock_arrival_{clock}_{mode}_{CORNERS[corner]}_ns"
        if key not in figures:
            raise CheckFailed(f"report.json has no {key}")
        mean = figures[key]
        low, high = early + trees[clock][0], late + trees[clock][1]
        inside = low - tolerance <= mean <= high + tolerance
        report.item(f"{title_prefix} {clock} insertion", f"view {low:.3f} to {high:.3f} sign-off mean {mean:.3f} "
                    f"(within {tolerance} of the range)", inside)

    # The reset bound ignores clock latency, which the view's arcs hold, so the
    # view credits the capturing register's latency: at most its clock's
    # longest tree path.
    for port, clock in RESETS.items():
        if port not in view or view[port][1] is None or setup.get(port) is None:
            report.item(f"{title_prefix} {port} bound", f"view {fmt(view.get(port, (0, None))[1])} sign-off "
                        f"{fmt(setup.get(port))}: a figure is missing", False)
            continue
        credit = view[port][1] - setup[port]
        longest = trees[clock][1]
        report.item(f"{title_prefix} {port} bound", f"view {view[port][1]:8.3f} sign-off {setup[port]:8.3f} "
                    f"difference {credit:+.3f} (0 to {longest:.3f} of {clock} latency)",
                    -tolerance <= credit <= longest + tolerance)


def check_netlist(report, mode, corner, rows, handoff):
    timed = port_table(rows)
    recorded = {}
    path = handoff / "reports" / f"{CELL}_{mode}_{corner}.ports.tsv"
    for line in path.read_text().splitlines()[1:]:
        name, direction, setup, hold = line.split("\t")
        recorded[name] = (direction, number(setup), number(hold))
    if set(recorded) != set(timed):
        report.item(f"{mode} {corner} stand-alone sdc", "port lists differ from the project table", False)
        return
    largest, where = 0.0, "none"
    for port, (_, setup, hold) in recorded.items():
        for side, project, plain in (("setup", setup, timed[port][1]), ("hold", hold, timed[port][2])):
            if (project is None) != (plain is None):
                largest, where = float("inf"), f"{port} {side}"
            elif project is not None and abs(project - plain) > largest:
                largest, where = abs(project - plain), f"{port} {side}"
    report.item(f"{mode} {corner} stand-alone sdc",
                f"{len(recorded)} ports, largest difference from the project sdc {largest:.6f} ns ({where})",
                largest <= EXACT_TOLERANCE_NS)


def main():
    global CELL
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the block's sign-off figures.")
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the same layout")
    parser.add_argument("--rtl", type=Path, required=True, help="RTL top level with the port list")
    parser.add_argument("--out", type=Path, required=True, help="folder for the wrapper, logs and facts")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions at once")
    parser.add_argument("--other-liberty", action="store_true",
                        help="accept a sign-off run on another revision of the cell Liberty (release 1.0)")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=DEFAULT_CORNERS,
                        help="corners handed off (default: slow fast)")
    parser.add_argument("--view-modes", nargs="+", choices=MODES, default=DEFAULT_VIEW_MODES,
                        help="modes that have timing views (default: func)")
    parser.add_argument("--cell", default=CELL, help="cell name of the hard macro and its views (default: spr)")
    parser.add_argument("--sram", default=SRAM, help="cell of the line-buffer SRAMs")
    args = parser.parse_args()
    CELL = args.cell
    views = [(mode, corner) for mode in args.view_modes for corner in args.corners]

    report = Report()
    args.out.mkdir(parents=True, exist_ok=True)
    tcl = Path(__file__).with_suffix(".tcl").resolve()
    handoff = args.handoff.resolve()

    try:
        check_files(report, handoff, args.corners, args.view_modes)
        tolerance = port_tolerance(report, args.signoff, args.other_liberty)
        check_antennas(report, handoff / f"{CELL}.lef")
        ports = rtl_ports(args.rtl)
        bits = port_bits(ports)
        wrapper = args.out.resolve() / "spr_wrapper.v"
        write_wrapper(ports, wrapper)

        signoff_instances = signoff_ports(args.signoff / "timing" / "func" / CORNERS["slow"] / "sta.tsv")[2]
        instances = netlist_instances(handoff / f"{CELL}.v")
        differing = sum(1 for name in set(instances) | set(signoff_instances)
                        if instances.get(name) != signoff_instances.get(name))
        report.item("sign-off layout", f"{len(instances)} netlist instances, {differing} differ from the "
                    f"sign-off run in {args.signoff}", differing == 0 and bool(instances))

        sessions = {"pins": {"CHECK_PART": "pins",
                             "CHECK_VIEWS": " ".join(view_name(mode, corner) for mode, corner in views)}}
        checked = {"pins": None}
        for corner in args.corners:
            for mode in args.view_modes:
                name = f"view_{mode}_{corner}" if mode != "func" else f"view_{corner}"
                sessions[name] = {"CHECK_PART": "view", "CHECK_CORNER": corner, "CHECK_MODE": mode,
                                  "CHECK_VIEW": view_name(mode, corner), "CHECK_WRAPPER": str(wrapper)}
                checked[name] = (mode, corner)
            for mode in MODES:
                sessions[f"netlist_{mode}_{corner}"] = {"CHECK_PART": "netlist", "CHECK_CORNER": corner,
                                                        "CHECK_MODE": mode}
                checked[f"netlist_{mode}_{corner}"] = (mode, corner)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = [pool.submit(run_session, args.timer, tcl, args.out, name,
                                dict(environment, CHECK_HANDOFF=str(handoff), CHECK_CELL=CELL,
                                     CHECK_MACRO=args.sram))
                    for name, environment in sessions.items()]
            results = {}
            for run in runs:
                name, result, error = run.result()
                results[name] = result
                if error:
                    report.item(f"session {name}", error, False)

        for name in sessions:
            result = results.get(name)
            if result is None:
                continue
            rows, log = result
            try:
                if name == "pins":
                    check_pins(report, rows, log, bits, views)
                elif name.startswith("view_"):
                    mode, corner = checked[name]
                    check_view(report, mode, corner, rows, handoff / f"{view_name(mode, corner)}.lib",
                               args.signoff, tolerance)
                else:
                    mode, corner = checked[name]
                    check_netlist(report, mode, corner, rows, handoff)
            except (CheckFailed, OSError, ValueError, KeyError, IndexError) as error:
                report.item(name, f"cannot be checked: {error}", False)
        if "shift" not in args.view_modes:
            report.note("shift", "the timing views are written in func, so shift is timed by the block's own "
                        "sign-off only; its stand-alone constraints are checked on the netlist view above")
    except (CheckFailed, OSError, ValueError, KeyError, IndexError) as error:
        report.item("check", f"cannot run: {error}", False)

    print("PASS" if report.failures == 0 else "FAIL")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
