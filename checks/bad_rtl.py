#!/usr/bin/env python3
"""Copies one RTL file with a fault put in, as the bad input of a check.

--drop-reset REGISTER takes out the first assignment of the register, the one in its reset
branch. --hold-open BANK holds issue_load of that bank of the bank array at 1.
"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--file", required=True, help="RTL file to copy")
parser.add_argument("--out", required=True, help="folder of the copy")
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--drop-reset", metavar="REGISTER")
fault.add_argument("--hold-open", metavar="BANK", type=int)
args = parser.parse_args()

source = Path(args.file)
copy = Path(args.out) / source.name
copy.parent.mkdir(parents=True, exist_ok=True)
lines = source.read_text().splitlines(keepends=True)

if args.drop_reset:
    pattern = re.compile(rf"^\s*{re.escape(args.drop_reset)}\s*<=\s*[^;]*;\s*$")
    hits = [i for i, line in enumerate(lines) if pattern.match(line)]
    if not hits:
        sys.exit(f"no assignment of {args.drop_reset} in {source}")
    removed = lines.pop(hits[0])
    report = f"removed line {hits[0] + 1}: {removed.strip()}"
else:
    # issue_load is assigned once inside the bank loop, whose index is b
    pattern = re.compile(r"^(\s*assign\s+issue_load\s*=\s*)(.*);(\s*)$")
    hits = [i for i, line in enumerate(lines) if pattern.match(line)]
    if len(hits) != 1:
        sys.exit(f"expected one assignment of issue_load in {source}, found {len(hits)}")
    match = pattern.match(lines[hits[0]])
    lines[hits[0]] = f"{match.group(1)}(b == {args.hold_open}) || {match.group(2)};{match.group(3)}"
    report = f"line {hits[0] + 1}: {lines[hits[0]].strip()}"

copy.write_text("".join(lines))
print(f"{copy}: {report}")
