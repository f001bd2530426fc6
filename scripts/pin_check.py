#!/usr/bin/env python3
# ==============================================================================
# pin_check.py: one abstract's pins against another's
# ==============================================================================
"""Compares a LEF abstract with that of an earlier release. The macro's size
and every pin's name, direction, use and port shapes must be equal, and so
must every other statement outside the obstructions."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------
# Statements as word lists after their line number. A statement ends at ';',
# except a block's opening line (MACRO name, PIN name, PORT, OBS, UNITS) and
# END, which takes the word after it only from its own line.
OPENERS = {"MACRO": 1, "PIN": 1, "PORT": 0, "OBS": 0, "UNITS": 0, "PROPERTYDEFINITIONS": 0}


def statements(path):
    words = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        words.extend((word, line_number) for word in line.replace(";", " ; ").split())
    found, index = [], 0
    while index < len(words):
        word, line_number = words[index]
        if word == ";":
            raise LefError(f"{path.name}:{line_number}: empty statement")
        if word in OPENERS:
            count = OPENERS[word]
            found.append([line_number] + [text for text, _ in words[index:index + 1 + count]])
            index += 1 + count
            continue
        if word == "END":
            follows = index + 1 < len(words) and words[index + 1][1] == line_number and words[index + 1][0] != ";"
            found.append([line_number, "END"] + ([words[index + 1][0]] if follows else []))
            index += 2 if follows else 1
            continue
        statement = [line_number]
        while index < len(words) and words[index][0] != ";":
            statement.append(words[index][0])
            index += 1
        if index == len(words):
            raise LefError(f"{path.name}:{line_number}: statement not ended: {' '.join(statement[1:])}")
        found.append(statement)
        index += 1
    return found


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number")


def read_abstract(path):
    if not path.is_file():
        raise LefError(f"{path}: no such file")
    items = iter(statements(path))
    header, macros = [], {}
    for statement in items:
        line, keyword, rest = statement[0], statement[1], statement[2:]
        where = f"{path.name}:{line}"
        if keyword == "MACRO":
            macros[rest[0]] = read_macro(items, rest[0], path)
        elif keyword == "END" and rest == ["LIBRARY"]:
            break
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            body = [keyword]
            for inner in items:
                if inner[1] == "END":
                    if inner[2:] != [keyword]:
                        raise LefError(f"{path.name}:{inner[0]}: END {' '.join(inner[2:])} closes {keyword}")
                    break
                body.append(" ".join(inner[1:]))
            else:
                raise LefError(f"{where}: {keyword} not closed")
            header.append(" / ".join(body))
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            header.append(" ".join(statement[1:]))
        else:
            raise LefError(f"{where}: statement not understood: {' '.join(statement[1:])}")
    else:
        raise LefError(f"{path.name}: no END LIBRARY")
    if len(macros) != 1:
        raise LefError(f"{path.name}: {len(macros)} macros, expected one")
    return header, macros


def read_macro(items, name, path):
    macro = {"name": name, "statements": [], "size": None, "pins": {}, "obstructions": 0}
    for statement in items:
        line, keyword, rest = statement[0], statement[1], statement[2:]
        where = f"{path.name}:{line}"
        if keyword == "END":
            if rest != [name]:
                raise LefError(f"{where}: END {' '.join(rest)} inside macro {name}")
            if macro["size"] is None:
                raise LefError(f"{path.name}: macro {name} has no SIZE")
            return macro
        if keyword == "PIN":
            if rest[0] in macro["pins"]:
                raise LefError(f"{where}: pin {rest[0]} given twice")
            macro["pins"][rest[0]] = read_pin(items, rest[0], path)
        elif keyword == "OBS":
            macro["obstructions"] = skip_block(items, where)
        elif keyword == "SIZE":
            if len(rest) != 3 or rest[1] != "BY":
                raise LefError(f"{where}: SIZE not understood")
            macro["size"] = (number(rest[0], where), number(rest[2], where))
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
            macro["statements"].append(" ".join(statement[1:]))
        else:
            raise LefError(f"{where}: statement not understood in macro {name}: {' '.join(statement[1:])}")
    raise LefError(f"{path.name}: macro {name} not closed")


def read_pin(items, name, path):
    pin = {"direction": None, "use": None, "ports": [], "antenna": [], "other": []}
    for statement in items:
        line, keyword, rest = statement[0], statement[1], statement[2:]
        where = f"{path.name}:{line}"
        if keyword == "END":
            if rest != [name]:
                raise LefError(f"{where}: END {' '.join(rest)} inside pin {name}")
            if pin["direction"] is None or not pin["ports"]:
                raise LefError(f"{path.name}: pin {name} has no DIRECTION or no PORT")
            return pin
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(rest)
        elif keyword == "USE":
            pin["use"] = " ".join(rest)
        elif keyword == "PORT":
            pin["ports"].append(read_port(items, name, path, where))
        elif keyword.startswith("ANTENNA"):
            pin["antenna"].append(" ".join(statement[1:]))
        elif keyword in ("SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                         "GROUNDSENSITIVITY"):
            pin["other"].append(" ".join(statement[1:]))
        else:
            raise LefError(f"{where}: statement not understood in pin {name}: {' '.join(statement[1:])}")
    raise LefError(f"{path.name}: pin {name} not closed")


def read_port(items, pin_name, path, opened):
    shapes, layer, port_class = [], None, None
    for statement in items:
        line, keyword, rest = statement[0], statement[1], statement[2:]
        where = f"{path.name}:{line}"
        if keyword == "END":
            if rest:
                raise LefError(f"{where}: END {' '.join(rest)} inside a port of {pin_name}")
            if not shapes:
                raise LefError(f"{opened}: port of {pin_name} has no shape")
            return (port_class, tuple(sorted(shapes)))
        if keyword == "CLASS":
            port_class = " ".join(rest)
        elif keyword == "LAYER":
            if len(rest) != 1:
                raise LefError(f"{where}: LAYER with options not understood: {' '.join(rest)}")
            layer = rest[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{where}: {keyword} before any LAYER in pin {pin_name}")
            values = [number(value, where) for value in rest]
            if keyword == "RECT":
                if len(values) != 4:
                    raise LefError(f"{where}: RECT needs four numbers")
                x_low, y_low, x_high, y_high = values
                values = [min(x_low, x_high), min(y_low, y_high), max(x_low, x_high), max(y_low, y_high)]
            elif len(values) < 6 or len(values) % 2:
                raise LefError(f"{where}: POLYGON needs three or more points")
            shapes.append((layer, keyword, tuple(values)))
        else:
            raise LefError(f"{where}: statement not understood in a port of {pin_name}: {' '.join(statement[1:])}")
    raise LefError(f"{opened}: port of {pin_name} not closed")


def skip_block(items, opened):
    count = 0
    for statement in items:
        if statement[1] == "END":
            if len(statement) != 2:
                raise LefError(f"{opened}: END {' '.join(statement[2:])} inside OBS")
            return count
        count += 1
    raise LefError(f"{opened}: OBS not closed")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def port_text(port):
    port_class, shapes = port
    return (f"class {port_class}, " if port_class else "") + "; ".join(shape_text(shape) for shape in shapes)


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def item(self, name, detail, passed):
        self.failures += 0 if passed else 1
        self.say(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)


def compare(report, new, old, antenna_may_differ):
    new_header, new_macros = new
    old_header, old_macros = old
    report.item("header", "VERSION, BUSBITCHARS, DIVIDERCHAR and UNITS equal" if new_header == old_header
                else f"{new_header} against {old_header}", new_header == old_header)
    report.item("macro name", f"{' '.join(new_macros)} against {' '.join(old_macros)}",
                list(new_macros) == list(old_macros))
    new_macro = next(iter(new_macros.values()))
    old_macro = next(iter(old_macros.values()))

    size_new, size_old = new_macro["size"], old_macro["size"]
    report.item("size", f"{size_new[0]} by {size_new[1]} um, start {size_old[0]} by {size_old[1]} um",
                size_new == size_old)
    statements_equal = Counter(new_macro["statements"]) == Counter(old_macro["statements"])
    report.item("macro statements", "; ".join(new_macro["statements"]) if statements_equal else
                f"{'; '.join(new_macro['statements'])} against {'; '.join(old_macro['statements'])}",
                statements_equal)

    new_pins, old_pins = new_macro["pins"], old_macro["pins"]
    added, removed = sorted(set(new_pins) - set(old_pins)), sorted(set(old_pins) - set(new_pins))
    report.item("pin names", f"{len(new_pins)} pins, start {len(old_pins)}"
                + (f", added {' '.join(added[:6])}" if added else "")
                + (f", removed {' '.join(removed[:6])}" if removed else ""), not added and not removed)

    differing = {"direction": [], "use": [], "ports": [], "other": [], "antenna": []}
    for name in sorted(set(new_pins) & set(old_pins)):
        new_pin, old_pin = new_pins[name], old_pins[name]
        for field in ("direction", "use"):
            if new_pin[field] != old_pin[field]:
                differing[field].append(name)
                report.say(f"      {name}: {field.upper()} {new_pin[field]}, start {old_pin[field]}")
        if Counter(new_pin["ports"]) != Counter(old_pin["ports"]):
            differing["ports"].append(name)
            for port in sorted(set(new_pin["ports"]) - set(old_pin["ports"])):
                report.say(f"      {name}: port {port_text(port)}")
            for port in sorted(set(old_pin["ports"]) - set(new_pin["ports"])):
                report.say(f"      {name}: start port {port_text(port)}")
        if Counter(new_pin["other"]) != Counter(old_pin["other"]):
            differing["other"].append(name)
            report.say(f"      {name}: {'; '.join(new_pin['other'])}, start {'; '.join(old_pin['other'])}")
        if new_pin["antenna"] != old_pin["antenna"]:
            differing["antenna"].append(name)

    shapes = sum(len(shapes) for pin in new_pins.values() for _, shapes in pin["ports"])
    common = len(set(new_pins) & set(old_pins))
    for field, title in (("direction", "pin directions"), ("use", "pin uses"), ("ports", "pin shapes"),
                         ("other", "pin statements")):
        names = differing[field]
        detail = f"{common - len(names)} of {common} pins equal"
        if field == "ports":
            detail += f", {shapes} shapes in all"
        if names:
            detail += f", differ on {' '.join(names[:6])}" + (" ..." if len(names) > 6 else "")
        report.item(title, detail, not names)

    names = differing["antenna"]
    detail = f"{common - len(names)} of {common} pins with equal antenna figures"
    if names:
        detail += f", differ on {' '.join(names[:4])}" + (" ..." if len(names) > 4 else "")
    if names and antenna_may_differ:
        report.say(f"NOTE  {'pin antenna figures':<24} {detail}, accepted by --antenna-may-differ")
    else:
        report.item("pin antenna figures", detail, not names)
    report.say(f"NOTE  {'obstructions':<24} {new_macro['obstructions']} statements, start "
               f"{old_macro['obstructions']}, not compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="new abstract")
    parser.add_argument("--start", type=Path, required=True, help="abstract of the earlier release")
    parser.add_argument("--antenna-may-differ", action="store_true",
                        help="list pins whose antenna figures differ without failing on them")
    parser.add_argument("--out", type=Path, help="folder for pin_check.txt")
    args = parser.parse_args()
    report = Report()
    report.say(f"pin_check: {args.lef} against {args.start}")
    try:
        compare(report, read_abstract(args.lef), read_abstract(args.start), args.antenna_may_differ)
    except (LefError, OSError, UnicodeDecodeError, IndexError) as error:
        report.item("abstract", f"cannot be compared: {error}", False)
    verdict = "PASS" if report.failures == 0 else f"FAIL ({report.failures} items)"
    report.say(f"pin_check: {verdict}")
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "pin_check.txt").write_text("\n".join(report.lines) + "\n")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
