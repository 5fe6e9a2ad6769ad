#!/usr/bin/env python3
"""Copies the RTL with the reset of one register taken out, as a bad input for the reset check."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--file", required=True, help="RTL file that holds the register")
parser.add_argument("--register", required=True)
parser.add_argument("--out", required=True, help="folder of the copy")
args = parser.parse_args()

source = Path(args.file)
copy = Path(args.out) / source.name
copy.parent.mkdir(parents=True, exist_ok=True)

# The first assignment of the register is the one in its reset branch
lines = source.read_text().splitlines(keepends=True)
pattern = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*[^;]*;\s*$")
hits = [i for i, line in enumerate(lines) if pattern.match(line)]
if not hits:
    sys.exit(f"no assignment of {args.register} in {source}")
removed = lines.pop(hits[0])
copy.write_text("".join(lines))
print(f"{copy}: removed line {hits[0] + 1}: {removed.strip()}")
