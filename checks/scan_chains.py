#!/usr/bin/env python3
"""Shift lengths of the scan chains, and a netlist copy with one chain link cut."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from scan_cycles import shift_cycles  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("chains", help="chain list: chain, order, instance, clock, edge")
parser.add_argument("--cut", metavar="NETLIST", help="write a copy of NETLIST with one link cut")
parser.add_argument("--chain", type=int, default=3, help="chain of the cut link")
parser.add_argument("--out", help="path of the cut copy")
args = parser.parse_args()

# Chain list
members = defaultdict(list)
with open(args.chains, newline="") as handle:
    for row in csv.DictReader(handle):
        members[int(row["chain"])].append((int(row["order"]), row["instance"], row["edge"]))

for chain, rows in members.items():
    rows.sort()
    if [order for order, _, _ in rows] != list(range(len(rows))):
        sys.exit(f"chain {chain}: orders are not 0 to {len(rows) - 1}")

if not args.cut:
    print(" ".join(f"+chain{chain}={shift_cycles([edge for _, _, edge in rows])}"
                   for chain, rows in sorted(members.items())))
    sys.exit(0)

# Cut: the scan input of a flop halfway down the chain is tied low
rows = [row for row in members[args.chain] if row[2] == "rise"]
order, instance, _ = rows[len(rows) // 2]
verilog_name = "\\" + instance.replace("\\", "") + " "
text = Path(args.cut).read_text()
start = text.find(verilog_name + " (")
if start < 0:
    sys.exit(f"{instance} is not in {args.cut}")
end = text.index(";", start)
cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{instance} has {count} scan inputs")
Path(args.out).write_text(text[:start] + cell + text[end:])
print(f"cut chain {args.chain} at order {order}: {instance} takes its scan input from 1'b0")
