#!/usr/bin/env python3
"""Manifest of the hand-off: each view's size and sha256, the commit, and the stage log that made it."""

import argparse
import hashlib
import re
import subprocess
from datetime import datetime, timezone
from pathlib import Path

CORNER_VIEW = re.compile(r"iqr_\w+?_(ss|ff|tt)\.(lib|spef)")
ABSTRACT = re.compile(r"iqr_\w+\.(lef|sdc)")


def fail(message):
    raise SystemExit(f"manifest: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


# The views of a corner come from that corner's session, and the abstract and
# the constraints from the SS one. A stage that writes a layout says so in its
# log for one of the layout's files (final.v for final.spef, say), so another
# file is claimed by the logs that wrote a file of its stem. A log left from an
# earlier flow can claim it too, so the first log finished after the file wins.
def stage_log(path):
    folder = path.parent
    if CORNER_VIEW.fullmatch(path.name):
        logs = [folder / f"views_{CORNER_VIEW.fullmatch(path.name).group(1)}.log"]
    elif ABSTRACT.fullmatch(path.name):
        logs = [folder / "views_ss.log"]
    elif path.suffix == ".gds":
        logs = [folder / "gds.log"]
    else:
        written = re.compile(rf"^wrote \S*\b{re.escape(path.stem)}\.\w+ ", re.M)
        made = path.stat().st_mtime
        logs = sorted((log for log in folder.glob("*.log")
                       if log.stat().st_mtime >= made and written.search(log.read_text(errors="replace"))),
                      key=lambda log: log.stat().st_mtime)[:1]
    if not logs or not logs[0].is_file():
        fail(f"no stage log for {path} in {folder}")
    return logs[0]


# A log that records the file's sha256 must agree with the file.
def recorded_hash(log, path):
    match = re.search(rf"^wrote \S*\b{re.escape(path.name)} sha256=([0-9a-f]{{64}})", log.read_text(errors="replace"),
                      re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Hand-off views of iqr_tile and iqr_node", help="the first line")
    parser.add_argument("files", nargs="+", help="the hand-off views")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    rows = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            fail(f"{name} is missing")
        digest = sha256(path)
        log = stage_log(path)
        recorded = recorded_hash(log, path)
        if recorded and recorded != digest:
            fail(f"{name} has changed since {log} wrote it")
        written = datetime.fromtimestamp(log.stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
        rows.append((name, path.stat().st_size, digest, f"{log} ({written} UTC)"))

    width = max(len(row[0]) for row in rows)
    lines = [
        args.title,
        f"commit {commit}, work tree {'clean' if not changes else f'with {len(changes)} changed or new files'}",
        f"written {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M:%S')} UTC",
        "",
        f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  stage log",
    ]
    lines += [f"{name:<{width}}  {size:>11}  {digest}  {log}" for name, size, digest, log in rows]
    lines += [""] + [f"changed: {line}" for line in changes]
    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"manifest: {args.out}, {len(rows)} files, commit {commit[:7]}"
          f"{'' if not changes else f' with {len(changes)} changes in the work tree'}")


if __name__ == "__main__":
    main()
