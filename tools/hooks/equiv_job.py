#!/usr/bin/env python3
"""Writes the eqcheck job for a placed netlist against the RTL reference."""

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
args = parser.parse_args()

folder = Path(args.folder).resolve()
inputs = folder / "in"

# The scan outputs are cut from the netlist as from the reference: the port
# declarations go and their nets stay as plain wires.
text = Path(args.netlist).read_text()
for port in args.scan_outputs.split():
    header = re.search(r"module\s+" + re.escape(args.level) + r"\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[: header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, found = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if not found:
        raise SystemExit(f"equiv_job: no output {port} in {args.netlist}")
(inputs / "netlist.v").write_text(text)

hints = inputs / "hints"
if hints.exists():
    shutil.rmtree(hints)
shutil.copytree(args.hints, hints)

constants = ", ".join(item.replace("=", ": ") for item in args.constants.split())
clocks = ", ".join(args.clocks.split())
libraries = ", ".join(f"'{lib}'" for lib in args.libs.split())
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.level}'
verilog_design2_top: '{args.level}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
constants: {{{constants}}}
clock_gates: as_enables
hints: ['in/hints']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: report.json
"""
(folder / "job.yaml").write_text(job)
