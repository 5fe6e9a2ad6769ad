#!/usr/bin/env python3
"""Copies one RTL file with a fault put in, as the bad input of a check.

--drop-reset REGISTER takes out the first assignment of the register, the one in its reset
branch. --hold-open BANK holds issue_load of that bank of the bank array at 1. --open-value-gate
SLOT inverts the reset flag at the enable of that root slot's value gate in the Chien walk, which
holds the gate open once the reset is over.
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
fault.add_argument("--open-value-gate", metavar="SLOT", type=int)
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
elif args.open_value_gate is not None:
    # The value gate's enable is the first enable after its instance, inside the loop over k
    starts = [i for i, line in enumerate(lines) if re.match(r"^\s*clock_gate\s+u_value_gate\b", line)]
    if len(starts) != 1:
        sys.exit(f"expected one u_value_gate in {source}, found {len(starts)}")
    pattern = re.compile(r"^(\s*\.enable\s*\()root_found \|\| in_reset(\),?\s*)$")
    hits = [i for i in range(starts[0], min(starts[0] + 6, len(lines))) if pattern.match(lines[i])]
    if len(hits) != 1:
        sys.exit(f"no enable 'root_found || in_reset' at the u_value_gate of {source}")
    match = pattern.match(lines[hits[0]])
    slot = args.open_value_gate
    lines[hits[0]] = f"{match.group(1)}root_found || (k == {slot} ? !in_reset : in_reset){match.group(2)}"
    report = f"line {hits[0] + 1}: {lines[hits[0]].strip()}"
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
