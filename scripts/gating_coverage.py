#!/usr/bin/env python3
# ==============================================================================
# gating_coverage.py: share of flip-flops behind clock gates
# ==============================================================================
"""Share of flip-flops whose clock comes through an integrated clock gate."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
import netlist as netlist_reader  # noqa: E402

TARGET_PCT = 90.0


def drivers(design, cells, alias):
    table = {}
    for instance in design.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            raise netlist_reader.NetlistError(f"cell {instance.cell} is missing from Liberty")
        for pin in cell.outputs:
            for bit in instance.pins.get(pin, []):
                table[alias.get(bit, bit)] = (instance, cell)
    return table


def clock_source(net, table, alias):
    """The first driver behind buffers and inverters: a gate instance, or a port name."""
    for _ in range(200):
        net = alias.get(net, net)
        driver = table.get(net)
        if driver is None:
            return "port", net
        instance, cell = driver
        if cell.clock_gate:
            return "gate", instance.name
        follower = cell.follower()
        if follower is None:
            return "logic", instance.name
        net = instance.net(follower[0])
    raise netlist_reader.NetlistError(f"clock path at {net} does not end")


def tied_off(source, design, cells):
    """True when a clock comes from a cell without inputs, a tie cell."""
    kind, name = source
    return kind == "logic" and not cells[design.instances[name].cell].inputs


def group_of(name):
    """Instance name up to its last hierarchy level, for the ungated summary."""
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name.rsplit(".", 1)[0] if "." in name else name.split("[")[0].split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="spr")
    parser.add_argument("--liberty", action="append", type=Path, help="default: the kit's slow corner")
    parser.add_argument("--target", type=float, default=TARGET_PCT)
    parser.add_argument("--spares", metavar="PREFIX",
                        help="name prefix of spare flip-flops, tied off and judged apart")
    args = parser.parse_args()

    try:
        cells = liberty.read(args.liberty)
        design = netlist_reader.read(args.netlist, args.top)
        alias = design.aliases()
        table = drivers(design, cells, alias)
        flops = [instance for instance in design.instances.values()
                 if cells[instance.cell].sequential == "ff"]
        sources = {}
        for flop in flops:
            clock_pins = sorted(cells[flop.cell].clock_pins)
            if len(clock_pins) != 1 or flop.net(clock_pins[0]) is None:
                raise netlist_reader.NetlistError(f"{flop.name} has no single connected clock pin")
            sources[flop.name] = clock_source(flop.net(clock_pins[0]), table, alias)
    except (liberty.LibertyError, netlist_reader.NetlistError, OSError) as error:
        print(f"gating_coverage: FAIL: {error}")
        return 1
    if not flops:
        print("gating_coverage: FAIL: the netlist holds no flip-flop")
        return 1

    # Spare flip-flops with their clock tied low never toggle. They are judged
    # apart, and the figure is also given with them counted as ungated. A spare
    # that a fix has clocked is a logic register like any other.
    spares = {name for name in sources if args.spares and name.startswith(args.spares)}
    used = {name for name in spares if not tied_off(sources[name], design, cells)}
    spares -= used
    if args.spares:
        gated_spares = sum(sources[name][0] == "gate" for name in spares)
        with_spares = 100.0 * sum(kind == "gate" for kind, _ in sources.values()) / len(flops)
        print(f"spare_flip_flops    {len(spares) + len(used)}")
        print(f"spares_in_use       {len(used)}")
        for name in sorted(used):
            print(f"spare_in_use        {name}  clock from {sources[name][0]} {sources[name][1]}")
        print(f"tied_off_spares     {len(spares)}")
        print(f"gated_spares        {gated_spares}")
        print(f"coverage_with_spares_pct {with_spares:.1f}")
        flops = [flop for flop in flops if flop.name not in spares]
        sources = {name: source for name, source in sources.items() if name not in spares}
    gated = sum(kind == "gate" for kind, _ in sources.values())
    gates = len({name for kind, name in sources.values() if kind == "gate"})
    ungated = Counter(group_of(name) for name, (kind, _) in sources.items() if kind != "gate")
    roots = Counter(f"{kind} {source}" for kind, source in sources.values() if kind != "gate")
    percent = 100.0 * gated / len(flops)

    print(f"flip_flops          {len(flops)}")
    print(f"gated_flip_flops    {gated}")
    print(f"clock_gates_used    {gates}")
    for root, count in roots.most_common():
        print(f"ungated_from        {count:6d}  {root}")
    for group, count in ungated.most_common(12):
        print(f"ungated_group       {count:6d}  {group}")
    print(f"gating_coverage_pct {percent:.1f}")
    if percent < args.target:
        print(f"gating_coverage: FAIL: {percent:.1f}% is below {args.target:g}%")
        return 1
    print(f"gating_coverage: PASS: at least {args.target:g}% of flip-flops are gated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
