#!/usr/bin/env python3
"""Power estimate by register group, against the clock gating plan."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Gated groups: gate name pattern, then the plan's flops, gates and power in mW for 1.0.1 and 1.1.
# The first pattern that matches a gate's name takes it.
GROUPS = [
    ("Bank issue address", r"u_bank_array\.g_bank\[\d+\]\.g_issue_addr\[", 72, 16, 0.41, 0.05),
    ("Bank pin address", r"u_bank_array\.g_bank\[\d+\]\.g_pin_addr\[", 72, 16, 0.41, 0.05),
    ("Bank pin write data", r"u_bank_array\.g_bank\[\d+\]\.g_pin_wdata\[", 512, 64, 3.35, 0.22),
    ("Bank DOUT", r"u_bank_array\.g_bank\[\d+\]\.g_dout\[\d+\]\.u_dout_gate\.", 512, 64, 3.03, 0.23),
    ("Bank return", r"u_bank_array\.g_bank\[\d+\]\.g_dout\[\d+\]\.u_return_gate\.", 512, 64, 3.00, 0.23),
    ("Write buses", r"u_bank_array\.g_bus\[\d+\]\.g_data\[", 256, 32, 1.70, 0.12),
    ("Reader select and C2 data", r"u_bank_array\.g_select\[\d+\]\.u_(reader_select|c2)_gate\.",
     128, 16, 0.84, 0.11),
    ("SPI select and SPI data", r"u_bank_array\.g_select\[\d+\]\.u_spi(_select)?_gate\.", 128, 16, 0.84, 0.05),
    ("Writer row maps", r"u_c1_writer\.g_map\[", 640, 80, 3.94, 0.26),
    ("Writer word queue", r"u_c1_writer\.g_slot\[", 152, 20, 0.87, 0.08),
    ("Writer word assembly", r"u_c1_writer\.g_byte_gate\[", 64, 8, 0.42, 0.14),
    ("Writer landing and close", r"u_c1_writer\.", 94, 13, 0.52, 0.04),
    ("Record queue", r"u_margin_log\.g_entry\[", 432, 64, 2.59, 0.21),
    ("Log words and pointers", r"u_margin_log\.", 91, 13, 0.47, 0.04),
    ("C1 solver", r"u_c1_decoder\.u_solver\.", 273, 35, 1.68, 0.13),
    ("C1 syndromes", r"u_c1_decoder\.u_syndrome\.", 80, 10, 0.56, 0.18),
    ("C1 walk", r"u_c1_decoder\.u_walk\.", 176, 22, 0.93, 0.27),
    ("C1 receive and output", r"u_c1_decoder\.", 285, 45, 1.54, 0.22),
    ("Track FIFO entries", r"u_track_fifo\.", 136, 17, 0.74, 0.07),
    ("Register file words", r"u_reg_file\.", 176, 23, 1.00, 0.08),
]
C2_AUDIT = "C2 audit behind its unit gate"
C2_GATES = r"u_c2_audit\.u_(clock|hold)_gate\."
REWRITE = "Rewrite port behind its clock"
REWRITE_GATE = r"u_clock_reset\.u_rw_clock_gate\."
REST = ["Ungated flops", "Clock tree above the gates", C2_AUDIT, REWRITE, "Pads", "SRAMs", "Other logic"]

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
GATE = re.compile(r"^sg13g2_s?lgcp")
PAD = re.compile(r"^sg13g2_(IOPad|Filler\d)")
SRAM = re.compile(r"^RM_IHPSG13_")


def synthesized_gates(netlist):
    names = re.findall(r"^\s*sg13g2_s?lgcp_\d+\s+\\?(\S+)", Path(netlist).read_text(), re.M)
    return sorted(names)


def group_of_gate(name):
    if re.search(C2_GATES, name):
        return C2_AUDIT
    if re.search(REWRITE_GATE, name):
        return REWRITE
    for group, pattern, *_ in GROUPS:
        if re.search(pattern, name):
            return group
    return None


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    return rows


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power table")
    parser.add_argument("--annotation", required=True, help="annotation figures of the same run")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the list of clock gates")
    parser.add_argument("--target-mw", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks-from", help="table whose clock column places the rows of a table "
                        "without one, such as sign-off's per-instance report of the same layout")
    args = parser.parse_args()

    # Every synthesized gate must fall into exactly one group and be in the layout
    gates = synthesized_gates(args.netlist)
    gate_group = {}
    failures = []
    for gate in gates:
        group = group_of_gate(gate)
        if group is None:
            failures.append(f"clock gate {gate} is in no group")
        gate_group[gate] = group

    rows = read_instances(args.instances)
    if args.clocks_from:
        clock_of = {row["instance"]: row["clock"] for row in read_instances(args.clocks_from)}
        # Cells added after the tree (fill, decap, antenna diodes, repair) take the rest's groups,
        # but every flop and gate must be found.
        missing = [row["instance"] for row in rows if row["instance"] not in clock_of
                   and SEQUENTIAL.match(row["cell"])]
        if missing:
            failures.append(f"{len(missing)} flops or gates have no clock in {args.clocks_from}, {missing[0]} first")
        for row in rows:
            row["clock"] = clock_of.get(row["instance"], "-")
    placed = {row["instance"] for row in rows}
    failures += [f"clock gate {gate} is not in the layout" for gate in gates if gate not in placed]

    power = defaultdict(float)
    counts = defaultdict(lambda: defaultdict(int))
    for row in rows:
        name, cell, clock = row["instance"], row["cell"], row["clock"]
        total = float(row["total_w"]) * 1e3
        if PAD.match(cell):
            group, kind = "Pads", "cells"
        elif SRAM.match(cell):
            group, kind = "SRAMs", "cells"
        elif GATE.match(cell):
            group = gate_group.get(name) or group_of_gate(name)
            if group is None:
                failures.append(f"clock gate {name} of the layout is in no group")
                group = "Other logic"
            kind = "gates"
        elif clock not in ("tree", "-"):
            group = gate_group.get(clock) or group_of_gate(clock)
            kind = "flops" if SEQUENTIAL.match(cell) else "buffers"
        elif SEQUENTIAL.match(cell):
            group, kind = "Ungated flops", "flops"
        elif clock == "tree":
            group, kind = "Clock tree above the gates", "buffers"
        else:
            group, kind = "Other logic", "cells"
        power[group] += total
        counts[group][kind] += 1

    total = sum(power.values())
    figures = read_figures(args.annotation)
    lines = [
        f"Power by group of {args.instances} on the workload, typical corner",
        "(the clock tree stage with placement parasitics is an estimate; sign-off measures the final layout)",
        "",
        f"Activity: {figures.get('pins_annotated', '?')} pins annotated, "
        f"{figures.get('pins_default', '?')} left default ({figures.get('pins_annotated_pct', '?')}%), "
        f"{figures.get('clock_gate_outputs_default', '?')} of {figures.get('clock_gates', '?')} clock gate "
        f"outputs and {figures.get('clock_pins_default', '?')} of {figures.get('clock_pins', '?')} clock pins "
        "default",
        f"{figures.get('nets_unknown_over_1pct', '?')} of {figures.get('nets_in_activity', '?')} nets unknown "
        "for over 1% of the run",
        "",
    ]
    head = f"{'Group':<32} {'Flops':>11} {'Gates':>9} {'Buffers':>7} {'Power':>9} {'Plan 1.1':>9} {'1.0.1':>6}"
    rule = "-" * len(head)
    lines += [head, f"{'':<32} {'':>11} {'':>9} {'':>7} {'(mW)':>9} {'(mW)':>9} {'(mW)':>6}", rule]

    def counted(found, planned):
        return f"{found}" if found == planned else f"{found} ({planned})"

    gated_sum = plan_sum = old_sum = 0.0
    for group, _, flops, gate_count, old, planned in GROUPS:
        found = counts[group]
        lines.append(f"{group:<32} {counted(found['flops'], flops):>11} {counted(found['gates'], gate_count):>9} "
                     f"{found['buffers']:>7} {power[group]:>9.3f} {planned:>9.2f} {old:>6.2f}")
        gated_sum += power[group]
        plan_sum += planned
        old_sum += old
    lines.append(rule)
    lines.append(f"{'Gated groups':<32} {'':>11} {'':>9} {'':>7} {gated_sum:>9.3f} {plan_sum:>9.2f} {old_sum:>6.2f}")
    lines.append(rule)
    for group in REST:
        found = counts[group]
        label = f"{group} ({found['cells']} cells)" if found["cells"] else group
        lines.append(f"{label:<32} {found['flops'] or '':>11} {found['gates'] or '':>9} {found['buffers'] or '':>7} "
                     f"{power[group]:>9.3f}")
    lines.append(rule)
    label = f"Total ({len(rows)} cells)"
    lines.append(f"{label:<32} {'':>11} {'':>9} {'':>7} {total:>9.3f}")
    lines.append("")
    verdict = "within" if total <= args.target_mw else "above"
    lines.append(f"Total {total:.1f} mW, {verdict} the target of {args.target_mw:.1f} mW.")
    lines.append("Counts in brackets are the plan's where the layout differs. Flops include any scan lockup")
    lines.append("latch on a gated clock.")

    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
