#!/usr/bin/env python3
"""Scan chain order from the placed flops, and the scan enable tree over the flops and clock gates."""
import argparse
import csv
import itertools
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from buffer_tree import buffer_tree, distance, write_tree  # noqa: E402


class Unit:
    """Flops that stay together in a chain: a single flop, or a synchronizer's two stages."""

    def __init__(self, members, x, y, clock, edge):
        self.members = members
        self.x = x
        self.y = y
        self.clock = clock
        self.edge = edge

    @property
    def weight(self):
        return len(self.members)


def read_flops(path):
    flops = {}
    pairs = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "flop":
            _, name, x, y, clock, edge = fields
            flops[name] = (float(x), float(y), clock, edge)
        elif fields[0] == "pair":
            pairs.append((fields[1], fields[2]))
    return flops, pairs


def read_gates(path):
    gates = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "gate":
            gates[fields[1]] = (float(fields[2]), float(fields[3]))
    return gates


def read_points(path):
    points = {"in": {}, "out": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4:
            points[fields[0]][int(fields[1])] = (float(fields[2]), float(fields[3]))
    return points


def make_units(flops, pairs):
    # A synchronizer's first stage is followed by its second, so that no chain ends on it and its
    # output feeds only the next stage
    paired = set()
    units = []
    for first, second in pairs:
        if first not in flops or second not in flops or second in paired:
            raise SystemExit(f"synchronizer {first}: no second stage among the flops")
        x1, y1, clock1, edge1 = flops[first]
        x2, y2, clock2, edge2 = flops[second]
        if (clock1, edge1) != (clock2, edge2):
            raise SystemExit(f"synchronizer {first}: stages on different clocks")
        units.append(Unit([first, second], (x1 + x2) / 2, (y1 + y2) / 2, clock1, edge1))
        paired.update((first, second))
    for name, (x, y, clock, edge) in flops.items():
        if name not in paired:
            units.append(Unit([name], x, y, clock, edge))
    return units


def bisect(items, parts):
    """Splits items into parts of equal weight by alternate cuts along the longer side."""
    if parts == 1:
        return [items]
    xs = [item.x for item in items]
    ys = [item.y for item in items]
    axis = (lambda item: item.x) if max(xs) - min(xs) >= max(ys) - min(ys) else (lambda item: item.y)
    ordered = sorted(items, key=axis)
    total = sum(item.weight for item in items)
    lower_parts = parts // 2
    room = total * lower_parts // parts
    lower, upper = [], []
    for item in ordered:
        if item.weight <= room:
            lower.append(item)
            room -= item.weight
        else:
            upper.append(item)
    return bisect(lower, lower_parts) + bisect(upper, parts - lower_parts)


def group_small_domains(units):
    """Each clock but the main one goes whole into one chain, which keeps lockup latches few."""
    counts = defaultdict(int)
    for unit in units:
        counts[unit.clock] += unit.weight
    main = max(counts, key=counts.get)
    merged = []
    domains = defaultdict(list)
    for unit in units:
        if unit.clock == main:
            merged.append(unit)
        else:
            domains[(unit.clock, unit.edge)].append(unit)
    for (clock, edge), members in domains.items():
        weight = sum(unit.weight for unit in members)
        x = sum(unit.x * unit.weight for unit in members) / weight
        y = sum(unit.y * unit.weight for unit in members) / weight
        group = Unit([], x, y, clock, edge)
        group.inner = members
        group.members = [name for unit in members for name in unit.members]
        merged.append(group)
    return merged, main


def expand(part):
    units = []
    for item in part:
        units.extend(getattr(item, "inner", [item]))
    return units


def path_order(units, start, seconds):
    """Open path through the units from a start point: nearest neighbour, then 2-opt."""
    left = list(units)
    order = []
    here = start
    while left:
        best = min(range(len(left)), key=lambda i: distance(here, (left[i].x, left[i].y)))
        unit = left.pop(best)
        order.append(unit)
        here = (unit.x, unit.y)
    points = [start] + [(unit.x, unit.y) for unit in order]
    count = len(points)
    deadline = time.time() + seconds
    improved = True
    while improved and time.time() < deadline:
        improved = False
        for i in range(0, count - 2):
            a, b = points[i], points[i + 1]
            for j in range(i + 2, count):
                c = points[j]
                d = points[j + 1] if j + 1 < count else None
                before = distance(a, b) + (distance(c, d) if d else 0)
                after = distance(a, c) + (distance(b, d) if d else 0)
                if after < before - 1e-6:
                    points[i + 1:j + 1] = reversed(points[i + 1:j + 1])
                    order[i:j] = reversed(order[i:j])
                    improved = True
                    a, b = points[i], points[i + 1]
            if time.time() > deadline:
                break
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True, help="lines: flop NAME X Y CLOCK EDGE, pair FIRST SECOND")
    parser.add_argument("--gates", required=True, help="lines: gate NAME X Y, clock gates on the scan enable")
    parser.add_argument("--ports", required=True, help="lines: in|out CHAIN X Y")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--enable-root", nargs=2, type=float, required=True)
    parser.add_argument("--seconds", type=float, default=20.0, help="2-opt time for each chain")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--list", required=True, help="chain list for the scan shift simulation")
    parser.add_argument("--tree", required=True)
    args = parser.parse_args()

    flops, pairs = read_flops(args.flops)
    ports = read_points(args.ports)
    units = make_units(flops, pairs)
    items, main_clock = group_small_domains(units)
    parts = [expand(part) for part in bisect(items, args.chains)]

    # Regions to chain ports: the permutation with the shortest total reach from in-pad to out-pad
    centres = []
    for part in parts:
        weight = sum(unit.weight for unit in part)
        centres.append((sum(u.x * u.weight for u in part) / weight, sum(u.y * u.weight for u in part) / weight))
    best = None
    for perm in itertools.permutations(range(args.chains)):
        cost = sum(distance(ports["in"][chain], centres[part]) + distance(centres[part], ports["out"][chain])
                   for chain, part in enumerate(perm))
        if best is None or cost < best[0]:
            best = (cost, perm)
    assignment = best[1]

    plan_lines = []
    rows = []
    summary = []
    for chain in range(args.chains):
        part = parts[assignment[chain]]
        start, finish = ports["in"][chain], ports["out"][chain]
        groups = defaultdict(list)
        for unit in part:
            groups[(unit.clock, unit.edge)].append(unit)

        # Falling-edge flops lead the chain, so that each is a full shift stage and needs no
        # lockup latch whatever tree follows. The other groups go from the input side to the output side.
        def rank(key):
            members = groups[key]
            cx = sum(u.x for u in members) / len(members)
            cy = sum(u.y for u in members) / len(members)
            return (0 if key[1] == "fall" else 1, distance((cx, cy), start) - distance((cx, cy), finish))

        here = start
        order_keys = sorted(groups, key=rank)
        previous_clock = None
        lockups = 0
        stage = 0
        position = 0
        for key in order_keys:
            clock, edge = key
            if previous_clock is not None and edge == "rise" and previous_clock[1] == "rise" \
                    and clock != previous_clock[0]:
                name = f"scan_lockup_{chain}_{lockups}"
                plan_lines.append(f"lockup {chain} {name} {previous_clock[0]}")
                rows.append((chain, position, name, previous_clock[0], "lockup"))
                position += 1
                lockups += 1
            for unit in path_order(groups[key], here, args.seconds / len(groups)):
                for member in unit.members:
                    plan_lines.append(f"flop {chain} {member}")
                    rows.append((chain, position, member, clock, edge))
                    position += 1
                    stage += 1
                here = (unit.x, unit.y)
            previous_clock = key
        length = sum(distance((flops[a][0], flops[a][1]), (flops[b][0], flops[b][1]))
                     for a, b in zip([r[2] for r in rows if r[0] == chain and r[4] != "lockup"][:-1],
                                     [r[2] for r in rows if r[0] == chain and r[4] != "lockup"][1:]))
        summary.append(f"chain {chain}: {stage} flops, {lockups} lockup latches, clocks "
                       f"{' '.join(k[0] + ('/fall' if k[1] == 'fall' else '') for k in order_keys)}, "
                       f"wire {length / 1000:.1f} mm")
        last = [r for r in rows if r[0] == chain][-1]
        if "meta" in last[2].split(".")[-1]:
            raise SystemExit(f"chain {chain} ends on a synchronizer's first stage")

    Path(args.plan).write_text("\n".join(plan_lines) + "\n")
    with open(args.list, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "order", "instance", "clock", "edge"])
        # Names as the netlist spells them, without the database's escapes
        for chain, order, instance, clock, edge in rows:
            writer.writerow([chain, order, instance.replace("\\", ""), clock, edge])

    # Scan enable tree over the flops and the clock gates
    gates = read_gates(args.gates)
    loads = [(name, x, y) for name, (x, y, _clock, _edge) in flops.items()]
    loads += [(name, x, y) for name, (x, y) in gates.items()]
    buffers, top, levels = buffer_tree(loads, args.fanout, args.enable_root, "scan_enable_buffer")
    write_tree(args.tree, buffers, top)
    summary.append(f"scan enable: {len(flops)} flops and {len(gates)} clock gates, {len(buffers)} buffers "
                   f"in {levels} levels, fanout {args.fanout} at most")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
