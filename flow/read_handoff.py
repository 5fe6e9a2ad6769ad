#!/usr/bin/env python3
"""Read-back of the hand-off GDS and bond list with KLayout."""
import argparse
import csv
import re
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# GDS layers of the kit as (layer, datatype)
EDGE_SEAL = (39, 0)
PASSIV = (9, 0)
BOND_PAD = (41, 0)
TOP_METAL2 = (134, 0)
BOND_COLUMNS = ("pad", "cell", "side", "slot", "signal", "bond_x_um", "bond_y_um", "lead")


def fail(message):
    raise SystemExit(f"read_handoff: {message}")


def layer_names(path):
    """Layer names of the kit's KLayout layer properties, by (layer, datatype)."""
    names = {}
    if path and Path(path).is_file():
        text = Path(path).read_text()
        for name, layer, datatype in re.findall(
                r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)(?:@\d+)?</source>", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def flat_multiplicity(layout, top):
    """How often each cell stands in the flat top cell."""
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += count * instance.size()
    return counts


def read_bond_list(path, die):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in BOND_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        pads = list(reader)
    if not pads:
        fail(f"{path} lists no pad")
    sides = Counter(pad["side"] for pad in pads)
    if sorted(sides) != ["east", "north", "south", "west"] or len(set(sides.values())) != 1:
        fail(f"{path} does not hold the same number of pads on each side: {dict(sides)}")
    if sorted(int(pad["lead"]) for pad in pads) != list(range(1, len(pads) + 1)):
        fail(f"{path} does not number its leads 1 to {len(pads)} once each")
    for pad in pads:
        pad["point"] = db.DPoint(float(pad["bond_x_um"]), float(pad["bond_y_um"]))
        if not die.contains(pad["point"]):
            fail(f"bond pad of {pad['pad']} at {pad['point']} lies off the die {die}")
    return pads, sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="hand-off folder")
    parser.add_argument("--top", default="prehnite")
    parser.add_argument("--layer-names", help="the kit's KLayout layer properties (.lyp)")
    args = parser.parse_args()
    views = Path(args.views)
    gds = views / f"{args.top}.gds"
    if not gds.is_file() or gds.stat().st_size == 0:
        fail(f"{gds} is missing or empty")

    # Layout and top cell
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"{gds} cannot be read: {error}")
    if layout.cells() == 0:
        fail(f"{gds} holds no cell")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        listed = ", ".join(tops[:4]) + (" and more" if len(tops) > 4 else "")
        fail(f"{gds} has {len(tops)} top cells ({listed or 'none'}), not {args.top} alone")
    top = layout.cell(args.top)
    die = top.dbbox()
    if die.empty() or die.area() == 0:
        fail(f"top cell {args.top} is empty")
    print(f"gds: {gds}, top cell {args.top}, {layout.cells()} cells, dbu {layout.dbu:g} um")
    print(f"  die {die.left:.3f}, {die.bottom:.3f} to {die.right:.3f}, {die.top:.3f} um "
          f"({die.width():.3f} x {die.height():.3f} um)")

    # Layers
    names = layer_names(args.layer_names)
    multiplicity = flat_multiplicity(layout, top)
    present = {}
    print(f"  {'layer':<8} {'name':<24} {'stored':>10} {'flat':>12}")
    infos = {index: layout.get_info(index) for index in layout.layer_indexes()}
    for index in sorted(infos, key=lambda index: (infos[index].layer, infos[index].datatype)):
        info = infos[index]
        stored = sum(layout.cell(cell).shapes(index).size() for cell in multiplicity)
        flat = sum(count * layout.cell(cell).shapes(index).size() for cell, count in multiplicity.items())
        if flat:
            present[(info.layer, info.datatype)] = index
            name = names.get((info.layer, info.datatype), "")
            print(f"  {info.layer}/{info.datatype:<5} {name:<24} {stored:>10,} {flat:>12,}")
    print(f"  {len(present)} layers with shapes")

    # Seal ring
    # The ring is drawn flat in the top cell, and its EdgeSeal marks the band that it takes.
    if EDGE_SEAL not in present:
        fail("no seal ring: nothing on EdgeSeal (39/0)")
    band = db.Region(top.shapes(present[EDGE_SEAL])).merged()
    holes = sum(polygon.holes() for polygon in band.each())
    if band.count() != 1 or holes != 1:
        fail(f"the EdgeSeal shapes form {band.count()} polygons with {holes} holes, not one closed ring")
    ring = next(band.each())
    outer = ring.bbox().to_dtype(layout.dbu)
    inner = db.Polygon(list(ring.each_point_hole(0))).bbox().to_dtype(layout.dbu)
    print(f"seal ring: closed, {outer.left:.3f} um inside the die edge, {(outer.width() - inner.width()) / 2:.3f} um "
          f"wide on EdgeSeal, {inner.width():.3f} um square inside")

    # Layers drawn in the ring's band, die boundaries aside
    ring_layers = []
    for key, index in sorted(present.items()):
        if key[1] != 4 and (db.Region(top.shapes(index)) & band).area():
            ring_layers.append(names.get(key, f"{key[0]}/{key[1]}"))
    print(f"  drawn on {', '.join(ring_layers)}")

    # Bond pads against the bond list
    pads, sides = read_bond_list(views / "bond_list.csv", die)
    print(f"bond list: {len(pads)} pads, {' '.join(f'{side} {count}' for side, count in sorted(sides.items()))}, "
          f"leads 1 to {len(pads)}")
    kinds = Counter(pad["signal"] if pad["signal"] in ("VDD", "VSS", "IOVDD", "IOVSS") else "signal" for pad in pads)
    print(f"  {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
    missing = defaultdict(list)
    for key, label in ((BOND_PAD, "dfpad"), (PASSIV, "Passiv"), (TOP_METAL2, "TopMetal2")):
        if key not in present:
            fail(f"no bond pads: nothing on {label} ({key[0]}/{key[1]})")
        shapes = db.Region(top.begin_shapes_rec(present[key])).merged()
        for pad in pads:
            spot = db.Region(db.Box(pad["point"].to_itype(layout.dbu), pad["point"].to_itype(layout.dbu)).enlarged(1))
            if (shapes & spot).is_empty():
                missing[label].append(pad["pad"])
    if missing:
        fail("bond pads missing at the bond list's centres: "
             + "; ".join(f"{label} at {len(absent)}, first {absent[0]}" for label, absent in missing.items()))
    bond_shapes = top.shapes(present[BOND_PAD]).size()
    print(f"bond pads: {bond_shapes} on dfpad, and every bond list centre stands on dfpad, a Passiv opening "
          "and TopMetal2")
    if bond_shapes != len(pads):
        fail(f"{bond_shapes} bond pads in the GDS against {len(pads)} pads in the bond list")
    print("read_handoff: GDS and bond list read")


if __name__ == "__main__":
    main()
