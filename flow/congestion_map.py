#!/usr/bin/env python3
"""Congestion map of the global route guides, with the figures of both bank channels."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import lef_sizes, read_def  # noqa: E402
from settings import read_settings  # noqa: E402

LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}


def read_guides(path, units):
    boxes = []
    pattern = re.compile(r"^(\d+) (\d+) (\d+) (\d+) (Metal[2-5])$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                x1, y1, x2, y2 = (int(v) / units for v in match.groups()[:4])
                boxes.append((x1, y1, x2, y2, match.group(5)))
    return boxes


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def colour(share):
    """Blue through green and yellow up to full, red beyond."""
    stops = np.array([[0.0, 20, 20, 60], [0.5, 30, 160, 60], [0.85, 240, 220, 40], [1.0, 250, 120, 20],
                      [1.3, 220, 0, 0]])
    share = np.clip(share, 0, 1.3)
    return np.stack([np.interp(share, stops[:, 0], stops[:, i]) for i in (1, 2, 3)], axis=-1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--corner-reach", type=float, default=60.0, help="um around each bank pin corner")
    parser.add_argument("--out", required=True, help="path stem of the PNG and the figures")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    sizes = lef_sizes(args.lefs)
    units = 1000.0
    die = design["die"][2]
    cells = int(np.ceil(die / args.gcell))
    demand = {layer: np.zeros((cells, cells)) for layer in LAYERS}
    # A guide that stays inside one gcell is a via stack for pin access, not a wire along the layer
    for x1, y1, x2, y2, layer in read_guides(args.guides, units):
        along = (x2 - x1) if LAYERS[layer][0] == "H" else (y2 - y1)
        if along <= args.gcell * 1.01:
            continue
        i1, i2 = int(x1 / args.gcell), max(int(np.ceil(x2 / args.gcell)), int(x1 / args.gcell) + 1)
        j1, j2 = int(y1 / args.gcell), max(int(np.ceil(y2 / args.gcell)), int(y1 / args.gcell) + 1)
        demand[layer][j1:j2, i1:i2] += 1
    capacity = {layer: args.gcell / pitch for layer, (_, pitch) in LAYERS.items()}
    share = {layer: demand[layer] / capacity[layer] for layer in LAYERS}
    horizontal = (demand["Metal3"] + demand["Metal5"]) / (capacity["Metal3"] + capacity["Metal5"])
    total = sum(demand.values()) / sum(capacity.values())

    # Channels between the bank rows that face each other
    banks = sorted((y, name) for name, (master, x, y, o) in design["components"].items()
                   if master == settings["BANK_MACRO"])
    bank_h = sizes[settings["BANK_MACRO"]][1]
    rows = sorted({round(y, 2) for y, _ in banks})
    channels = {}
    if len(rows) == 4:
        channels = {"channel B": (rows[0] + bank_h, rows[1]), "channel A": (rows[2] + bank_h, rows[3])}
    lines = [f"# Wires of the global route guides over the tracks of each {args.gcell} um gcell, before adjustment",
             f"{'region':<10} {'layer':<10} {'mean':>6} {'p95':>6} {'max':>6} {'over_100%':>9}"]
    for region, (low, high) in channels.items():
        j1, j2 = int(low / args.gcell), int(np.ceil(high / args.gcell))
        xs = [c[1] for c in design["components"].values() if c[0] == settings["BANK_MACRO"]]
        i1, i2 = int(min(xs) / args.gcell), int(np.ceil((max(xs) + sizes[settings["BANK_MACRO"]][0]) / args.gcell))
        for layer, grid in list(share.items()) + [("M3+M5", horizontal)]:
            part = grid[j1:j2, i1:i2]
            lines.append(f"{region:<10} {layer:<10} {part.mean():6.2f} {np.percentile(part, 95):6.2f} "
                         f"{part.max():6.2f} {int((part > 1).sum()):>9}")

    # Cuts: wires of the guides that cross each edge of the spine and each channel mouth, against
    # the tracks of the free layers there before adjustment
    if len(rows) == 4:
        bank_w = sizes[settings["BANK_MACRO"]][0]
        xs = sorted({round(c[1], 2) for c in design["components"].values() if c[0] == settings["BANK_MACRO"]})
        spine = (xs[0] + bank_w, xs[-1])
        tops = [y + bank_h for y in rows]
        cuts = [("array top", tops[3]), ("channel A top", rows[3]), ("channel A bottom", tops[2]),
                ("array middle", (tops[1] + rows[2]) / 2), ("channel B top", rows[1]),
                ("channel B bottom", tops[0]), ("array bottom", rows[0])]
        i1, i2 = int(spine[0] / args.gcell), int(np.ceil(spine[1] / args.gcell))
        tracks = 2 * (spine[1] - spine[0]) / LAYERS["Metal2"][1]
        lines.append(f"# Spine {spine[1] - spine[0]:.1f} um wide: vertical wires (Metal2, Metal4) across each cut")
        lines.append(f"{'cut':<18} {'y_um':>8} {'wires':>6} {'tracks':>6} {'share':>6}")
        for name, y in cuts:
            j = min(int(y / args.gcell), cells - 1)
            wires = int(max(demand["Metal2"][jj, i1:i2].sum() + demand["Metal4"][jj, i1:i2].sum()
                            for jj in (max(j - 1, 0), j)))
            lines.append(f"{name:<18} {y:8.1f} {wires:6d} {tracks:6.0f} {wires / tracks:6.2f}")
        lines.append("# Channel mouths: horizontal wires (Metal3, Metal5) across each spine edge")
        lines.append(f"{'mouth':<18} {'x_um':>8} {'wires':>6} {'tracks':>6} {'share':>6}")
        for region, (low, high) in channels.items():
            j1, j2 = int(low / args.gcell), int(np.ceil(high / args.gcell))
            tracks = 2 * (high - low) / LAYERS["Metal3"][1]
            for side, x in (("west", spine[0]), ("east", spine[1])):
                i = min(int(x / args.gcell), cells - 1)
                wires = int(demand["Metal3"][j1:j2, i].sum() + demand["Metal5"][j1:j2, i].sum())
                lines.append(f"{region + ' ' + side:<18} {x:8.1f} {wires:6d} {tracks:6.0f} {wires / tracks:6.2f}")
    # Bank pin corners: each end of a bank's pin edge, where its pin registers and buses gather
    if len(rows) == 4:
        bank_w = sizes[settings["BANK_MACRO"]][0]
        pin_edge = {rows[0]: rows[0] + bank_h, rows[1]: rows[1], rows[2]: rows[2] + bank_h, rows[3]: rows[3]}
        reach = args.corner_reach
        lines.append(f"# Bank pin corners: wires over tracks within {reach:.0f} um of each end of a bank's pin edge")
        lines.append(f"{'bank':<10} {'corner':<6} {'x_um':>8} {'y_um':>8} {'M2':>6} {'M3':>6} {'M4':>6} {'M5':>6} "
                     f"{'all':>6} {'over_100%':>9}")
        for name, (master, x, y, orient) in sorted(design["components"].items()):
            if master != settings["BANK_MACRO"]:
                continue
            edge = pin_edge[round(y, 2)]
            for corner, cx in (("left", x), ("right", x + bank_w)):
                i1, i2 = max(int((cx - reach) / args.gcell), 0), int(np.ceil((cx + reach) / args.gcell))
                j1, j2 = max(int((edge - reach) / args.gcell), 0), int(np.ceil((edge + reach) / args.gcell))
                peaks = [share[layer][j1:j2, i1:i2].max() for layer in LAYERS]
                part = total[j1:j2, i1:i2]
                over = sum(int((share[layer][j1:j2, i1:i2] > 1).sum()) for layer in LAYERS)
                label = re.sub(r".*g_bank\\?\[(\d+)\\?\].*", r"bank \1", name)
                lines.append(f"{label:<10} {corner:<6} {cx:8.1f} {edge:8.1f} " + " ".join(f"{v:6.2f}" for v in peaks)
                             + f" {part.max():6.2f} {over:>9}")
    Path(args.out + ".txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Picture: all signal layers together, north up, SRAM outlines in white
    scale = 2
    image = colour(np.repeat(np.repeat(total[::-1], scale, 0), scale, 1))
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13"):
            w, h = sizes[master] if orient in ("R0", "R180", "MX", "MY") else sizes[master][::-1]
            x1, x2 = int(x / args.gcell * scale), int((x + w) / args.gcell * scale)
            y1, y2 = int((die - y - h) / args.gcell * scale), int((die - y) / args.gcell * scale)
            image[y1:y2 + 1, [x1, x2]] = 255
            image[[y1, y2], x1:x2 + 1] = 255
    write_png(args.out + ".png", image)


if __name__ == "__main__":
    main()
