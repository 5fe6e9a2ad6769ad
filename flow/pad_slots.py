#!/usr/bin/env python3
"""Pad slots within each side: signals by cost to the core pins they serve, supplies in the rest.

With --keep, the slots are those of a pinout file instead, after a check that it places every pad
once, on its side and within the side's slots, with the side's supply counts."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from settings import read_settings  # noqa: E402

SIDES = ("west", "east", "north", "south")
KINDS = ("vdd", "vss", "iovdd", "iovss")


def assign(cost):
    """Least-cost assignment of rows to distinct columns (rows <= columns), Hungarian method."""
    rows, cols = len(cost), len(cost[0]) if cost else 0
    if rows == 0:
        return []
    inf = float("inf")
    u, v = [0.0] * (rows + 1), [0.0] * (cols + 1)
    owner, way = [0] * (cols + 1), [0] * (cols + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        col0 = 0
        least = [inf] * (cols + 1)
        used = [False] * (cols + 1)
        while True:
            used[col0] = True
            row0, delta, col1 = owner[col0], inf, 0
            for col in range(1, cols + 1):
                if not used[col]:
                    here = cost[row0 - 1][col - 1] - u[row0] - v[col]
                    if here < least[col]:
                        least[col], way[col] = here, col0
                    if least[col] < delta:
                        delta, col1 = least[col], col
            for col in range(cols + 1):
                if used[col]:
                    u[owner[col]] += delta
                    v[col] -= delta
                else:
                    least[col] -= delta
            col0 = col1
            if owner[col0] == 0:
                break
        while col0:
            col1 = way[col0]
            owner[col0] = owner[col1]
            col0 = col1
    result = [0] * rows
    for col in range(1, cols + 1):
        if owner[col]:
            result[owner[col] - 1] = col - 1
    return result


def slot_point(side, index, die, depth, pitch):
    """Centre of a pad's inner edge, where its core-side pin lies."""
    along = depth + (index + 0.5) * pitch
    return {"west": (depth, along), "east": (die - depth, along),
            "south": (along, depth), "north": (along, die - depth)}[side]


def interleave(counts):
    """Supply kinds spread out: vdd, vss, iovdd, iovss, vdd, ..."""
    left = dict(counts)
    order = []
    while any(left.values()):
        for kind in KINDS:
            if left.get(kind):
                order.append(kind)
                left[kind] -= 1
    return order


