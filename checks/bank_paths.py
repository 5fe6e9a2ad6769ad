#!/usr/bin/env python3
"""Judges each bank's read path: seven stages that meet setup, and a latency of 7 in simulation."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

LATENCY = 7
BANKS = 8
STAGES = ["issue", "pin_input", "sram_access", "dout", "return", "bank_select", "requester"]

parser = argparse.ArgumentParser()
parser.add_argument("--stages", required=True, help="stage slacks from the layout tool")
parser.add_argument("--latency", required=True, help="output of the bank array's unit bench")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# Latency per bank from the unit bench, on both requester ports
latency = {}
text = Path(args.latency).read_text() if Path(args.latency).is_file() else ""
for bank, reader, spi in re.findall(
        r"^bank (\d+) read latency: (\d+) cycles for the C2 reader, (\d+) cycles for SPI$", text, re.M):
    latency[int(bank)] = (int(reader), int(spi))
if text and text.rstrip().splitlines()[-1] != "BENCH PASS":
    fail(f"{args.latency} does not end in BENCH PASS")

# Slack per stage from flat timing
slack = defaultdict(dict)
parasitics = "unknown"
if Path(args.stages).is_file():
    with open(args.stages, newline="") as handle:
        lines = handle.read().splitlines()
    if lines and lines[0].startswith("# parasitics"):
        parasitics = lines.pop(0).split()[-1]
    for row in csv.DictReader(lines):
        slack[int(row["bank"])][row["name"]] = (row["slack_ns"], row["startpoint"], row["endpoint"])
else:
    fail(f"no stage slacks in {args.stages}")

# Table
print(f"parasitics: {parasitics}")
print(f"{'bank':>4} {'latency':>9}  " + " ".join(f"{stage:>11}" for stage in STAGES))
for bank in range(BANKS):
    cycles = latency.get(bank)
    shown = "/".join(str(c) for c in cycles) if cycles else "-"
    values = [slack[bank].get(stage, ("-",))[0] for stage in STAGES]
    print(f"{bank:>4} {shown:>9}  " + " ".join(f"{value:>11}" for value in values))

# Verdict per bank
for bank in range(BANKS):
    cycles = latency.get(bank)
    if cycles is None:
        fail(f"bank {bank}: no latency in {args.latency}")
    elif cycles != (LATENCY, LATENCY):
        fail(f"bank {bank}: latency {cycles[0]} for the C2 reader and {cycles[1]} for SPI, not {LATENCY}")
    missed = []
    for stage in STAGES:
        value, start, end = slack[bank].get(stage, ("none", "-", "-"))
        if value == "none":
            missed.append(f"{stage} has no timed path")
        elif float(value) < 0.0:
            missed.append(f"{stage} misses by {value} ns ({start} to {end})")
    for message in missed:
        fail(f"bank {bank}: {message}")
    if cycles == (LATENCY, LATENCY) and not missed:
        worst = min(STAGES, key=lambda stage: float(slack[bank][stage][0]))
        print(f"PASS bank {bank}: latency {LATENCY}, every stage meets setup, "
              f"worst {worst} {slack[bank][worst][0]} ns")

if parasitics != "signoff_spef" and parasitics != "extracted":
    print(f"note: the slacks rest on {parasitics.replace('_', ' ')}s, not on extracted parasitics")

if failures:
    print(f"FAIL bank_paths: {len(failures)} findings")
    sys.exit(1)
print("PASS bank_paths")
