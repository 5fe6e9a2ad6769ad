#!/usr/bin/env python3
"""Prints the RTL file list: design.json's "files", else every rtl/*.sv.

A module that the list instantiates but does not define is taken from rtl/NAME.sv, since every
module has a file of its own name, and a note names the files so added.
"""
import json
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "logic", "wire", "reg", "assign", "always",
            "always_ff", "always_comb", "localparam", "parameter", "genvar", "for", "if", "else",
            "begin", "end", "typedef", "case", "endcase", "return", "function", "int"}

design = Path("design.json")
files = []
if design.is_file():
    files = json.loads(design.read_text()).get("files", [])
if not files:
    files = sorted(str(p) for p in Path("rtl").glob("*.sv"))

added = []
while True:
    texts = [re.sub(r"//[^\n]*", "", Path(f).read_text()) for f in files if Path(f).is_file()]
    defined = {m for text in texts for m in re.findall(r"^\s*module\s+(\w+)", text, re.M)}
    used = {m for text in texts
            for m in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M)} - KEYWORDS
    missing = [m for m in sorted(used - defined) if Path(f"rtl/{m}.sv").is_file()]
    if not missing:
        break
    for module in missing:
        files.append(f"rtl/{module}.sv")
        added.append(f"rtl/{module}.sv")
if added:
    print(f"note: design.json lacks {' '.join(added)}", file=sys.stderr)
print(" ".join(files))
