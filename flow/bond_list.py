#!/usr/bin/env python3
"""Pad and bond list of the chip from its final DEF."""
import argparse
import csv
import re
from pathlib import Path

SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
            "sg13g2_IOPadIOVss": "IOVSS"}

# QFN-64 leads count counter-clockwise from lead 1 at the north end of the west side, as seen from
# above: west from north to south, south from west to east, east from south to north, north from
# east to west.
SIDE_ORDER = ("west", "south", "east", "north")


def placed(x, y, orient, width, height, point):
    """A point of a cell, given in the cell's own coordinates, where the cell is placed."""
    px, py = point
    local = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return x + local[0], y + local[1]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            start = re.match(r"^MACRO\s+(\S+)", line)
            if start:
                macro = start.group(1)
            size = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and macro and macro not in sizes:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--bond-pad", nargs=4, type=float, required=True,
                        help="bond pad box in the pad cell's own coordinates, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = lef_sizes(args.lefs)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    # Port on the outer pin of each signal pad, in the nets or the special nets
    ports = {}
    for port, inst in re.findall(r"^\s*- \S+ \( PIN (\S+) \) \( (\S+) pad \)", text, re.M):
        ports[inst] = port.replace("\\", "")

    pads = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (sg13g2_IOPad\w+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)",
            components, re.M):
        x, y = float(x) / units, float(y) / units
        width, height = sizes[master]
        span_x, span_y = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
        centre = (x + span_x / 2, y + span_y / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side = min(distances, key=distances.get)
        corners = [placed(x, y, orient, width, height, point)
                   for point in ((args.bond_pad[0], args.bond_pad[1]), (args.bond_pad[2], args.bond_pad[3]))]
        bond = ((corners[0][0] + corners[1][0]) / 2, (corners[0][1] + corners[1][1]) / 2)
        signal = ports.get(name, SUPPLIES.get(master, "-"))
        pads.append({"pad": name.replace("\\", ""), "cell": master, "side": side, "signal": signal,
                     "centre": centre, "bond": bond})

    lead = 1
    rows = []
    for side in SIDE_ORDER:
        members = [pad for pad in pads if pad["side"] == side]
        along = (lambda pad: pad["centre"][1]) if side in ("west", "east") else (lambda pad: pad["centre"][0])
        members.sort(key=along)
        for slot, pad in enumerate(members):
            pad["slot"] = slot
        # Leads run counter-clockwise: west and north count down their coordinate
        if side in ("west", "north"):
            members.reverse()
        for pad in members:
            pad["lead"] = lead
            lead += 1
            rows.append(pad)

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pad", "cell", "side", "slot", "signal", "bond_x_um", "bond_y_um", "lead"])
        for pad in sorted(rows, key=lambda pad: pad["lead"]):
            writer.writerow([pad["pad"], pad["cell"], pad["side"], pad["slot"], pad["signal"],
                             f"{pad['bond'][0]:.3f}", f"{pad['bond'][1]:.3f}", pad["lead"]])
    counts = {side: sum(1 for pad in pads if pad["side"] == side) for side in SIDE_ORDER}
    print(f"bond list: {len(rows)} pads, {counts}")
    if len(rows) != 64 or any(count != 16 for count in counts.values()):
        raise SystemExit("bond list: expected 16 pads on each side")


if __name__ == "__main__":
    main()
