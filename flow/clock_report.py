#!/usr/bin/env python3
"""Clock tree report of core_clk from the tables of flow/clock_report.tcl."""
import argparse
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

TREE_KINDS = ("buffer", "inverter")
KNOWN_KINDS = TREE_KINDS + ("gate", "register", "sram", "test_mux", "diode")
PARTS = [("above", "Above the gates"), ("below", "Below the gates"), ("sram_branch", "SRAM branches"),
         ("rw_clk_branch", "rw_clk branch")]
CLOCK_SLEW_NS = 0.1
WORST_GROUPS = 10
LISTED = 10


class ReportError(Exception):
    pass


def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"empty file {path}")
    header = lines[0].split("\t")
    lost = [column for column in columns if column not in header]
    if lost:
        raise ReportError(f"{path} has no column {', '.join(lost)}")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def read_meta(path, keys):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    meta = dict(line.split("\t", 1) for line in path.read_text().splitlines() if "\t" in line)
    lost = [key for key in keys if key not in meta]
    if lost:
        raise ReportError(f"{path} has no {', '.join(lost)}")
    return meta


def plain(name):
    return name.replace("\\", "")


# Liberty
# Energy of one clock cycle at a register's clock pin in pJ: the mean rise and the mean fall
# energy over the pin's state conditions, at CLOCK_SLEW_NS.

def block_at(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ReportError("unbalanced braces in the Liberty file")


def groups(text, kind, name=None):
    label = re.escape(name) if name else "[^)]*"
    return [block_at(text, match.start()) for match in re.finditer(rf'\b{kind}\s*\(\s*"?{label}"?\s*\)\s*\{{', text)]


def table_value(block, slew):
    values = " ".join(re.findall(r"values\s*\(([^;]*)\)", block))
    numbers = [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values)]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', block)
    if not index:
        return numbers[0]
    points = [float(value) for value in index.group(1).split(",")]
    if slew <= points[0]:
        return numbers[0]
    for low, high, low_value, high_value in zip(points, points[1:], numbers, numbers[1:]):
        if slew <= high:
            return low_value + (slew - low) / (high - low) * (high_value - low_value)
    return numbers[-1]


def clock_pin_energy(liberty, cell, pin):
    cells = groups(liberty, "cell", cell)
    if not cells:
        raise ReportError(f"no cell {cell} in the Liberty file")
    pins = groups(cells[0], "pin", pin)
    if not pins:
        raise ReportError(f"no pin {cell}/{pin} in the Liberty file")
    rises, falls = [], []
    for power in groups(pins[0], "internal_power"):
        for edge, found in (("rise_power", rises), ("fall_power", falls)):
            tables = groups(power, edge)
            if tables:
                found.append(table_value(tables[0], CLOCK_SLEW_NS))
    if not rises and not falls:
        raise ReportError(f"no internal power on {cell}/{pin} in the Liberty file")
    return (statistics.mean(rises) if rises else 0.0) + (statistics.mean(falls) if falls else 0.0)


# Activity
# Toggles per second of each cell pin, from sign-off's annotation script or from the SAIF that the
# power estimate writes for every cell pin

def read_activity(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    rates = {}
    text = path.read_text()
    if path.suffix == ".tcl":
        for key, rate in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) \S+\}$', text, re.M):
            instance, _, pin = re.sub(r"\\(.)", r"\1", key).rpartition(".")
            rates[(instance, pin)] = float(rate)
        return rates
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
    if not duration or not scale:
        raise ReportError(f"{path} has no DURATION or TIMESCALE")
    unit = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[scale.group(2)]
    seconds = int(duration.group(1)) * int(scale.group(1)) * unit
    instance = None
    for line in text.splitlines():
        if line.startswith("(INSTANCE "):
            instance = re.sub(r"\\(.)", r"\1", line.split(None, 1)[1])
        elif instance and "(TC " in line:
            pin = line[1:].split(None, 1)[0]
            rates[(instance, pin)] = int(re.search(r"\(TC (\d+)\)", line).group(1)) / seconds
    return rates


# Text in the style of the flow's reports

