#!/usr/bin/env python3
"""Copies the bank array with one bank's issue_load held at 1, as a bad input for the gate check."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--file", required=True, help="RTL file of the bank array")
parser.add_argument("--bank", type=int, required=True)
parser.add_argument("--out", required=True, help="folder of the copy")
args = parser.parse_args()

source = Path(args.file)
copy = Path(args.out) / source.name
copy.parent.mkdir(parents=True, exist_ok=True)

# issue_load is assigned once inside the bank loop, whose index is b
lines = source.read_text().splitlines(keepends=True)
pattern = re.compile(r"^(\s*assign\s+issue_load\s*=\s*)(.*);(\s*)$")
hits = [i for i, line in enumerate(lines) if pattern.match(line)]
if len(hits) != 1:
    sys.exit(f"expected one assignment of issue_load in {source}, found {len(hits)}")

line = lines[hits[0]]
match = pattern.match(line)
lines[hits[0]] = f"{match.group(1)}(b == {args.bank}) || {match.group(2)};{match.group(3)}"
copy.write_text("".join(lines))
print(f"{copy}: line {hits[0] + 1}: {lines[hits[0]].strip()}")
