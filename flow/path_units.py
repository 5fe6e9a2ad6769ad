#!/usr/bin/env python3
"""The worst setup paths of a timing report, grouped by the units they start and end in."""
import argparse
import re
from collections import defaultdict
from pathlib import Path


def unit(point):
    name = point.replace("\\", "")
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if "/" not in name and "." not in name:
        base = re.sub(r"\[.*", "", name)
        return f"port {base}"
    return "core glue" if parts[0] == "u_core" else "pads"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.report).read_text()
    paths = re.findall(r"Startpoint: (\S+).*?Endpoint: (\S+).*?(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.S)
    groups = defaultdict(list)
    for start, end, slack, _state in paths:
        groups[(unit(start), unit(end))].append((float(slack), start, end))
    lines = [f"# {len(paths)} worst endpoints of the report, by unit",
             f"{'from':<16} {'to':<16} {'paths':>6} {'failing':>7} {'worst_ns':>9}  worst path"]
    for (start_unit, end_unit), items in sorted(groups.items(), key=lambda g: min(g[1])[0]):
        worst = min(items)
        failing = sum(1 for item in items if item[0] < 0)
        lines.append(f"{start_unit:<16} {end_unit:<16} {len(items):>6} {failing:>7} {worst[0]:>9.3f}  "
                     f"{worst[1]} -> {worst[2]}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