def table(columns, rows, units=None):
    extra = [units] if units else []
    widths = [max(len(str(row[index])) for row in [[title for title, _ in columns]] + extra + rows)
              for index in range(len(columns))]

    def line(values):
        return " ".join(f"{str(value):{align}{width}}"
                        for value, width, (_, align) in zip(values, widths, columns)).rstrip()

    head = [line([title for title, _ in columns])] + [line(units) for units in extra]
    return head + ["-" * len(head[0])] + [line(row) for row in rows]


def prose(text):
    return textwrap.wrap(text, 100, break_long_words=False, break_on_hyphens=False)


def spread(label, rows):
    if not rows:
        return [label, 0] + [""] * 8
    figures = []
    for corner in ("slow", "fast"):
        values = [row[corner] for row in rows]
        figures += [f"{statistics.mean(values):.3f}", f"{min(values):.3f}", f"{max(values):.3f}",
                    f"{max(values) - min(values):.3f}"]
    return [label, len(rows)] + figures


def listed(failures, lines):
    failures += lines[:LISTED]
    if len(lines) > LISTED:
        failures.append(f"  and {len(lines) - LISTED} more")


class Tree:
    def __init__(self, folder):
        folder = Path(folder)
        self.meta = read_meta(folder / "meta.tsv", ["database", "mode", "parasitics", "root", "root_levels",
                                                    "cluster_size", "levels_above_gates", "levels_below_gates"])
        self.cells = read_table(folder / "cells.tsv", ["instance", "cell", "pin", "kind", "part", "gate", "levels",
                                                       "levels_below_gate", "net", "arrival_slow", "arrival_fast"])
        self.nets = read_table(folder / "nets.tsv", ["net", "driver", "part", "levels", "loads", "tree_cells",
                                                     "sinks", "diodes", "length_um", "length_kind"])
        self.others = read_table(folder / "other_registers.tsv", ["instance", "cell", "pin", "clocks"])
        for row in self.cells:
            row["name"] = plain(row["instance"])
            for key in ("levels", "levels_below_gate"):
                row[key] = int(row[key])
        for net in self.nets:
            for key in ("loads", "tree_cells", "sinks", "diodes"):
                net[key] = int(net[key])
            net["length_um"] = float(net["length_um"])
        kinds = defaultdict(list)
        for row in self.cells:
            kinds[row["kind"]].append(row)
        self.unknown = [row for row in self.cells if row["kind"] not in KNOWN_KINDS]
        self.tree = kinds["buffer"] + kinds["inverter"]
        self.gates = kinds["gate"]
        self.registers = kinds["register"]
        self.srams = kinds["sram"]
        self.muxes = kinds["test_mux"]
        self.diodes = kinds["diode"]
        self.ungated = [row for row in self.registers if row["gate"] == "-"]
        self.gated = [row for row in self.registers if row["gate"] != "-"]
        self.root = self.meta["root"]
        if self.meta["root_levels"] == "-":
            raise ReportError(f"the walk from the pad did not reach {self.root}")
        self.root_levels = int(self.meta["root_levels"])

    def part_of(self, part):
        return [row for row in self.tree if row["part"] == part]

    # Sinks whose way up to the pad does not pass the root buffer
    def loose(self):
        driver_of = {net["net"]: net["driver"] for net in self.nets}
        input_of = {row["instance"]: row["net"] for row in self.tree + self.gates}
        found = []
        for row in self.gates + self.registers:
            net = row["net"]
            while net in driver_of and driver_of[net] != self.root and driver_of[net] in input_of:
                net = input_of[driver_of[net]]
            if driver_of.get(net) != self.root:
                found.append(row)
        return found


