#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py: shift simulation through every scan chain
# ==============================================================================
"""Shift a pattern through every scan chain of a stitched netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402
import netlist as netlist_reader  # noqa: E402

CHAINS = 8
CHECKED_BITS = 64
CHAIN_CLOCKS = {chain: "pclk" for chain in range(7)} | {7: "cfg_clk"}
SIMULATE = os.environ.get("SIMULATE", "tools/simulate.sh")


class ScanError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
def next_stops(net, inverted, design, cells, loads, alias, scan_out):
    """Scan data pins and scan outputs reached from a net through followers."""
    stops = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        net = alias.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        for port, port_net in scan_out.items():
            if port_net == net:
                stops.append(("port", port, inverted))
        for instance, pin in loads.get(net, []):
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            follower = cell.follower()
            if cell.sequential == "ff" and pin == "SCD":
                stops.append(("flop", instance, inverted))
            elif follower and pin == follower[0]:
                pending.append((instance.net(follower[1]), inverted ^ follower[2]))
            elif cell.sequential == "latch" and pin == "D":
                # a lockup latch passes the bit within the same cycle
                pending.append((instance.net("Q"), inverted))
    return stops


def trace(design, cells):
    alias = design.aliases()
    loads = {}
    for net, users in design.loads().items():
        loads.setdefault(alias.get(net, net), []).extend(users)
    scan_out = {f"scan_out[{index}]": alias.get(f"scan_out[{index}]", f"scan_out[{index}]")
                for index in range(CHAINS)}
    unknown = sorted({instance.cell for instance in design.instances.values()} - set(cells))
    if unknown:
        raise ScanError("cells missing from Liberty: " + ", ".join(unknown[:5]))

    chains = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        inverted = False
        flops = []
        visited = set()
        while True:
            stops = next_stops(net, inverted, design, cells, loads, alias, scan_out)
            if len(stops) != 1:
                where = flops[-1].name if flops else f"scan_in[{index}]"
                found = ", ".join(stop[1] if stop[0] == "port" else stop[1].name for stop in stops[:4])
                raise ScanError(f"chain {index} breaks after {where}: "
                                f"{len(stops)} scan inputs follow it ({found or 'none'})")
            kind, target, inverted = stops[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ScanError(f"chain {index} ends on {target}")
                break
            if target.name in visited:
                raise ScanError(f"chain {index} loops at {target.name}")
            visited.add(target.name)
            flops.append(target)
            output = target.net("Q")
            if output is None:
                output = target.net("Q_N")
                inverted = not inverted
            if output is None:
                raise ScanError(f"chain {index}: {target.name} has no output connected")
            net = output
        if not flops:
            raise ScanError(f"chain {index} holds no flip-flop")
        chains.append((len(flops), inverted, flops))
    return chains


def clock_roots(design, cells, flops):
    """The clock port of each flip-flop, through buffers and clock gates."""
    alias = design.aliases()
    drivers = {}
    for instance in design.instances.values():
        for pin in cells[instance.cell].outputs:
            for bit in instance.pins.get(pin, []):
                drivers[alias.get(bit, bit)] = instance
    inputs = {alias.get(bit, bit): bit for bit in design.port_bits("input")}
    roots = {}
    for flop in flops:
        clock_pins = sorted(cells[flop.cell].clock_pins)
        net = flop.net(clock_pins[0]) if len(clock_pins) == 1 else None
        for _ in range(200):
            net = alias.get(net, net)
            if net in inputs or net not in drivers:
                break
            driver = drivers[net]
            cell = cells[driver.cell]
            follower = cell.follower()
            if cell.clock_gate and len(cell.clock_pins) == 1:
                net = driver.net(next(iter(cell.clock_pins)))
            elif follower:
                net = driver.net(follower[0])
            else:
                break
        roots[flop.name] = inputs.get(net, f"no port ({net})")
    return roots


def check_clocks(design, cells, chains):
    roots = clock_roots(design, cells, [flop for _, _, flops in chains for flop in flops])
    faults = []
    for index, (_, _, flops) in enumerate(chains):
        clocks = sorted({roots[flop.name] for flop in flops})
        if clocks != [CHAIN_CLOCKS[index]]:
            faults.append(f"chain {index} on {', '.join(clocks)}, planned {CHAIN_CLOCKS[index]} alone")
    return faults


def compare_start(chains, start_chains):
    """Each flip-flop of the start keeps its chain; new ones are counted by chain."""
    before = {flop.name: index for index, (_, _, flops) in enumerate(start_chains) for flop in flops}
    moved = []
    for index, (length, _, flops) in enumerate(chains):
        added = [flop.name for flop in flops if flop.name not in before]
        moved += [f"{flop.name} from chain {before[flop.name]} to {index}" for flop in flops
                  if before.get(flop.name, index) != index]
        print(f"chain {index}  length {start_chains[index][0]:5d} at the start, {length:5d} now, "
              f"{len(added)} added")
        names = [flop.name for flop in flops]
        for name in added:
            place = names.index(name)
            previous = names[place - 1] if place > 0 else f"scan_in[{index}]"
            following = names[place + 1] if place + 1 < len(names) else f"scan_out[{index}]"
            print(f"chain {index}  {name} at place {place + 1} of {length}, after {previous}, before {following}")
    return moved


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
PORT_VALUES = {
    "pclk_rst_n": "1'b1",
    "cfg_rst_n": "1'b1",
    "scan_mode": "1'b1",
    "scan_en": "1'b1",
}


def testbench(design, chains, top):
    lengths = ", ".join(str(length) for length, _, _ in chains)
    inversions = ", ".join(str(int(inverted)) for _, inverted, _ in chains)
    total = max(length for length, _, _ in chains) + CHECKED_BITS
    declarations = []
    connections = []
    for name, (direction, bits) in design.ports.items():
        width = f"[{len(bits) - 1}:0] " if design.widths.get(name) else ""
        if name in ("pclk", "cfg_clk", "scan_in"):
            connections.append(f".{name}({name})")
            continue
        if direction == "input":
            value = PORT_VALUES.get(name, "'0")
            declarations.append(f"    logic {width}{name} = {value};")
        else:
            declarations.append(f"    wire {width}{name};")
        connections.append(f".{name}({name})")
    if "scan_out" not in design.ports or "scan_in" not in design.ports:
        raise ScanError("the netlist has no scan_in or scan_out port")
    return f"""`timescale 1ns/1ps
module scan_flush_tb;

    localparam int CHAINS = {CHAINS};
    localparam int TOTAL  = {total};
    localparam int LENGTH   [CHAINS] = '{{{lengths}}};
    localparam bit INVERTED [CHAINS] = '{{{inversions}}};

    logic pclk = 1'b0;
    logic cfg_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
{chr(10).join(declarations)}

    {top} dut ({", ".join(connections)});

    bit sent [CHAINS][TOTAL];
    int mismatches [CHAINS];
    int checked [CHAINS];
    logic [31:0] state [CHAINS];

    // Both clocks at the 50 ns shift period, in phase, as no chain mixes them
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
            mismatches[chain] = 0;
            checked[chain] = 0;
        end
        #20;
        for (int edge_count = 0; edge_count < TOTAL; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                sent[chain][edge_count] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            #5  pclk = 1'b1;
            cfg_clk = 1'b1;
            #20;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count + 1 >= LENGTH[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (sent[chain][edge_count + 1 - LENGTH[chain]] ^ INVERTED[chain])) begin
                        if (mismatches[chain] < 3)
                            $display("MISMATCH chain %0d edge %0d scan_out %b expected %b", chain, edge_count + 1,
                                     scan_out[chain], sent[chain][edge_count + 1 - LENGTH[chain]] ^ INVERTED[chain]);
                        mismatches[chain]++;
                    end
                end
            end
            #5  pclk = 1'b0;
            cfg_clk = 1'b0;
            #20;
        end
        for (int chain = 0; chain < CHAINS; chain++)
            $display("CHAIN %0d length %0d checked %0d mismatches %0d", chain, LENGTH[chain],
                     checked[chain], mismatches[chain]);
        $display("SCAN FLUSH DONE");
        $finish;
    end

endmodule
"""


# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------
def judge(log_text, chains):
    results = {int(match[0]): (int(match[1]), int(match[2]), int(match[3]))
               for match in re.findall(r"^CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+)",
                                       log_text, re.M)}
    if "SCAN FLUSH DONE" not in log_text or len(results) != CHAINS:
        raise ScanError("the simulation ended without a result for every chain")
    failures = 0
    for index, (length, inverted, _) in enumerate(chains):
        simulated_length, checked, mismatches = results[index]
        if simulated_length != length or checked < CHECKED_BITS:
            raise ScanError(f"chain {index}: simulation checked {checked} bits of length {simulated_length}")
        verdict = "ok" if mismatches == 0 else "FAIL"
        failures += mismatches != 0
        print(f"chain {index}  length {length:5d}  inverted {int(inverted)}  "
              f"bits {checked:5d}  mismatches {mismatches:5d}  {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path, help="scan-stitched gate netlist")
    parser.add_argument("--top", default="spr")
    parser.add_argument("--out", type=Path, default=Path("build/scripts/scan_flush"))
    parser.add_argument("--liberty", action="append", type=Path, help="default: the kit's slow corner")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--start", type=Path, help="netlist of the layout that an ECO started from")
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of spare cells, which no chain may hold")
    args = parser.parse_args()

    try:
        cells = liberty.read(args.liberty)
        design = netlist_reader.read(args.netlist, args.top)
        chains = trace(design, cells)
        clock_faults = check_clocks(design, cells, chains)
        moved = compare_start(chains, trace(netlist_reader.read(args.start, args.top), cells)) if args.start else []
    except (ScanError, liberty.LibertyError, netlist_reader.NetlistError, OSError) as error:
        print(f"scan_flush: FAIL: {error}")
        return 1
    if clock_faults:
        print(f"scan_flush: FAIL: {'; '.join(clock_faults)}")
        return 1
    print("scan_flush: chains 0 to 6 on pclk alone and chain 7 on cfg_clk alone")
    if moved:
        print(f"scan_flush: FAIL: {len(moved)} flip-flops changed chains, first {moved[0]}")
        return 1
    chained = sum(length for length, _, _ in chains)
    flops = [instance for instance in design.instances.values() if cells[instance.cell].sequential == "ff"]
    spares = [flop for flop in flops if args.spares and flop.name.startswith(args.spares)]

    # A spare that a fix clocks from a clock port is logic and must be on a
    # chain; one with its clock tied off is counted apart and must not be.
    roots = clock_roots(design, cells, spares)
    used = {flop.name for flop in spares if not roots[flop.name].startswith("no port")}
    free = {flop.name for flop in spares} - used
    on_chain = {flop.name for _, _, members in chains for flop in members}
    if args.spares:
        print(f"scan_flush: {len(spares)} spare flip-flops ({args.spares}*), {len(free)} tied off and "
              f"counted apart, {len(free & on_chain)} of them in a chain")
        for name in sorted(used):
            print(f"scan_flush: spare flip-flop {name} clocked from {roots[name]}, "
                  f"{'in a chain' if name in on_chain else 'in no chain'}")
        if free & on_chain:
            print(f"scan_flush: FAIL: spare flip-flop {sorted(free & on_chain)[0]} is in a chain")
            return 1
        if used - on_chain:
            print(f"scan_flush: FAIL: spare flip-flop {sorted(used - on_chain)[0]} is clocked but in no chain")
            return 1
    logic_flops = len(flops) - len(free)
    print(f"scan_flush: {chained} of {logic_flops} flip-flops in {CHAINS} chains")
    if chained != logic_flops:
        print(f"scan_flush: FAIL: {logic_flops - chained} flip-flops are in no chain")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    bench = args.out / "scan_flush_tb.sv"
    bench.write_text(testbench(design, chains, args.top))
    log = args.out / "simulation.log"
    command = [SIMULATE, "--cells", "--timeout", str(args.timeout), "scan_flush_tb", str(log),
               str(bench), str(args.netlist)]
    status = subprocess.run(command).returncode
    log_text = log.read_text(errors="replace") if log.is_file() else ""
    if status != 0:
        print(f"scan_flush: FAIL: the simulation exited with {status}; see {log}")
        print("\n".join(log_text.splitlines()[-10:]))
        return 1

    try:
        failures = judge(log_text, chains)
    except ScanError as error:
        print(f"scan_flush: FAIL: {error}; see {log}")
        return 1
    if failures:
        print(f"scan_flush: FAIL: {failures} of {CHAINS} chains lose or change bits")
        print("\n".join(line for line in log_text.splitlines() if line.startswith("MISMATCH")))
        return 1
    print(f"scan_flush: PASS: every chain shifts {CHECKED_BITS} or more bits unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
