# ==============================================================================
# liberty.py: cell pins and kinds from Liberty files
# ==============================================================================
"""Pin directions and cell kinds (flip-flop, latch, clock gate, buffer) from Liberty."""

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
DEFAULT_LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib",
]

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = None
        self.clock_gate = False
        self.gate_output = None

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def follower(self):
        """For a one-input buffer or inverter: (input pin, output pin, inverting)."""
        if self.sequential or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        target = self.outputs[0]
        function = self.functions.get(target, "").replace(" ", "")
        if function in (source, f"({source})"):
            return source, target, False
        if function in (f"!{source}", f"{source}'", f"!({source})", f"({source})'"):
            return source, target, True
        return None


def read(paths=None):
    cells = {}
    for path in paths or DEFAULT_LIBERTY:
        if not Path(path).is_file():
            raise LibertyError(f"Liberty file {path} is missing")
        read_file(path, cells)
    if not cells:
        raise LibertyError("no cells read")
    return cells


def read_file(path, cells):
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell is not None:
                    cell.sequential = cell.sequential or kind
                line = line[line.index("{") + 1:]
            elif "{" in line:
                raise LibertyError(f"{path}: unread group at '{line.strip()[:40]}'")
            if cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif pin is not None and len(stack) == 3:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(pin)
                        elif key == "clock_gate_out_pin" and value == "true":
                            cell.gate_output = pin
            for _ in range(line.count("}")):
                if not stack:
                    raise LibertyError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open")