def describe(tree, args, failures):
    source, _, where = tree.meta["parasitics"].partition(" ")
    parasitics = {"signoff_spef": f"sign-off's SPEF in {where}",
                  "extracted": "the flow's extraction of the routes",
                  "global_route_estimate": "the global routes' estimates, since the extraction refused the layout",
                  "placement_estimate": "placement estimates, since the database holds no routes"}.get(source)
    if parasitics is None:
        raise ReportError(f"unknown parasitics {tree.meta['parasitics']}")
    listed(failures, [f"FAIL cannot classify: {row['cell']}/{row['pin']} of {row['name']} on {plain(row['net'])}"
                      for row in tree.unknown])
    listed(failures, [f"FAIL cannot classify: {row['name']} is not behind {tree.root}" for row in tree.loose()])
    lines = [f"Clock tree of core_clk in the {tree.meta['mode']} mode, {tree.meta['database']}"]
    lines += prose(f"Parasitics: {parasitics}. Power: {args.power}, on the activity of {args.activity}.")
    lines.append("")

    # Parts
    rows = []
    for part, label in PARTS:
        cells = tree.part_of(part)
        nets = [net for net in tree.nets if net["part"] == part]
        rows.append([label, sum(row["kind"] == "buffer" for row in cells), sum(row["kind"] == "inverter" for row in cells),
                     len(nets), sum(net["loads"] for net in nets), f"{sum(net['length_um'] for net in nets):.0f}"])
    rows.append(["All", sum(row[1] for row in rows), sum(row[2] for row in rows), len(tree.nets),
                 sum(net["loads"] for net in tree.nets), f"{sum(net['length_um'] for net in tree.nets):.0f}"])
    lines.append("Tree by part (a net takes its driver's part, so a gate's output net is below the gates)")
    lines += table([("Part", "<"), ("Buffers", ">"), ("Inverters", ">"), ("Nets", ">"), ("Loads", ">"),
                    ("Wire", ">")], rows, ["", "", "", "", "", "(um)"])
    kinds = Counter(net["length_kind"] for net in tree.nets)
    if set(kinds) == {"routed"}:
        lines.append("Wire is the routed length of every net.")
    elif set(kinds) == {"half_perimeter"}:
        lines.append("Wire is the half-perimeter of each net's pins, since the database holds no routes.")
    else:
        lines += prose(f"Wire is the routed length of {kinds['routed']} nets and the half-perimeter of the pins of "
                       f"{kinds['half_perimeter']} nets without routes.")
    groups_behind = len({row["gate"] for row in tree.gated})
    lines += prose(f"Sinks: {len(tree.gates)} clock gates, {len(tree.ungated)} ungated registers, {len(tree.gated)} "
                   f"gated registers behind {groups_behind} of the gates, {len(tree.srams)} SRAM clock pins and "
                   f"{len(tree.muxes)} test clock mux inputs, which the func constraints cut. "
                   f"{len(tree.diodes) or 'No'} antenna diode{'s' if len(tree.diodes) != 1 else ''} on the tree "
                   f"nets. The pad reaches {tree.root} through {tree.root_levels - 1} buffers.")
    off_tree = defaultdict(Counter)
    for row in tree.others:
        off_tree[row["clocks"]]["gates" if re.match(r"sg13g2_s?lgcp_", row["cell"]) else "registers"] += 1
    if off_tree:
        lines += prose("Off this tree, by the clock at their clock pin: " + ", ".join(
            f"{' and '.join(f'{count} {kind}' for kind, count in sorted(found.items(), reverse=True))} on {clock}"
            for clock, found in sorted(off_tree.items())) + ".")
    lines.append("")

    # Buffers by level and size
    for part, title, level_of in (
            ("above", f"Buffers above the gates by level from the pad ({tree.root} is level {tree.root_levels})",
             lambda row: row["levels"] + 1),
            ("below", "Buffers below the gates by level below their gate", lambda row: row["levels_below_gate"] + 1)):
        cells = tree.part_of(part)
        sizes = sorted({row["cell"] for row in cells}, key=lambda cell: (cell.split("_")[1], int(cell.split("_")[2])))
        by_level = defaultdict(Counter)
        for row in cells:
            by_level[level_of(row)][row["cell"]] += 1
        rows = [[level] + [by_level[level][cell] or "" for cell in sizes] + [sum(by_level[level].values())]
                for level in sorted(by_level)]
        rows.append(["all"] + [sum(row["cell"] == cell for row in cells) for cell in sizes] + [len(cells)])
        lines.append(title)
        lines += table([("Level", ">")] + [(cell.replace("sg13g2_", ""), ">") for cell in sizes] + [("All", ">")], rows)
        lines.append("")
    branches = Counter((row["part"], row["cell"]) for row in tree.tree if row["part"].endswith("_branch"))
    lines += prose("Branch cells: " + ", ".join(
        f"{count} {cell.replace('sg13g2_', '')} ({part.replace('_branch', '').replace('sram', 'SRAM')})"
        for (part, cell), count in sorted(branches.items())) + ".")
    lines.append("")

    # Levels and loads
    lines.append("Levels from the pad: the buffers and inverters ahead of the clock pin (gates not counted)")
    sets = [Counter(row["levels"] for row in found) for found in (tree.gates, tree.ungated, tree.gated, tree.srams)]
    rows = [[level] + [found[level] or "" for found in sets] for level in sorted(set().union(*sets))]
    rows.append(["all"] + [sum(found.values()) for found in sets])
    lines += table([("Levels", ">"), ("Gates", ">"), ("Ungated registers", ">"), ("Gated registers", ">"),
                    ("SRAM pins", ">")], rows)
    lines.append("")
    leaves = [net for net in tree.nets if net["sinks"] and not net["tree_cells"]]
    mixed = sum(1 for net in tree.nets if net["sinks"] and net["tree_cells"])
    sets = [Counter(net["sinks"] for net in leaves)] + [Counter(net["loads"] for net in tree.nets if net["part"] == part)
                                                         for part, _ in PARTS]
    rows = [[count] + [found[count] or "" for found in sets] for count in sorted(set().union(*sets))]
    rows.append(["all"] + [sum(found.values()) for found in sets])
    lines += prose(f"Sinks per leaf net, and loads per tree net by part. A leaf net drives sinks alone; {mixed} more "
                   "nets drive sinks and tree cells. Loads leave out antenna diodes.")
    lines += table([("Count", ">"), ("Leaf nets", ">"), ("Above", ">"), ("Below", ">"), ("SRAM branches", ">"),
                    ("rw_clk branch", ">")], rows)
    lines.append("")
    return lines


