#!/usr/bin/env python3
# ==============================================================================
# mask_check.py: base layers of a metal-only release unchanged
# ==============================================================================
"""Compares a GDS layout with the one it was changed from, layer by layer, and
fails when a shape changed on any layer other than the routing layers."""

import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layers that a metal-only change may touch, by their name in the kit's layer
# properties, with the purposes that belong to them
ROUTING = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
           "Metal5", "TopVia1", "TopMetal1")
ROUTING_PURPOSES = ("drawing", "pin", "label", "text")
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class MaskError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------
def read_layer_names(path):
    """Name of each (layer, datatype) of the kit, such as Metal2.pin."""
    text = Path(path).read_text()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]+)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", block)
        if name and source:
            names[(int(source[1]), int(source[2]))] = name[1].strip()
    if not names:
        raise MaskError(f"{path}: no named layers")
    missing = [f"{layer}.{purpose}" for layer in ROUTING for purpose in ("drawing",)
               if f"{layer}.{purpose}" not in names.values()]
    if missing:
        raise MaskError(f"{path}: no layer {', '.join(missing)}")
    return names


def is_routing(name):
    if name is None or "." not in name:
        return False
    layer, purpose = name.split(".", 1)
    return layer in ROUTING and purpose in ROUTING_PURPOSES


# ------------------------------------------------------------------------------
# Cell contents
# ------------------------------------------------------------------------------
def shape_key(shape):
    """Text of a shape that equal geometry gives whatever its kind."""
    if shape.is_text():
        return "T" + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return "P" + str(shape.polygon)
    return "S" + str(shape)


def instance_key(instance):
    if instance.is_complex():
        placement = str(instance.dcplx_trans)
    else:
        placement = str(instance.trans)
    if instance.is_regular_array():
        placement += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return placement


