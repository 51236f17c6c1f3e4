#!/usr/bin/env python3
"""Writes the eqcheck job for a netlist against the RTL reference, or against
another netlist (--golden)."""

import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--scan-outputs", default="")
parser.add_argument("--constants", default="")
parser.add_argument("--clocks", default="")
parser.add_argument("--libs", default="")
parser.add_argument("--threads", default="4")
parser.add_argument("--wall", default="1800")
parser.add_argument("--golden", default="", help="a netlist to compare with in place of the RTL reference")
parser.add_argument("--mode", default="replace")
parser.add_argument("--several-clocks", action="store_true",
                    help="clocks that the design crosses between: control_rule off, crossings best effort")
args = parser.parse_args()

folder = Path(args.folder).resolve()
inputs = folder / "in"

# The scan outputs are cut from the netlist as from the reference: the port
# declarations go and their nets stay as plain wires.
def without_scan_outputs(path):
    text = Path(path).read_text()
    for port in args.scan_outputs.split():
        header = re.search(r"module\s+" + re.escape(args.level) + r"\s*\((.*?)\);", text, re.S)
        ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
        text = text[: header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
        text, found = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if not found:
            raise SystemExit(f"equiv_job: no output {port} in {path}")
    return text


(inputs / "netlist.v").write_text(without_scan_outputs(args.netlist))
golden = "in/ref.v"
if args.golden:
    (inputs / "golden.v").write_text(without_scan_outputs(args.golden))
    golden = "in/golden.v"

# The synthesis hints name the reference's cells, so they serve only
# against the RTL.
hints = inputs / "hints"
if hints.exists():
    shutil.rmtree(hints)
if not args.golden:
    shutil.copytree(args.hints, hints)

constants = ", ".join(item.replace("=", ": ") for item in args.constants.split())
clocks = ", ".join(args.clocks.split())
libraries = ", ".join(f"'{lib}'" for lib in args.libs.split())
# A netlist as golden holds library cells only, so the reference's word
# cells and the synthesis hints are left out.
reference_lines = "" if args.golden else "golden_x: free\ncoarse_cells: true\nhints: ['in/hints']\n"
clock_lines = "control_rule: off\ncrossings: best_effort\n" if args.several_clocks else ""
job = f"""input_paths:
  - ['{golden}', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.level}'
verilog_design2_top: '{args.level}'
liberty_files: [{libraries}]
mode: {args.mode}
{reference_lines}{clock_lines}clock: [{clocks}]
constants: {{{constants}}}
clock_gates: as_enables
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: report.json
"""
(folder / "job.yaml").write_text(job)