def latency(tree, failures):
    pins = tree.registers + tree.gates + tree.srams
    missing = [row for row in pins if "-" in (row["arrival_slow"], row["arrival_fast"])]
    listed(failures, [f"FAIL cannot read: no core_clk arrival at {row['name']}/{row['pin']}" for row in missing])
    timed = [row for row in pins if row not in missing]
    for row in timed:
        row["slow"] = float(row["arrival_slow"])
        row["fast"] = float(row["arrival_fast"])
    registers = [row for row in timed if row["kind"] == "register"]
    ungated = [row for row in registers if row["gate"] == "-"]
    gated = [row for row in registers if row["gate"] != "-"]
    branched = [row for row in registers if row["part"].endswith("_branch")]

    lines = prose("Arrival of the rising core_clk edge at the clock pins (ns), late at slow and early at fast, "
                  "with the derates of the constraints")
    columns = [("Pins", "<"), ("Count", ">"), ("Slow mean", ">"), ("min", ">"), ("max", ">"), ("spread", ">"),
               ("Fast mean", ">"), ("min", ">"), ("max", ">"), ("spread", ">")]
    rows = [spread("All registers", registers), spread("Ungated registers", ungated),
            spread("Gated registers", gated)]
    if branched:
        rows.append(spread("Registers off the branches", [row for row in registers if row not in branched]))
    rows += [spread("Clock gates", [row for row in timed if row["kind"] == "gate"]),
             spread("SRAM clock pins", [row for row in timed if row["kind"] == "sram"])]
    lines += table(columns, rows)
    if branched:
        lines += prose("Registers on a branch of their own: " + ", ".join(
            f"{row['name']} at {row['slow']:.3f} ns" for row in branched) + ".")
    members = defaultdict(list)
    for row in gated:
        members[row["gate"]].append(row)
    spreads = sorted(((max(row["slow"] for row in found) - min(row["slow"] for row in found), gate)
                      for gate, found in members.items()), reverse=True)
    if spreads:
        lines += prose(f"{len(spreads)} gate groups (the registers behind one gate) spread at slow by "
                       f"{statistics.median(value for value, _ in spreads):.3f} ns in the median and "
                       f"{spreads[0][0]:.3f} ns at most.")
        lines.append("")
        lines.append("Gate groups of the widest spread at slow (ns)")
        lines += table([("Gate", "<")] + columns[1:], [spread(plain(gate), members[gate])
                                                       for _, gate in spreads[:WORST_GROUPS]])
    lines.append("")
    return lines