def kept_rows(path, pads, settings, slots, cost_at):
    """The pinout file's slots, each signal with its cost to the pins it serves at that slot."""
    # The pinout names pads without the escapes of the pad list
    escaped = {inst.replace("\\", ""): inst for inst, _, _ in pads}
    kind_of = {inst: kind for inst, kind, _ in pads}
    side_of = {inst: side for inst, kind, side in pads if kind == "signal"}
    lines = [line.split() for line in Path(path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    faults = []
    rows = []
    for fields in lines:
        if len(fields) != 3 or fields[0] not in SIDES or not fields[1].isdigit():
            sys.exit(f"{path}: unparsed line: {' '.join(fields)}")
        side, index, inst = fields[0], int(fields[1]), escaped.get(fields[2])
        if inst is None:
            faults.append(f"{fields[2]} is no pad of the design")
            continue
        if index >= slots:
            faults.append(f"{inst} in slot {index}, beyond the {slots} slots of a side")
        if side_of.get(inst, side) != side:
            faults.append(f"{inst} on the {side} side, but its signal belongs on the {side_of[inst]}")
        rows.append((side, index, inst, "signal" if kind_of[inst] == "signal" else "supply",
                     cost_at(side, index, inst)))
    named = [row[2] for row in rows]
    faults += [f"{inst} is placed twice" for inst in sorted(set(named)) if named.count(inst) > 1]
    faults += [f"{inst} has no slot" for inst in sorted(set(kind_of) - set(named))]
    places = [(row[0], row[1]) for row in rows]
    faults += [f"{side} slot {index} holds two pads" for side, index in sorted(set(places))
               if places.count((side, index)) > 1]
    for side in SIDES:
        counts = dict(zip(KINDS, map(int, settings[f"SUPPLY_{side.upper()}"].split())))
        for kind in KINDS:
            held = sum(1 for row in rows if row[0] == side and kind_of[row[2]] == kind)
            if held != counts[kind]:
                faults.append(f"{side} side holds {held} {kind} pads, not {counts[kind]}")
    if faults:
        sys.exit(f"{path}: " + "; ".join(faults))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pads", required=True, help="lines: instance kind side_or_dash")
    parser.add_argument("--pins", required=True, help="lines: instance x y of each core pin served")
    parser.add_argument("--die", type=float, required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--keep", help="lines: side slot instance; these slots are kept")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    depth = float(settings["IO_OUTSIDE"]) + float(settings["IO_DEPTH"])
    slots = int(settings["PADS_PER_SIDE"])

    pads = [line.split() for line in Path(args.pads).read_text().splitlines() if line.strip()]
    pins = defaultdict(list)
    for line in Path(args.pins).read_text().splitlines():
        if line.strip():
            inst, x, y = line.split()
            pins[inst].append((float(x), float(y)))

    signals = defaultdict(list)
    supplies = defaultdict(list)
    for inst, kind, side in pads:
        if kind == "signal":
            signals[side].append(inst)
        else:
            supplies[kind].append(inst)

    def cost_at(side, index, inst):
        """Mean Manhattan distance from a slot to the core pins that the pad serves."""
        served = pins.get(inst, [])
        px, py = slot_point(side, index, args.die, depth, args.pitch)
        return sum(abs(x - px) + abs(y - py) for x, y in served) / len(served) if served else 0.0

    rows = []
    for side in SIDES:
        counts = dict(zip(KINDS, map(int, settings[f"SUPPLY_{side.upper()}"].split())))
        if len(signals[side]) + sum(counts.values()) != slots:
            sys.exit(f"{side}: {len(signals[side])} signals and {sum(counts.values())} supplies "
                     f"do not fill {slots} slots")
        taken = {}

        # The IO supplies of the north and south sides stand at their east ends, next to the corner
        # that the rewrite outputs share, because those ten outputs switch together.
        if side in ("north", "south"):
            io_kinds = interleave({"iovss": counts["iovss"], "iovdd": counts["iovdd"]})
            for offset, kind in enumerate(io_kinds):
                taken[slots - 1 - offset] = supplies[kind].pop(0)
            counts["iovss"] = counts["iovdd"] = 0

        free = [i for i in range(slots) if i not in taken]
        cost = []
        for inst in signals[side]:
            cost.append([cost_at(side, index, inst) for index in free])
        for inst, choice in zip(signals[side], assign(cost)):
            taken[free[choice]] = inst
            rows.append((side, free[choice], inst, "signal", cost[signals[side].index(inst)][choice]))

        rest = [i for i in range(slots) if i not in taken]
        for index, kind in zip(rest, interleave(counts)):
            taken[index] = supplies[kind].pop(0)
        for index, inst in taken.items():
            if inst not in signals[side]:
                rows.append((side, index, inst, "supply", 0.0))

    if args.keep:
        chosen = sum(row[4] for row in rows)
        rows = kept_rows(args.keep, pads, settings, slots, cost_at)
        print(f"slots kept from {args.keep}: {sum(row[4] for row in rows):.0f} um of signal cost, "
              f"against {chosen:.0f} um for the slots of least cost")
    rows.sort(key=lambda r: (SIDES.index(r[0]), r[1]))
    Path(args.out).write_text("".join(f"{side} {index} {inst}\n" for side, index, inst, _, _ in rows))
    for side, index, inst, kind, mean in rows:
        note = f"{mean:8.1f} um" if kind == "signal" else ""
        print(f"{side:<6} {index:>2} {inst:<32} {note}")


if __name__ == "__main__":
    main()
