#!/usr/bin/env python3
"""SRAM positions and orientations from the core box, after the plan's floorplan."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from lef_pins import macro_pins, facing  # noqa: E402
from settings import read_settings  # noqa: E402


def orientation(edge, want, mirrored):
    """The orientation that turns the pin edge to `want`; east-side copies are mirrored in x."""
    choices = ("MY", "R180") if mirrored else ("R0", "MX")
    for orient in choices:
        if facing(edge, orient) == want:
            return orient
    raise ValueError(f"no orientation puts a {edge} pin edge {want}")


def place(core, macros, lefs, settings):
    lx, ly, ux, uy = core
    edge_gap = float(settings["MACRO_EDGE"])
    channel = float(settings["CHANNEL_HEIGHT"])
    row_gap = float(settings["ROW_GAP"])
    keepout = float(settings["KEEPOUT_SIDE"])
    geometry = {}
    for master in {m for _, m in macros}:
        lef = next((f for f in lefs if Path(f).stem == master), None)
        if lef is None:
            raise ValueError(f"no LEF for {master}")
        geometry[master] = macro_pins(lef, master)

    placed = []
    banks = [(name, master) for name, master in macros if master == settings["BANK_MACRO"]]
    # The banks mirror about the crossbar at the core centre. Pins face the channel of their
    # row pair, and the east column is the mirror image of the west one.
    if banks:
        width, height, edge = geometry[settings["BANK_MACRO"]]
        array = 4 * height + 2 * channel + row_gap
        bottom = (ly + uy) / 2 - array / 2
        # Rows from the top: bank row, channel A, bank row, gap, bank row, channel B, bank row
        row_y = [bottom + array - height,
                 bottom + array - 2 * height - channel,
                 bottom + height + channel,
                 bottom]
        row_facing = ["bottom", "top", "bottom", "top"]
        column_x = [lx + edge_gap, ux - edge_gap - width]
        for name, master in banks:
            index = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
            if not index:
                raise ValueError(f"bank {name} has no g_bank index in its path")
            bank = int(index.group(1))
            row, column = divmod(bank, 2)
            orient = orientation(edge, row_facing[row], column == 1)
            placed.append((name, master, column_x[column], row_y[row], orient, width, height))

    for name, master in macros:
        width, height, edge = geometry[master]
        if master == settings["DELAY_MACRO"]:
            strip = ux - lx - keepout
            x = lx + (strip - width) / 2
            placed.append((name, master, x, ly + edge_gap, orientation(edge, "top", False), width, height))
        elif master == settings["LOG_MACRO"]:
            x = ux - edge_gap - width
            y = uy - edge_gap - height
            placed.append((name, master, x, y, orientation(edge, "bottom", False), width, height))
    unplaced = {n for n, _ in macros} - {p[0] for p in placed}
    if unplaced:
        raise ValueError(f"no rule places {sorted(unplaced)}")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("LX", "LY", "UX", "UY"))
    parser.add_argument("--macros", required=True, help="lines of instance name and master")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = [tuple(line.split()) for line in Path(args.macros).read_text().splitlines() if line.strip()]
    placed = place(args.core, macros, args.lefs, read_settings(args.settings))
    lines = [f"{name} {x:.3f} {y:.3f} {orient}" for name, _, x, y, orient, _, _ in placed]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for name, master, x, y, orient, width, height in placed:
        print(f"{name:<50} {master:<34} {x:9.2f} {y:9.2f} {orient}")


if __name__ == "__main__":
    main()