def power(tree, args, failures):
    instances = read_table(args.power, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    row_of = {plain(row["instance"]): row for row in instances}
    columns = ("internal_w", "switching_w", "leakage_w", "total_w")
    parts = [("Tree above the gates", tree.part_of("above")),
             ("Clock gates", tree.gates),
             ("Trees below the gates", tree.part_of("below")),
             ("SRAM branches", tree.part_of("sram_branch")),
             ("rw_clk branch", tree.part_of("rw_clk_branch")),
             ("Antenna diodes on tree nets", tree.diodes),
             ("Ungated registers", tree.ungated),
             ("Gated registers", tree.gated)]
    lost, wrong, network, rows = [], [], set(), []
    sums = [0.0] * 4
    for label, cells in parts:
        figures = [0.0] * 4
        for row in cells:
            found = row_of.get(row["name"])
            if found is None:
                lost.append(f"FAIL cannot read: {row['name']} has no row in {args.power}")
                continue
            if found["cell"] != row["cell"]:
                wrong.append(f"FAIL cannot read: {row['name']} is {found['cell']} in {args.power} "
                             f"and {row['cell']} in the database")
            if row["name"] in network:
                continue
            network.add(row["name"])
            figures = [figure + float(found[column]) * 1e3 for figure, column in zip(figures, columns)]
        sums = [total + figure for total, figure in zip(sums, figures)]
        rows.append([label, len(cells)] + [f"{figure:.3f}" for figure in figures])
    listed(failures, lost)
    listed(failures, wrong)
    rows.append(["Sum of the parts", len(network)] + [f"{figure:.3f}" for figure in sums])
    network_total = sum(float(row["total_w"]) * 1e3 for name, row in row_of.items() if name in network)
    table_total = sum(float(row["total_w"]) * 1e3 for row in instances)
    if abs(network_total - sums[3]) > 1e-6:
        failures.append(f"FAIL power: the parts add up to {sums[3]:.6f} mW, the network to {network_total:.6f} mW")

    # Clock pins of the registers, an estimate
    liberty = Path(args.liberty)
    if not liberty.is_file():
        raise ReportError(f"missing file {liberty}")
    text = liberty.read_text()
    rates = read_activity(args.activity)
    energy = {}
    shares = []
    no_rate = []
    for cells in (tree.ungated, tree.gated):
        share = 0.0
        for row in cells:
            key = (row["cell"], row["pin"])
            if key not in energy:
                energy[key] = clock_pin_energy(text, *key)
            rate = rates.get((row["name"], row["pin"]))
            if rate is None:
                no_rate.append(f"FAIL cannot read: no activity of {row['name']}/{row['pin']} in {args.activity}")
                continue
            share += energy[key] * 1e-12 * rate / 2 * 1e3
        shares.append(share)
    listed(failures, no_rate)

    outside = []
    for label, cells in (("the core_clk pad", [{"name": "u_pad_core_clk"}]), ("the SRAMs", tree.srams),
                         ("the test clock muxes", tree.muxes)):
        names = {row["name"] for row in cells}
        outside.append(f"{label} {sum(float(row_of[name]['total_w']) * 1e3 for name in names if name in row_of):.3f} mW")

    lines = ["Power of the clock network on the workload at the typical corner, from the instance table"]
    lines += table([("Part", "<"), ("Cells", ">"), ("Internal", ">"), ("Switching", ">"), ("Leakage", ">"),
                    ("Total", ">")], rows, ["", "", "(mW)", "(mW)", "(mW)", "(mW)"])
    lines += prose(f"The parts add up to {sums[3]:.3f} mW, which is the total of the {len(network)} cells of the "
                   f"clock network in the table ({network_total:.3f} mW) and {100 * network_total / table_total:.1f}% "
                   f"of the table's {table_total:.3f} mW. Left out of the network: {', '.join(outside)}.")
    lines += prose("A register's figure is its whole row: the internal power of all its pins, the switching power "
                   "of its outputs and its leakage. The share of its clock pin is estimated from the Liberty internal "
                   f"power of that pin at a {CLOCK_SLEW_NS} ns slew, the mean over the pin's state conditions, and "
                   f"the pin's toggle rate in the activity: {shares[0]:.3f} mW of the ungated registers' "
                   f"{float(rows[6][5]):.3f} mW and {shares[1]:.3f} mW of the gated registers' "
                   f"{float(rows[7][5]):.3f} mW.")
    lines.append("")
    return lines


def rules(tree, failures):
    cluster_size = int(tree.meta["cluster_size"])
    above_limit = int(tree.meta["levels_above_gates"])
    below_limit = int(tree.meta["levels_below_gates"])
    found = []

    fullest = max(tree.nets, key=lambda net: net["loads"])
    crowded = [net for net in tree.nets if net["loads"] > cluster_size]
    found.append((f"every tree net drives at most CTS_CLUSTER_SIZE = {cluster_size} loads",
                  f"most {fullest['loads']} on {plain(fullest['net'])}",
                  [f"  {plain(net['net'])} drives {net['loads']} loads" for net in crowded]))

    tops = [row for row in tree.gates if row["gate"] == "-"] + tree.ungated
    for row in tops:
        row["below_root"] = row["levels"] - tree.root_levels
    deepest = max(tops, key=lambda row: row["below_root"])
    found.append((f"buffer levels from {tree.root} to any gate or ungated register at most "
                  f"CTS_LEVELS_ABOVE_GATES = {above_limit}",
                  f"most {deepest['below_root']} at {deepest['name']}",
                  [f"  {row['name']} is {row['below_root']} levels below {tree.root}" for row in tops
                   if row["below_root"] > above_limit]))

    gated = [row for row in tree.gates + tree.registers + tree.srams if row["gate"] != "-"]
    deepest = max(gated, key=lambda row: row["levels_below_gate"])
    deep = defaultdict(list)
    for row in gated:
        if row["levels_below_gate"] > below_limit:
            deep[row["gate"]].append(row["levels_below_gate"])
    found.append((f"levels below a gate at most CTS_LEVELS_BELOW_GATES = {below_limit}",
                  f"most {deepest['levels_below_gate']} behind {plain(deepest['gate'])}",
                  [f"  {plain(gate)}: {len(levels)} sinks deeper, down to {max(levels)} levels"
                   for gate, levels in sorted(deep.items())]))

    stray = [row for row in tree.others if row["clocks"] == "-" or {"core_clk", "rw_clk_div"} & set(row["clocks"].split(","))]
    found.append(("every register clock pin of core_clk is reached from the pad",
                  f"{len(tree.registers)} registers and {len(tree.gates)} gates reached",
                  [f"  {plain(row['instance'])}/{row['pin']} is clocked by {row['clocks']} off the tree"
                   for row in stray]))

    lines = ["Rules"]
    lines += table([("Result", "<"), ("Rule", "<"), ("Measured", "<")],
                   [["FAIL" if details else "PASS", rule, measured] for rule, measured, details in found])
    for rule, measured, details in found:
        if details:
            failures.append(f"FAIL {rule}: {measured}")
            listed(failures, details)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the tables that clock_report.tcl wrote")
    parser.add_argument("--power", required=True, help="per-instance power table of the same layout")
    parser.add_argument("--activity", required=True, help="per-pin activity of that table, as .tcl or .saif")
    parser.add_argument("--liberty", required=True, help="typical corner Liberty of the cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    try:
        tree = Tree(args.tables)
        lines = describe(tree, args, failures)
        lines += latency(tree, failures)
        lines += power(tree, args, failures)
        lines += rules(tree, failures)
    except ReportError as error:
        lines = [f"Clock tree report of {args.tables}"]
        failures.append(f"FAIL cannot read: {error}")
    lines += [""] + failures + ["CLOCK REPORT FAIL" if failures else "CLOCK REPORT PASS"]
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
