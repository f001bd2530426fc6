# ==============================================================================
# equivalence.py: eqcheck of a netlist against the RTL
# ==============================================================================
"""Prove a gate netlist of spr, or of another top (--top), equal to the RTL with eqcheck.

--rename OLD=NEW gives an instance of the candidate, in eqcheck's copy of
the netlist only, the name of the register or clock gate that it stands for
in the RTL. A spare cell that a metal-only fix wires keeps its spare name in
the layout, and eqcheck finds no relation between the registers while the
fix's flip-flop and gate have no partner by name. Nets are not renamed, and
eqcheck still proves every register free (mode replace), so a wrong name can
only make the proof fail. Each OLD must name exactly one instance.

Exit status is eqcheck's own: only 0 is a pass.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
CLOCKS = ["pclk", "cfg_clk"]
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
PHYSICAL_CELLS = ["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp"]


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT).returncode


def without_scan_outputs(text, top):
    """The scan outputs become plain wires, since stitching drives them and the RTL does not."""
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError(f"no module {top} in the netlist")
    ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    return re.sub(r"\boutput\s+(\[7:0\]\s+scan_out\s*;)", r"wire \1", text, count=1)


def renamed(text, renames):
    """The netlist with each instance OLD declared as NEW, as an escaped name."""
    for rename in renames:
        old, _, new = rename.partition("=")
        if not old or not new:
            raise ValueError(f"--rename {rename}: not OLD=NEW")
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        found = len(pattern.findall(text))
        if found != 1:
            raise ValueError(f"--rename {rename}: {found} instances named {old}, not one")
        text = pattern.sub(lambda match: match[1] + "\\" + new + " " + match[2], text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--stages", type=Path, help="synthesis stages, as hints")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="declare candidate instance OLD as NEW in eqcheck's copy of the netlist")
    parser.add_argument("--top", default="spr", help="top module of the RTL and the netlist")
    parser.add_argument("--sram", default=SRAM, help="cell of the line-buffer SRAMs")
    parser.add_argument("rtl", nargs="+", type=Path)
    args = parser.parse_args()
    liberty = [CELL_LIBERTY, KIT / f"sg13g2_sram/lib/{args.sram}_slow_1p08V_125C.lib"]

    # eqcheck refuses paths through links and inputs in its own folder
    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    inputs = out / "in"
    inputs.mkdir(parents=True)

    # reference from the RTL
    command = ["gatesyn", "ref", "--top", args.top, "-o", inputs / "ref.v", "--findings", inputs / "findings.txt"]
    command += [word for library in liberty for word in ("--lib", library)]
    command += [word for parameter in args.parameter for word in ("-G", parameter)]
    command += ["--remove-port", "scan_out"] if args.scan else []
    command += [path.resolve() for path in args.rtl]
    if run(command, out / "ref.log"):
        print(f"reference failed, see {out / 'ref.log'}", file=sys.stderr)
        return 5
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}

    # candidate netlist
    text = args.netlist.read_text()
    try:
        text = renamed(text, args.rename)
        text = without_scan_outputs(text, args.top) if args.scan else text
    except ValueError as error:
        print(f"candidate refused: {error}", file=sys.stderr)
        return 5
    (inputs / "net.v").write_text(text)
    hints = []
    if args.stages and args.stages.is_dir():
        shutil.copytree(args.stages.resolve(), inputs / "stages")
        hints = ["in/stages"]

    # job
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    constants = "{scan_en: 0, scan_mode: 0}" if args.scan else "{scan_en: 0}"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & LOOSE_FINDINGS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # Two asynchronous clocks: eqcheck needs the control rule off, so
        # glitches and crossings are left to the crossing check of sign-off.
        "control_rule: off",
        f"constants: {constants}",
        f"ignored_cells: {quoted(PHYSICAL_CELLS)}",
        f"hints: {quoted(hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], out / "run.log") if os.chdir(out) is None else 5
    verdict = [line for line in (out / "run.log").read_text().splitlines() if "Verdict:" in line]
    print(verdict[-1].split("[eqcheck] ", 1)[-1] if verdict else f"no verdict, see {out / 'run.log'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
