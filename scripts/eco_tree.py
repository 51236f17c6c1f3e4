#!/usr/bin/env python3
"""Patched copy of the design tree for a functional ECO.

Copies the frozen sources (RTL, bench, design descriptions, test inputs and
constraints) into a folder under build/, applies the ECO's patch there with
patch -p1, and rewrites the copy's design descriptions so that every path
they name points into the copy. The frozen tree itself is never touched.
A patch that does not apply cleanly (a rejected or fuzzy hunk) fails.
"""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "designs", "tests/cases", "constraints"]


def prefixed(path, prefix):
    """A path of the copy, for a project-relative path that the copy holds."""
    for folder in COPIED:
        if path == folder or path.startswith(folder + "/"):
            return os.path.join(prefix, path)
    return path


def rewrite_description(path, prefix):
    with open(path) as handle:
        design = json.load(handle)
    for key in ("files", "inc", "verilog"):
        if design.get(key):
            design[key] = [prefixed(item, prefix) for item in design[key]]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if bench.get(key):
            bench[key] = [prefixed(item, prefix) for item in bench[key]]
    for macro in design.get("macros") or []:
        if macro.get("model"):
            macro["model"] = prefixed(macro["model"], prefix)
    flow = design.get("flow") or {}
    if flow.get("sdc"):
        flow["sdc"] = [prefixed(item, prefix) for item in flow["sdc"]]
    with open(path, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="the ECO's patch, for patch -p1")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    args = parser.parse_args()

    if os.path.isabs(args.out):
        sys.exit("eco_tree: give the copy's folder relative to the project's root")
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    for folder in COPIED:
        if not os.path.isdir(folder):
            sys.exit(f"eco_tree: {folder} is missing")
        shutil.copytree(folder, os.path.join(args.out, folder), symlinks=False)

    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", args.out, "-i", os.path.abspath(args.patch)],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_tree: the patch does not apply (exit {result.returncode})")
    for line in result.stdout.splitlines():
        if "offset" in line or "fuzz" in line:
            sys.exit(f"eco_tree: the patch applies only with an offset or fuzz: {line}")

    descriptions = os.path.join(args.out, "designs")
    for name in sorted(os.listdir(descriptions)):
        if name.endswith(".json"):
            rewrite_description(os.path.join(descriptions, name), args.out)

    # what the copy holds, for the stage stamps and the record
    lines = []
    for root, _, files in os.walk(args.out):
        for name in sorted(files):
            path = os.path.join(root, name)
            if os.path.basename(path) == "contents.txt":
                continue
            with open(path, "rb") as handle:
                lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}")
    with open(os.path.join(args.out, "contents.txt"), "w") as handle:
        handle.write("\n".join(sorted(lines, key=lambda line: line.split("  ", 1)[1])) + "\n")
    print(f"eco_tree: {len(lines)} files in {args.out}")


if __name__ == "__main__":
    main()
