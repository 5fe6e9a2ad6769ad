#!/usr/bin/env python3
"""Cell count and area of the synthesized netlist by unit of the core."""
import argparse
import re
from collections import defaultdict
from pathlib import Path


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def core_instances(rtl_files, core="prehnite_core"):
    """Instance name -> module, for the modules that the core instantiates directly."""
    texts = [Path(f).read_text() for f in rtl_files]
    defined = {m for text in texts for m in re.findall(r"^\s*module\s+(\w+)", text, re.M)}
    for text in texts:
        match = re.search(rf"\bmodule\s+{core}\b(.*?)\bendmodule\b", text, re.S)
        if match:
            body = re.sub(r"//[^\n]*", "", match.group(1))
            found = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", body, re.M)
            return {inst: module for module, inst in found if module in defined}
    return {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    units = core_instances(args.rtl)
    counts = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    macros = defaultdict(int)
    cell_line = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in Path(args.netlist).read_text().splitlines():
        match = cell_line.match(line)
        if not match:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master.startswith("sg13g2_IOPad"):
            continue
        parts = name.split(".")
        instance = parts[1] if len(parts) > 2 and parts[0] == "u_core" else "(core top)"
        unit = units.get(instance, instance)
        if master.startswith("RM_IHPSG13"):
            macros[unit] += 1
            continue
        counts[unit] += 1
        area[unit] += areas.get(master, 0.0)
        if re.match(r"sg13g2_s?df", master):
            flops[unit] += 1

    rows = sorted(counts, key=lambda u: -counts[u])
    lines = [f"# Cells by unit, LANES = {args.lanes} (standard cells; pads and SRAMs apart)",
             f"{'unit':<16} {'cells':>8} {'flops':>7} {'area_um2':>11} {'srams':>6}"]
    for unit in rows:
        lines.append(f"{unit:<16} {counts[unit]:>8} {flops[unit]:>7} {area[unit]:>11.0f} {macros[unit]:>6}")
    lines.append(f"{'total':<16} {sum(counts.values()):>8} {sum(flops.values()):>7} "
                 f"{sum(area.values()):>11.0f} {sum(macros.values()):>6}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