def instance_count(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


class Contents:
    """Per layer, a hash of each cell's flattened shapes and their count."""

    def __init__(self, layout, path):
        self.layout = layout
        tops = layout.top_cells()
        if len(tops) != 1:
            raise MaskError(f"{path}: {len(tops)} top cells, expected one")
        self.top = tops[0]
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.digest = {}
        self.count = {}
        self.fingerprint = {}
        for cell_index in layout.each_cell_bottom_up():
            if cell_index != self.top.cell_index():
                self.add_cell(layout.cell(cell_index))

    def add_cell(self, cell):
        digests = {}
        counts = {}
        instances = list(cell.each_inst())
        for key, index in self.layers.items():
            own = sorted(shape_key(shape) for shape in cell.shapes(index).each())
            placed = []
            total = len(own)
            for instance in instances:
                child = instance.cell_index
                if self.count[child].get(key, 0):
                    placed.append(f"{self.digest[child][key]} {instance_key(instance)}")
                    total += self.count[child][key] * instance_count(instance)
            if total:
                text = "\n".join(own) + "\n--\n" + "\n".join(sorted(placed))
                digests[key] = hashlib.sha1(text.encode()).hexdigest()
                counts[key] = total
        index = cell.cell_index()
        self.digest[index] = digests
        self.count[index] = counts
        summary = "\n".join(f"{key} {digests[key]}" for key in sorted(digests))
        self.fingerprint[index] = hashlib.sha1(summary.encode()).hexdigest()

    def top_instances(self):
        """Top-level placements, keyed by the placed content, not the cell name."""
        found = Counter()
        cells = {}
        for instance in self.top.each_inst():
            child = instance.cell_index
            key = (self.fingerprint[child], instance_key(instance))
            found[key] += 1
            cells[key] = child
        return found, cells

    def top_shapes(self, key):
        if key not in self.layers:
            return Counter()
        return Counter(shape_key(shape) for shape in self.top.shapes(self.layers[key]).each())


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(new, old):
    """Shapes added and removed on each layer, flattened, and the placements behind them."""
    new_placed, new_cells = new.top_instances()
    old_placed, old_cells = old.top_instances()
    added_instances = new_placed - old_placed
    removed_instances = old_placed - new_placed

    changes = {}
    for key in sorted(set(new.layers) | set(old.layers)):
        new_shapes = new.top_shapes(key)
        old_shapes = old.top_shapes(key)
        added = sum((new_shapes - old_shapes).values())
        removed = sum((old_shapes - new_shapes).values())

        # Placements that differ are matched again on this layer alone, so a
        # cell that changed on one layer counts only there
        new_layer = Counter()
        old_layer = Counter()
        new_sizes = {}
        old_sizes = {}
        for (fingerprint, placement), number in added_instances.items():
            child = new_cells[(fingerprint, placement)]
            if new.count[child].get(key, 0):
                layer_key = (new.digest[child][key], placement)
                new_layer[layer_key] += number
                new_sizes[layer_key] = new.count[child][key]
        for (fingerprint, placement), number in removed_instances.items():
            child = old_cells[(fingerprint, placement)]
            if old.count[child].get(key, 0):
                layer_key = (old.digest[child][key], placement)
                old_layer[layer_key] += number
                old_sizes[layer_key] = old.count[child][key]
        added += sum(number * new_sizes[layer_key] for layer_key, number in (new_layer - old_layer).items())
        removed += sum(number * old_sizes[layer_key] for layer_key, number in (old_layer - new_layer).items())
        if added or removed:
            changes[key] = (added, removed)

    placements = (sum(added_instances.values()), sum(removed_instances.values()),
                  Counter(new.layout.cell(new_cells[key]).name for key in added_instances),
                  Counter(old.layout.cell(old_cells[key]).name for key in removed_instances))
    return changes, placements


def summary(counter, count=4):
    names = [f"{number} {name}" for name, number in counter.most_common(count)]
    more = len(counter) - count
    return ", ".join(names) + (f" and {more} more cells" if more > 0 else "")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, help="changed layout")
    parser.add_argument("--start", type=Path, required=True, help="layout that the change started from")
    parser.add_argument("--layers", type=Path, help="layer properties (default: the kit's)")
    parser.add_argument("--out", type=Path, help="folder for mask_check.txt")
    args = parser.parse_args()
    started = time.time()
    lines = []

    def say(line):
        print(line)
        lines.append(line)

    def finish(status):
        if args.out:
            args.out.mkdir(parents=True, exist_ok=True)
            (args.out / "mask_check.txt").write_text("\n".join(lines) + "\n")
        return status

    try:
        layer_file = args.layers
        if layer_file is None:
            if not os.environ.get("PDK_ROOT"):
                raise MaskError("PDK_ROOT is not set, and no --layers file was given")
            layer_file = Path(os.environ["PDK_ROOT"]) / LAYER_PROPERTIES
        names = read_layer_names(layer_file)
        layouts = []
        for path in (args.gds, args.start):
            if not path.is_file():
                raise MaskError(f"{path}: no such file")
            layout = db.Layout()
            layout.read(str(path))
            layouts.append(layout)
        if layouts[0].dbu != layouts[1].dbu:
            raise MaskError(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu} um")
        new = Contents(layouts[0], args.gds)
        old = Contents(layouts[1], args.start)
        changes, (added, removed, added_cells, removed_cells) = compare(new, old)
    except (MaskError, OSError, RuntimeError) as error:
        say(f"mask_check: FAIL: {error}")
        return finish(1)

    say(f"layouts     {args.gds} ({new.top.name}), start {args.start} ({old.top.name})")
    say(f"layers      {len(set(new.layers) | set(old.layers))} in the two files, "
        f"{sum(is_routing(names.get(key)) for key in set(new.layers) | set(old.layers))} of them routing layers")
    say(f"placements  {added} only in the new layout, {removed} only in the start layout")
    if added_cells:
        say(f"            new: {summary(added_cells)}")
    if removed_cells:
        say(f"            gone: {summary(removed_cells)}")

    base = []
    say(f"{'layer':20} {'gds':>8}  {'class':8} {'added':>9} {'removed':>9}")
    for key, (added_shapes, removed_shapes) in changes.items():
        name = names.get(key, "(not in the kit)")
        kind = "routing" if is_routing(names.get(key)) else "base"
        if kind == "base":
            base.append(name)
        say(f"{name:20} {key[0]:>4}/{key[1]:<3}  {kind:8} {added_shapes:9d} {removed_shapes:9d}")
    if not changes:
        say("            no shape differs on any layer")
    say(f"time        {time.time() - started:.1f} s")

    if base:
        say(f"mask_check: FAIL: {len(base)} base layers changed ({', '.join(base[:6])}"
            f"{' ...' if len(base) > 6 else ''})")
        return finish(1)
    say(f"mask_check: PASS: {len(changes)} layers changed, all of them routing layers")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
