#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from lef_pins import facing, macro_pins  # noqa: E402
from settings import read_settings  # noqa: E402

# Bank orientations of the plan's floorplan, by bank index
BANK_ORIENT = {0: "R0", 1: "MY", 2: "MX", 3: "R180", 4: "R0", 5: "MY", 6: "MX", 7: "R180"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
              "FW": "MX90", "FE": "MY90"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
NOT_CELL_AREA = re.compile(r"sg13g2_(fill|decap|tap|antenna)")
TOLERANCE = 1.0


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    part = sections(text)
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    components = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)",
            part["COMPONENTS"], re.M):
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, DEF_ORIENT[orient])
    unplaced = re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? ;", part["COMPONENTS"], re.M)
    pins = {}
    for block in re.split(r"\n\s*- ", part["PINS"])[1:]:
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if place and "USE POWER" not in block and "USE GROUND" not in block:
            pins[name.replace("\\", "")] = (float(place.group(1)) / units, float(place.group(2)) / units)
    blockages = [(kind, [float(v) / units for v in box]) for kind, *box in re.findall(
        r"- (PLACEMENT|LAYER \S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", part["BLOCKAGES"])]
    special = []
    for layer, x1, y1, x2, y2 in re.findall(r"RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", part["SPECIALNETS"]):
        special.append((layer, [float(v) / units for v in (x1, y1, x2, y2)]))
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) (?:\S+ )?\) \( (\S+) (\S+)", part["SPECIALNETS"]):
        # Special wires end at their end points and spread by half their width across
        half = float(width) / units / 2
        xs = sorted(float(v) / units for v in (x1, x2 if x2 != "*" else x1))
        ys = sorted(float(v) / units for v in (y1, y2 if y2 != "*" else y1))
        if xs[0] == xs[1]:
            special.append((layer, [xs[0] - half, ys[0], xs[1] + half, ys[1]]))
        else:
            special.append((layer, [xs[0], ys[0] - half, xs[1], ys[1] + half]))
    routed_layers = Counter(re.findall(r"(?:ROUTED|NEW) (\w+)", part["NETS"]))
    return {"die": die, "rows": rows, "components": components, "unplaced": unplaced, "pins": pins,
            "blockages": blockages, "special": special, "routed_layers": routed_layers,
            "nets": part["NETS"]}


def lef_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            start = re.match(r"^MACRO\s+(\S+)\s*$", line)
            if start:
                macro = start.group(1)
            size = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and macro:
                sizes.setdefault(macro, (float(size.group(1)), float(size.group(2))))
                macro = None
    return sizes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1

    def info(self, text):
        print(f"INFO {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    sizes = lef_sizes(args.lefs)
    report = Report()
    comps = design["components"]

    # Core
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows)]
    row_height = min(b - a for a, b in zip(sorted({r[1] for r in rows}), sorted({r[1] for r in rows})[1:]))
    core[3] += row_height
    width, height = core[2] - core[0], core[3] - core[1]
    report.check(abs(width - height) <= TOLERANCE, f"core is square: {width:.2f} x {height:.2f} um")
    report.check(abs(width - float(settings["CORE_SIDE"])) <= row_height,
                 f"core side {width:.2f} um against {settings['CORE_SIDE']} um")

    # Utilization: standard cells without fill, tap and decap, plus SRAMs, over the whole core
    cell_area = sram_area = 0.0
    for name, (master, *_rest) in comps.items():
        if master.startswith("RM_IHPSG13"):
            sram_area += sizes[master][0] * sizes[master][1]
        elif master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad") \
                and master not in ("sg13g2_Corner",) and not master.startswith("sg13g2_Filler") \
                and not NOT_CELL_AREA.match(master):
            cell_area += sizes[master][0] * sizes[master][1]
    utilization = 100 * (cell_area + sram_area) / (width * height)
    target, band = float(settings["UTIL_TARGET"]), float(settings["UTIL_BAND"])
    report.check(abs(utilization - target) <= band,
                 f"utilization {utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, SRAMs {sram_area / 1e6:.3f} mm2)"
                 f" within {band:g} points of {target:g}%")
    report.check(not design["unplaced"], f"every component placed ({len(design['unplaced'])} unplaced)")

    # Banks
    banks = {}
    for name, (master, x, y, orient) in comps.items():
        if master == settings["BANK_MACRO"]:
            index = re.search(r"g_bank\[(\d+)\]", name)
            banks[int(index.group(1))] = (name, x, y, orient)
    report.check(sorted(banks) == list(range(8)), f"eight banks found by their g_bank index ({sorted(banks)})")
    bank_w, bank_h, bank_edge = macro_pins(next(f for f in args.lefs if settings["BANK_MACRO"] in f),
                                           settings["BANK_MACRO"])
    edge_gap = float(settings["MACRO_EDGE"])
    channel = float(settings["CHANNEL_HEIGHT"])
    row_gap = float(settings["ROW_GAP"])
    row_facing = ["bottom", "top", "bottom", "top"]
    for index, (name, x, y, orient) in sorted(banks.items()):
        report.check(orient == BANK_ORIENT[index], f"bank {index} orientation {orient} (plan {BANK_ORIENT[index]})")
        side = facing(bank_edge, orient)
        report.check(side == row_facing[index // 2], f"bank {index} pins face {side}, towards its channel")
        if index % 2 == 0:
            report.check(abs(x - core[0] - edge_gap) <= TOLERANCE, f"bank {index} stands {x - core[0]:.2f} um off the west edge")
        else:
            report.check(abs(core[2] - x - bank_w - edge_gap) <= TOLERANCE,
                         f"bank {index} stands {core[2] - x - bank_w:.2f} um off the east edge")
    if len(banks) == 8:
        row_y = [banks[2 * r][2] for r in range(4)]
        report.check(all(abs(banks[2 * r][2] - banks[2 * r + 1][2]) <= TOLERANCE for r in range(4)),
                     "bank pairs stand at equal heights")
        channel_a = row_y[0] - row_y[1] - bank_h
        channel_b = row_y[2] - row_y[3] - bank_h
        gap = row_y[1] - row_y[2] - bank_h
        report.check(abs(channel_a - channel) <= TOLERANCE and abs(channel_b - channel) <= TOLERANCE,
                     f"channels {channel_a:.2f} and {channel_b:.2f} um high")
        report.check(abs(gap - row_gap) <= TOLERANCE, f"middle rows {gap:.2f} um apart")
        middle = (row_y[0] + bank_h + row_y[3]) / 2
        report.check(abs(middle - (core[1] + core[3]) / 2) <= TOLERANCE,
                     f"bank array centred at y {middle:.2f} um (core centre {(core[1] + core[3]) / 2:.2f})")
        spine = banks[1][1] - (banks[0][1] + bank_w)
        report.check(spine >= float(settings["SPINE_MIN"]), f"spine {spine:.2f} um wide (at least {settings['SPINE_MIN']})")

    # Other SRAMs
    bottom_row = min((b[2] for b in banks.values()), default=core[3])
    top_row = max((b[2] + bank_h for b in banks.values()), default=core[1])
    for name, (master, x, y, orient) in comps.items():
        if master == settings["DELAY_MACRO"]:
            w, h, edge = macro_pins(next(f for f in args.lefs if master in f), master)
            report.check(y + h <= bottom_row and facing(edge, orient) == "top",
                         f"delay SRAM in the bottom strip, pins up ({orient} at {x:.1f}, {y:.1f})")
        if master == settings["LOG_MACRO"]:
            w, h, edge = macro_pins(next(f for f in args.lefs if master in f), master)
            report.check(y >= top_row and x + w >= (core[0] + core[2]) / 2,
                         f"log SRAM top right ({orient} at {x:.1f}, {y:.1f})")

    # Keep-out
    side = float(settings["KEEPOUT_SIDE"])
    keepout = [core[2] - side, core[1], core[2], core[1] + side]
    inside = [n for n, (m, x, y, o) in comps.items() if m in sizes and overlaps(
        keepout, [x, y, x + sizes[m][0 if o in ("R0", "R180", "MX", "MY") else 1],
                  y + sizes[m][1 if o in ("R0", "R180", "MX", "MY") else 0]])]
    report.check(not inside, f"keep-out holds no cell ({len(inside)} found{': ' + inside[0] if inside else ''})")
    grid = [layer for layer, box in design["special"] if overlaps(keepout, box)]
    report.check(not grid, f"keep-out holds no grid shape ({len(grid)} found)")
    blocked = {kind for kind, box in design["blockages"]
               if all(abs(a - b) <= TOLERANCE for a, b in zip(box, keepout))}
    missing = [layer for layer in SIGNAL_LAYERS | {"TopMetal1", "TopMetal2"} if f"LAYER {layer}" not in blocked]
    report.check("PLACEMENT" in blocked and not missing,
                 f"keep-out blocked for placement and routing ({'missing ' + ' '.join(sorted(missing)) if missing else 'all layers'})")
    clearance = bottom_row - keepout[3]
    report.check(clearance >= float(settings["KEEPOUT_CLEARANCE_MIN"]),
                 f"bottom bank row clears the keep-out by {clearance:.2f} um")

    # Pads
    die = design["die"][2]
    depth = float(settings["IO_OUTSIDE"]) + float(settings["IO_DEPTH"])

    def side_of(x, y):
        return min((("west", x), ("east", die - x), ("south", y), ("north", die - y)), key=lambda s: s[1])[0]

    for sides_key in ("PADS_WEST", "PADS_EAST", "PADS_NORTH", "PADS_SOUTH"):
        want = sides_key.split("_")[1].lower()
        for base in settings[sides_key].split():
            found = [p for p in design["pins"] if re.sub(r"\[\d+\]$", "", p) == base]
            wrong = [p for p in found if side_of(*design["pins"][p]) != want]
            report.check(found and not wrong, f"{base} on the {want} side ({len(found)} pins"
                         f"{', wrong: ' + ' '.join(wrong) if wrong else ''})")
    kinds = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd",
             "sg13g2_IOPadIOVss": "iovss"}
    supply_sides = defaultdict(Counter)
    along = defaultdict(list)
    for name, (master, x, y, orient) in comps.items():
        if master.startswith("sg13g2_IOPad"):
            where = side_of(x + 40, y + 40)
            if master in kinds:
                supply_sides[where][kinds[master]] += 1
            along[where].append((x if where in ("north", "south") else y, kinds.get(master, "signal")))
    for where in ("west", "east", "north", "south"):
        want = dict(zip(("vdd", "vss", "iovdd", "iovss"), map(int, settings[f"SUPPLY_{where.upper()}"].split())))
        got = {k: supply_sides[where][k] for k in want}
        report.check(got == want, f"{where} supply pads {got}")
        count = len(along[where])
        report.check(count == int(settings["PADS_PER_SIDE"]), f"{where} side holds {count} pads")
    for where in ("north", "south"):
        order = [kind for _, kind in sorted(along[where])]
        io_count = sum(1 for k in order if k.startswith("io"))
        report.check(all(k.startswith("io") for k in order[len(order) - io_count:]),
                     f"{where} IO supply pads at the east end ({' '.join(order[-io_count:])})")

    # Scan
    plain = [n for n, (m, *_r) in comps.items() if re.match(r"sg13g2_df", m)]
    scan = [n for n, (m, *_r) in comps.items() if re.match(r"sg13g2_sdf", m)]
    report.check(scan and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops left")
    if settings.get("SCAN_STITCHED", "0") == "1":
        held = len(re.findall(r"_scan_hold\b", design["nets"]))
        report.check(held == 0, f"scan chains stitched ({held} flops still hold)")
    else:
        report.info("scan chains not stitched yet; each SCD holds its own Q")

    # Routing layers
    above = {layer: n for layer, n in design["routed_layers"].items() if layer not in SIGNAL_LAYERS}
    report.check(not above, f"signal wires only on Metal1 to Metal5 ({sum(design['routed_layers'].values())} "
                 f"segments{', above: ' + str(above) if above else ''})")

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failure(s)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
