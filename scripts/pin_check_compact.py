#!/usr/bin/env python3
# ==============================================================================
# pin_check_compact.py: compact outline pins against release 2.0
# ==============================================================================
"""Compares the abstract of the compact outline (release 3.0) with the release
2.0 abstract. Pin names, directions, uses, shapes, edges and order must be
equal, every signal pin must stand where the outline rule puts it, and the
supply straps must be those of the power grid's rule on the new core."""

import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

from pin_check import LefError, Report, read_abstract

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MACROS_PER_ROW = 3
TRACK = 420
SETTINGS = ("core_margin_x", "core_margin_y", "macro_channel", "macro_halo", "site_width", "clock_pins",
            "strap_layer", "strap_width", "strap_spacing", "strap_pitch", "strap_offset")
SUPPLY_USES = ("GROUND", "POWER")
EDGES = ("west", "east", "south", "north")


class Unplaced(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def nm(value):
    scaled = Decimal(value) * 1000
    if scaled != scaled.to_integral_value():
        raise LefError(f"{value} um is off the 1 nm grid")
    return int(scaled)


def um(value):
    text = f"{float(value) / 1000:.3f}"
    return text[:-1] if text.endswith("0") else text


# Later files override earlier ones, as the flow sources the base settings and
# then the grade's, and a grade's own source of another settings file is
# followed in place.
def read_settings(paths):
    values = {}
    for path in paths:
        read_settings_file(path, values)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise LefError(f"{' '.join(str(path) for path in paths)}: no setting {' '.join(missing)}")
    settings = {name: values[name] for name in SETTINGS}
    for name in SETTINGS:
        if name not in ("clock_pins", "strap_layer"):
            settings[name] = nm(values[name])
    settings["clock_pins"] = values["clock_pins"].split()
    return settings


def read_settings_file(path, values):
    if not path.is_file():
        raise LefError(f"{path}: no such file")
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"\s*source\b", line):
            match = re.match(r"\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
            if not match:
                raise LefError(f"{path.name}:{line_number}: source not followed: {line.strip()}")
            read_settings_file(path.parent / match.group(1), values)
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")


def read_macro_size(path, name):
    if not path.is_file():
        raise LefError(f"{path}: no such file")
    block = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$",
                      path.read_text(), re.M | re.S)
    size = block and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if not size:
        raise LefError(f"{path.name}: no SIZE of macro {name}")
    return nm(size.group(1)), nm(size.group(2))


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Macro rows of three, flush with the core's north and south edges and centred
# on the site grid. Pins may stand on the north and south edges only in the
# four segments outside the macros and their halos.
class Outline:
    def __init__(self, size, settings, macro):
        self.width, self.height = size
        margin_x, margin_y = settings["core_margin_x"], settings["core_margin_y"]
        self.core = (margin_x, margin_y, self.width - margin_x, self.height - margin_y)
        self.core_width = self.width - 2 * margin_x
        self.core_height = self.height - 2 * margin_y
        macro_width, macro_height = macro
        channel, halo, site = settings["macro_channel"], settings["macro_halo"], settings["site_width"]
        span = MACROS_PER_ROW * macro_width + (MACROS_PER_ROW - 1) * channel
        self.row_x = margin_x + site * ((self.core_width - span) // (2 * site))
        self.segments = [("west column", margin_x, self.row_x - halo)]
        for column in range(1, MACROS_PER_ROW):
            low = self.row_x + column * macro_width + (column - 1) * channel
            self.segments.append((f"channel {column}", low, low + channel))
        self.segments.append(("east column", self.row_x + span + halo, self.width - margin_x))
        self.band = (margin_y + macro_height, self.height - margin_y - macro_height)

    def segment_of(self, box):
        for index, (_, low, high) in enumerate(self.segments):
            if low <= box[0] and box[2] <= high:
                return index
        return None

    def edge_of(self, box):
        touches = [edge for edge, touched in zip(EDGES, (box[0] == 0, box[2] == self.width,
                                                         box[1] == 0, box[3] == self.height)) if touched]
        return touches[0] if len(touches) == 1 else None

    def problems(self):
        found = [f"{name} {um(low)} to {um(high)} um is empty" for name, low, high in self.segments if high <= low]
        if self.band[1] <= self.band[0]:
            found.append("the logic band is empty")
        return found


# ------------------------------------------------------------------------------
# Pin geometry
# ------------------------------------------------------------------------------
def pin_box(pin):
    xs, ys = [], []
    for _, shapes in pin["ports"]:
        for _, _, values in shapes:
            xs.extend(nm(value) for value in values[0::2])
            ys.extend(nm(value) for value in values[1::2])
    return min(xs), min(ys), max(xs), max(ys)


def centre(box):
    return Fraction(box[0] + box[2], 2), Fraction(box[1] + box[3], 2)


def relative_ports(pin):
    x, y = centre(pin_box(pin))
    ports = []
    for port_class, shapes in pin["ports"]:
        moved = []
        for layer, kind, values in shapes:
            offsets = [nm(value) - (y if index % 2 else x) for index, value in enumerate(values)]
            moved.append((layer, kind, tuple(offsets)))
        ports.append((port_class, tuple(sorted(moved))))
    return Counter(ports)


# North and south pins keep their distance from the nearer end of their
# segment. A channel keeps its width, so its two ends agree, but a column pin
# halfway along its column has no nearer end and is not placed.
def rule_place(edge, box, start, new):
    x, y = centre(box)
    if edge in ("north", "south"):
        index = start.segment_of(box)
        if index is None:
            raise Unplaced("in no segment of the start")
        name, low, high = start.segments[index]
        _, new_low, new_high = new.segments[index]
        from_low, from_high = x - low, high - x
        if from_low == from_high and high - low != new_high - new_low:
            raise Unplaced(f"halfway along the {name}")
        x = new_low + from_low if from_low <= from_high else new_high - from_high
        if edge == "north":
            y = new.height - (start.height - y)
        return x, y
    tracks = (2 * y * new.height + TRACK * start.height) // (2 * TRACK * start.height)
    if edge == "east":
        x = new.width - (start.width - x)
    return x, TRACK * tracks


def place_text(place):
    return f"({um(place[0])}, {um(place[1])}) um"


# ------------------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------------------
# As the release 2.0 abstract shows, pdngen centres the first strap of the
# first net on the offset from the core's west edge, and the grid starts with
# the ground net. The next net follows one width and spacing east, and the
# group repeats at the pitch while a strap still fits inside the core.
def strap_rule(outline, settings, net_index):
    width, pitch = settings["strap_width"], settings["strap_pitch"]
    x = outline.core[0] + settings["strap_offset"] - width // 2 + net_index * (width + settings["strap_spacing"])
    places = []
    while x + width <= outline.core[2]:
        places.append(x)
        x += pitch
    return places


def read_straps(pin, layer, height):
    straps, problems = {}, []
    for _, shapes in pin["ports"]:
        for shape_layer, kind, values in shapes:
            if shape_layer != layer or kind != "RECT":
                problems.append(f"{kind} on {shape_layer}")
                continue
            x_low, y_low, x_high, y_high = (nm(value) for value in values)
            straps.setdefault((x_low, x_high), []).append((y_low, y_high))
    return {place: pieces_of(pieces, height) for place, pieces in straps.items()}, problems


# Pieces are held by their distance from the nearer die edge, so a full-height
# strap and its end pieces compare equal between two heights.
def pieces_of(pieces, height):
    def anchor(y):
        return ("south", y) if 2 * y <= height else ("north", height - y)
    return tuple(sorted((anchor(low), anchor(high)) for low, high in pieces))


def strap_figures(name, straps, outline, expected, settings):
    places = sorted(straps)
    widths = sorted({high - low for low, high in places})
    pitches = sorted({b[0] - a[0] for a, b in zip(places, places[1:])})
    full = sum(1 for pieces in straps.values() if (("south", 0), ("north", 0)) in pieces)
    ends = sorted({abs(high[1] - low[1]) for pieces in straps.values() for low, high in pieces
                   if low[0] == high[0]})
    first = (Fraction(places[0][0] + places[0][1], 2) - outline.core[0]) if places else None
    rule_first = expected[0] + Fraction(settings["strap_width"], 2) - outline.core[0] if expected else None
    return (f"      {name:<4} count {len(places)} (rule {len(expected)}), "
            f"width {' '.join(um(value) for value in widths) or '-'} (rule {um(settings['strap_width'])}), "
            f"pitch {' '.join(um(value) for value in pitches) or '-'} (rule {um(settings['strap_pitch'])}), "
            f"first centre {um(first) if first is not None else '-'} "
            f"(rule {um(rule_first) if rule_first is not None else '-'}) um from the core's west edge, "
            f"{full} full height 0 to {um(outline.height)} um, "
            f"end pieces {' '.join(um(value) for value in ends) or '-'} um")


def check_supply(report, title, macro, outline, settings, template=None):
    pins = macro["pins"]
    lines, counts, problems, templates = [], [], [], set()
    for net_index, use in enumerate(SUPPLY_USES):
        names = [name for name, pin in pins.items() if pin["use"] == use]
        if len(names) != 1:
            problems.append(f"{len(names)} pins of USE {use}")
            continue
        straps, bad = read_straps(pins[names[0]], settings["strap_layer"], outline.height)
        problems.extend(f"{names[0]}: {text}" for text in bad)
        expected = strap_rule(outline, settings, net_index)
        width = settings["strap_width"]
        if sorted(straps) != [(x, x + width) for x in expected]:
            missing = sorted(set(expected) - {low for low, _ in straps})
            extra = sorted(low for low, high in straps if low not in expected or high != low + width)
            problems.append(f"{names[0]}: straps off the rule"
                            + (f", none at x {' '.join(um(x) for x in missing[:4])}" if missing else "")
                            + (f", found at x {' '.join(um(x) for x in extra[:4])}" if extra else ""))
        templates.update(straps.values())
        counts.append(f"{names[0]} {len(straps)}")
        lines.append(strap_figures(names[0], straps, outline, expected, settings))
    if len(templates) > 1:
        problems.append(f"straps of {len(templates)} kinds of pieces")
    if template is not None and templates and templates != {template}:
        problems.append("pieces differ from those at the start")
    if not any((("south", 0), ("north", 0)) in pieces for pieces in templates):
        problems.append("no full-height strap")
    report.item(title, f"{' and '.join(counts)} straps on {settings['strap_layer']}, core {um(outline.core[0])} to "
                f"{um(outline.core[2])} um" + (", " + "; ".join(problems) if problems else ""), not problems)
    for line in lines:
        report.say(line)
    return next(iter(templates)) if len(templates) == 1 else None


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def names_text(names, limit=6):
    return " ".join(names[:limit]) + (" ..." if len(names) > limit else "")


def compare(report, new, old, settings, macro_size, start_macro_size=None, cell=None, side_rule="band"):
    new_header, new_macros = new
    old_header, old_macros = old
    report.item("header", "VERSION, BUSBITCHARS, DIVIDERCHAR and UNITS equal" if new_header == old_header
                else f"{new_header} against {old_header}", new_header == old_header)
    if cell is None:
        report.item("macro name", f"{' '.join(new_macros)} against {' '.join(old_macros)}",
                    list(new_macros) == list(old_macros))
    else:
        report.item("macro name", f"{' '.join(new_macros)}, cell {cell}, start {' '.join(old_macros)}",
                    list(new_macros) == [cell] and len(old_macros) == 1)
    new_macro = next(iter(new_macros.values()))
    old_macro = next(iter(old_macros.values()))
    if cell is not None:
        # The cell name of the new abstract stands in its FOREIGN statement too
        foreign = f"FOREIGN {cell} "
        new_macro = dict(new_macro, statements=[
            f"FOREIGN {next(iter(old_macros))} " + statement[len(foreign):] if statement.startswith(foreign)
            else statement for statement in new_macro["statements"]])
    statements_equal = Counter(new_macro["statements"]) == Counter(old_macro["statements"])
    report.item("macro statements", "; ".join(new_macro["statements"]) if statements_equal else
                f"{'; '.join(new_macro['statements'])} against {'; '.join(old_macro['statements'])}",
                statements_equal)

    # Outlines
    start = Outline(tuple(nm(value) for value in old_macro["size"]), settings, start_macro_size or macro_size)
    outline = Outline(tuple(nm(value) for value in new_macro["size"]), settings, macro_size)
    report.say(f"NOTE  {'size':<24} {um(outline.width)} by {um(outline.height)} um, start "
               f"{um(start.width)} by {um(start.height)} um, not compared")
    problems = outline.problems() + [f"start: {text}" for text in start.problems()]
    report.item("floorplan", f"core {um(outline.core_width)} by {um(outline.core_height)} um, macro rows from "
                f"x {um(outline.row_x)} um, macros {um(macro_size[0])} by {um(macro_size[1])} um"
                + (", " + "; ".join(problems) if problems else ""), not problems)
    for (name, low, high), (_, start_low, start_high) in zip(outline.segments, start.segments):
        report.say(f"      {name:<12} {um(low)} to {um(high)} um, start {um(start_low)} to {um(start_high)} um")
    report.say(f"      {'logic band':<12} {um(outline.band[0])} to {um(outline.band[1])} um, start "
               f"{um(start.band[0])} to {um(start.band[1])} um")
    if problems:
        return

    # Names and statements
    new_pins, old_pins = new_macro["pins"], old_macro["pins"]
    added, removed = sorted(set(new_pins) - set(old_pins)), sorted(set(old_pins) - set(new_pins))
    report.item("pin names", f"{len(new_pins)} pins, start {len(old_pins)}"
                + (f", added {names_text(added)}" if added else "")
                + (f", removed {names_text(removed)}" if removed else ""), not added and not removed)
    common = sorted(set(new_pins) & set(old_pins))
    for field, title in (("direction", "pin directions"), ("use", "pin uses"), ("other", "pin statements")):
        names = [name for name in common if (Counter(new_pins[name][field]) != Counter(old_pins[name][field])
                                             if field == "other" else new_pins[name][field] != old_pins[name][field])]
        for name in names:
            report.say(f"      {name}: {field} {new_pins[name][field]}, start {old_pins[name][field]}")
        report.item(title, f"{len(common) - len(names)} of {len(common)} pins equal"
                    + (f", differ on {names_text(names)}" if names else ""), not names)

    # Signal pin shapes, edges and places
    signals = [name for name in common if old_pins[name]["use"] not in SUPPLY_USES]
    names = [name for name in signals if relative_ports(new_pins[name]) != relative_ports(old_pins[name])]
    shapes = sum(len(shapes) for name in signals for _, shapes in new_pins[name]["ports"])
    report.item("pin shapes", f"{len(signals) - len(names)} of {len(signals)} signal pins with equal layers "
                f"and sizes, {shapes} shapes" + (f", differ on {names_text(names)}" if names else ""), not names)

    edges, unplaced = {}, []
    for name in signals:
        new_edge = outline.edge_of(pin_box(new_pins[name]))
        old_edge = start.edge_of(pin_box(old_pins[name]))
        if new_edge is None or old_edge is None or new_edge != old_edge:
            unplaced.append(name)
            report.say(f"      {name}: edge {new_edge or 'none'}, start {old_edge or 'none'}")
        else:
            edges[name] = new_edge
    tally = Counter(edges.values())
    report.item("pin edges", ", ".join(f"{edge} {tally[edge]}" for edge in EDGES) + " signal pins"
                + (f", on no edge or another edge: {names_text(unplaced)}" if unplaced else ""), not unplaced)

    wrong, unruled = [], []
    for name, edge in edges.items():
        try:
            x, y = rule_place(edge, pin_box(old_pins[name]), start, outline)
        except Unplaced as reason:
            unruled.append(name)
            report.say(f"      {name}: no rule place, {reason}")
            continue
        found = centre(pin_box(new_pins[name]))
        if found != (x, y):
            wrong.append(name)
            report.say(f"      {name}: centre {place_text(found)}, rule {place_text((x, y))}")
    placed = len(edges) - len(unruled)
    report.item("pin places", f"{placed - len(wrong)} of {placed} signal pins at the rule's place"
                + (f", off on {names_text(wrong)}" if wrong else "")
                + (f", no rule place for {names_text(unruled)}" if unruled else ""), not wrong and not unruled)

    # Order along each edge
    differing, ties = [], []
    for edge in EDGES:
        axis = 1 if edge in ("west", "east") else 0
        orders = []
        for pins in (new_pins, old_pins):
            along = sorted((centre(pin_box(pins[name]))[axis], name) for name, side in edges.items() if side == edge)
            coordinates = [coordinate for coordinate, _ in along]
            ties.extend(f"{edge} {um(value)}" for value, count in Counter(coordinates).items() if count > 1)
            orders.append([name for _, name in along])
        moved = [new for new, old in zip(*orders) if new != old]
        if moved:
            differing.append(f"{edge} edge at {names_text(sorted(moved))}")
    report.item("pin order", ", ".join(f"{edge} {tally[edge]}" for edge in EDGES) + " pins in the start's order"
                if not differing and not ties else
                "; ".join(differing + [f"two pins at {tie} um" for tie in sorted(set(ties))]),
                not differing and not ties)

    # Keep-outs
    outside = []
    for name, edge in edges.items():
        box = pin_box(new_pins[name])
        if edge in ("north", "south"):
            index = outline.segment_of(box)
            clock = name in settings["clock_pins"]
            if index is None or (clock and index != 1):
                outside.append(name)
                report.say(f"      {name}: x {um(box[0])} to {um(box[2])} um, "
                           + ("not in channel 1" if clock else "over a macro or halo"))
    clocks = [name for name in settings["clock_pins"] if edges.get(name) in ("north", "south")]
    low, high = outline.segments[1][1:]
    report.item("pin segments", f"{tally['north'] + tally['south'] - len(outside)} of "
                f"{tally['north'] + tally['south']} north and south pins in a segment, {len(clocks)} clock pins "
                f"for channel 1 at {um(low)} to {um(high)} um"
                + (f", outside on {names_text(outside)}" if outside else ""),
                not outside and len(clocks) == len(settings["clock_pins"]))

    # Where the columns beside the macro rows hold cells over the whole core
    # height, a west or east pin faces a column and need not face the band.
    if side_rule == "columns":
        widths = {edge: high - low for edge, (_, low, high) in (("west", outline.segments[0]),
                                                              ("east", outline.segments[-1]))}
        sides = tally["west"] + tally["east"]
        narrow = [edge for edge, width in widths.items() if width < settings["macro_halo"]]
        report.item("pin columns", f"{sides} west and east pins facing columns of {um(widths['west'])} and "
                    f"{um(widths['east'])} um beside the macro rows"
                    + (f", {' and '.join(narrow)} narrower than a halo" if narrow else ""), not narrow)
    outside = []
    for name, edge in edges.items():
        box = pin_box(new_pins[name])
        if side_rule == "columns":
            continue
        if edge in ("west", "east") and not (outline.band[0] <= box[1] and box[3] <= outline.band[1]):
            outside.append(name)
            report.say(f"      {name}: y {um(box[1])} to {um(box[3])} um, outside the logic band")
    sides = tally["west"] + tally["east"]
    if side_rule == "band":
        report.item("pin band", f"{sides - len(outside)} of {sides} west and east pins within "
                    f"{um(outline.band[0])} to {um(outline.band[1])} um"
                    + (f", outside on {names_text(outside)}" if outside else ""), not outside)

    # Supply straps
    template = check_supply(report, "supply rule at start", old_macro, start, settings)
    check_supply(report, "supply straps", new_macro, outline, settings, template)

    # Antenna figures describe the new layout's own wiring
    names = [name for name in common if new_pins[name]["antenna"] != old_pins[name]["antenna"]]
    report.say(f"NOTE  {'pin antenna figures':<24} {len(common) - len(names)} of {len(common)} pins equal"
               + (f", differ on {names_text(names, 4)}, not failed on" if names else ""))
    report.say(f"NOTE  {'obstructions':<24} {new_macro['obstructions']} statements, start "
               f"{old_macro['obstructions']}, not compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract of the compact outline")
    parser.add_argument("--start", type=Path, required=True, help="release 2.0 abstract")
    parser.add_argument("--settings", type=Path, nargs="+", default=[Path("flow/settings.tcl")],
                        help="layout settings files in the flow's order, later ones overriding")
    parser.add_argument("--macro-lef", type=Path, help="abstract of the SRAM, from the PDK by default")
    parser.add_argument("--sram", default=SRAM, help=f"SRAM cell of the new abstract (default {SRAM})")
    parser.add_argument("--start-sram", default=SRAM, help=f"SRAM cell of the start abstract (default {SRAM})")
    parser.add_argument("--cell", help="cell name of the new abstract, when it differs from the start's")
    parser.add_argument("--side-pins", choices=("band", "columns"), default="band",
                        help="west and east pins face the logic band, or the columns beside the macro rows")
    parser.add_argument("--out", type=Path, help="folder for pin_check.txt")
    args = parser.parse_args()
    report = Report()
    report.say(f"pin_check_compact: {args.lef} against {args.start}")
    try:
        if args.macro_lef is None and not os.environ.get("PDK_ROOT"):
            raise LefError("PDK_ROOT is not set and --macro-lef not given")
        kit_lef = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
        macro_lef = args.macro_lef or kit_lef / f"{args.sram}.lef"
        settings = read_settings(args.settings)
        macro_size = read_macro_size(macro_lef, args.sram)
        start_size = macro_size if args.start_sram == args.sram else \
            read_macro_size(kit_lef / f"{args.start_sram}.lef", args.start_sram)
        compare(report, read_abstract(args.lef), read_abstract(args.start), settings, macro_size, start_size,
                args.cell, args.side_pins)
    except (LefError, OSError, UnicodeDecodeError, IndexError, ValueError, ArithmeticError) as error:
        report.item("abstract", f"cannot be compared: {error}", False)
    verdict = "PASS" if report.failures == 0 else f"FAIL ({report.failures} items)"
    report.say(f"pin_check_compact: {verdict}")
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "pin_check.txt").write_text("\n".join(report.lines) + "\n")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
