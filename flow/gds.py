#!/usr/bin/env python3
"""GDS of the chip: the final DEF with the kit's layouts, bond pads, seal ring and fill."""
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

# GDS layers of the kit as (layer, datatype)
ACTIV, GATPOLY, TRANS, NO_METAL_FILL, EDGE_SEAL = (1, 0), (5, 0), (26, 0), (160, 0), (39, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER, NO_FILL, SLIT = 22, 23, 24
PASSIV, TOPVIA2 = (9, 0), (133, 0)

# Kit layers by the names that the fill expressions use
KIT_LAYERS = {"trans": TRANS, "no_metal_fill": NO_METAL_FILL}
for _name, _number in METALS.items():
    KIT_LAYERS[_name.lower()] = (_number, 0)
    KIT_LAYERS[f"{_name.lower()}_nofill"] = (_number, NO_FILL)
    KIT_LAYERS[f"{_name.lower()}_slit"] = (_number, SLIT)


def log(message):
    print(f"gds: {message}", flush=True)


def read_design(def_path, lefs, layer_map, cell_gds):
    """The DEF with every macro taken from the kit's GDS, and its vias from the technology LEF."""
    macros = []
    for path in cell_gds:
        layout = db.Layout()
        layout.read(path)
        macros.append(layout)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.map_file = str(Path(layer_map).resolve())
    config.macro_layouts = macros
    config.produce_cell_outlines = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merged(layout, cell, layer):
    index = layout.find_layer(*layer)
    result = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
    result.merge()
    return result


def core_rows(def_path, um):
    """The core box and the row pitch, from the DEF's rows."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(n) * int(step)) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    heights = sorted({y for _x, y, _w in rows})
    scale = um / units
    pitch = heights[1] - heights[0]
    box = db.Box(int(min(x for x, _y, _w in rows) * scale), int(heights[0] * scale),
                 int(max(x + w for x, _y, w in rows) * scale), int((heights[-1] + pitch) * scale))
    return box, int(pitch * scale)


def add_flat(layout, top, source, trans):
    """Copies a layout's top cell into the top cell as plain shapes."""
    index = layout.add_cell(source.top_cell().name)
    layout.cell(index).copy_tree(source.top_cell())
    for one in trans:
        top.insert(db.CellInstArray(index, one)).flatten()
    layout.prune_cell(index, -1)


def raster(width, height, space, um, origin=db.Point(0, 0)):
    """A fill pattern of boxes on a square raster, from sizes in um."""
    return (int(width * um), int(height * um), int((width + space) * um), int((height + space) * um), origin)


def fill_area(layout, top, free, expression, threads, tile, regions=None, margin=0):
    """Area open to one fill layer, worked out in tiles in parallel; the expression names the kit
    layers, or the regions given, to keep clear of, in dbu. The area stays cut at the tile edges,
    since fill of one merged polygon with its many holes takes hours. A margin in dbu keeps it
    that far inside each tile."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.tile_border(8, 8)
    for name, layer in KIT_LAYERS.items():
        if re.search(rf"\b{name}\b", expression):
            processor.input(name, top.begin_shapes_rec(layout.layer(*layer)))
    for name, shapes in (regions or {}).items():
        processor.input(name, shapes)
    processor.input("free", free)
    area = db.Region()
    processor.output("area", area)
    tile_area = f"_tile.sized(-{margin})" if margin else "_tile"
    processor.queue(f"_output(area, ({tile_area} & free) - ({expression}))")
    processor.execute("fill area")
    area.merged_semantics = False
    return area


def fill(layout, top, area, target, patterns):
    """Fills an area with boxes, large ones first, as plain shapes of the top cell. Each pattern is
    a width, height, column pitch, row pitch and raster origin in dbu. The raster is fixed, so that
    boxes from the two sides of a tile edge keep the pattern's space."""
    count = 0
    for number, (width, height, pitch_x, pitch_y, origin) in enumerate(patterns):
        # The fill cell draws on a scratch layer, which is read back flat in one pass: flattening
        # the instances one by one rebuilds the top cell's index each time.
        scratch = layout.insert_layer(db.LayerInfo())
        cell = layout.create_cell(f"fill_{target[0]}_{number}")
        cell.shapes(scratch).insert(db.Box(0, 0, width, height))
        left = db.Region()
        untouched = db.Region()
        space = min(pitch_x - width, pitch_y - height)
        top.fill_region(area, cell.cell_index(), db.Box(0, 0, width, height), db.Vector(pitch_x, 0),
                        db.Vector(0, pitch_y), origin, left, db.Vector(space, space), untouched)
        # The region reads the scratch layer lazily, so its boxes go in before that layer and the
        # fill cell are deleted.
        boxes = db.Region(top.begin_shapes_rec(scratch))
        boxes.merged_semantics = False
        count += boxes.count()
        top.shapes(layout.layer(*target)).insert(boxes)
        layout.delete_cell(cell.cell_index())
        layout.delete_layer(scratch)
        # Polygons that took no box at all come back apart from the parts left beside boxes, and
        # both go on to the next pattern.
        area = left + untouched
        area.merged_semantics = False
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--bond-pad-gds", required=True)
    parser.add_argument("--bond-offset", nargs=2, type=float, required=True,
                        help="bond pad origin in the pad cell's own coordinates, um")
    parser.add_argument("--bond-exit", nargs=4, type=float, required=True,
                        help="exit metal from the bond pad to the pad cell's pin, box in the pad cell's coordinates, um")
    parser.add_argument("--seal-ring-script", required=True)
    parser.add_argument("--keepout", type=float, required=True, help="side of the southeast core keep-out, um")
    parser.add_argument("--tile", type=float, default=200.0, help="fill tile side, um")
    # Each tile's later patterns do not see the boxes of the next tile, so a small box can end
    # closer than the fill space to a large one across a tile edge (MxFil.b of the kit's extra
    # rules). Half the space on each side of the edge keeps them apart.
    parser.add_argument("--tile-margin", type=float, default=0.0,
                        help="metal fill keeps this far inside each tile edge, um")
    parser.add_argument("--bond-pad-no-topvia2", action="store_true",
                        help="takes the bond pad's TopVia2 out from under its opening")
    parser.add_argument("--gatpoly-caps", type=float, default=0.0,
                        help="GatPoly fill as the Activ fill boxes grown by this end cap, um, in place "
                             "of its own pattern")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    layout = read_design(args.def_path, args.lefs, args.layer_map, args.cell_gds)
    top = layout.cell(args.top)
    um = int(round(1 / layout.dbu))
    die = top.bbox()
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name.startswith("sg13g2")]
    if empty:
        sys.exit(f"gds: cells with no layout: {' '.join(sorted(empty)[:10])}")
    core, row_pitch = core_rows(args.def_path, um)
    side = int(args.keepout * um)
    keepout = db.Box(core.right - side, core.bottom, core.right, core.bottom + side)
    log(f"design read, die {die.width() / um:.1f} um, keep-out {keepout}, {time.time() - start:.0f} s")

    # Bond pads outside every pad
    bond = db.Layout()
    bond.read(args.bond_pad_gds)
    if args.bond_pad_no_topvia2:
        # The kit recommends no TopVia2 under the opening, since bonding can crack it (Pad.kR of
        # its extra rules). The pad's TopMetal2 joins the pad cell through the exit metal on its
        # own layer, so the vias carry nothing that the exit does not.
        bond_top = bond.top_cell()
        opening = db.Region(bond_top.begin_shapes_rec(bond.layer(*PASSIV)))
        vias = bond.layer(*TOPVIA2)
        kept = db.Region(bond_top.begin_shapes_rec(vias)) - opening
        bond.clear_layer(vias)
        bond_top.shapes(vias).insert(kept)
    offset = db.Trans(db.Vector(int(args.bond_offset[0] * um), int(args.bond_offset[1] * um)))
    pad_cells = [instance.trans for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_IOPad")]
    pads = [trans * offset for trans in pad_cells]
    add_flat(layout, top, bond, pads)

    # Exit metal
    # The pad cell's pin stops 4 um short of its own ring buses, so a bond pad against the cell
    # leaves its metal less than the 7 um exit that the kit's pad rules recommend. The bond pad
    # stands off the cell instead, and a strip of every layer of the pin joins the two.
    exit_box = db.Box(*[int(value * um) for value in args.bond_exit])
    exits = db.Region([exit_box.transformed(trans) for trans in pad_cells])
    for name, number in METALS.items():
        if name != "Metal1":
            top.shapes(layout.layer(number, 0)).insert(exits)
    log(f"{len(pads)} bond pads with exit metal")

    # Seal ring on the die edge, by the kit's own script
    seal_gds = work / "seal_ring.gds"
    kit = Path(args.seal_ring_script).resolve().parents[2]
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", args.seal_ring_script,
                    "-rd", f"width={die.width() / um}", "-rd", f"height={die.height() / um}",
                    "-rd", f"output={seal_gds}"], check=True, env=environment)
    seal = db.Layout()
    seal.read(str(seal_gds))
    add_flat(layout, top, seal, [db.Trans(db.Vector(die.left, die.bottom))])
    inner = merged(layout, top, EDGE_SEAL).holes()
    if inner.is_empty():
        sys.exit("gds: the seal ring leaves no inner area")
    log(f"seal ring, inner area {inner.bbox()}")

    # Fill
    # Fill stays inside the seal ring, off the keep-out and off the SRAMs, whose own layouts are
    # dense and must not change under their timing views.
    outside = db.Region(keepout)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            outside.insert(instance.bbox())
    free = inner - outside
    summary = []

    # Activ and GatPoly fill
    # Fill of these sizes cannot fit between the well edges of a cell row, so it goes only outside
    # the core and clear of the pad ring's cells and bond pads by 2 um. That saves the flat search
    # of millions of device shapes. GatPoly fill may lie over Activ fill, as in the kit's own fill.
    ring_cells = db.Region(core)
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill"):
            box = instance.bbox()
            if not box.inside(core):
                ring_cells.insert(box)
    for trans in pads:
        ring_cells.insert(bond.top_cell().bbox().transformed(trans))
    ring_cells += exits
    # The seal ring has Activ and GatPoly of its own, so the front-end fill keeps 2 um from it too.
    front_area = (free & inner.sized(-2 * um)) - ring_cells.sized(2 * um)
    front_plans = [(ACTIV, [raster(3.4, 3.4, 1.2, um), raster(1.5, 1.5, 1.2, um)])]
    if not args.gatpoly_caps:
        front_plans.append((GATPOLY, [raster(5.0, 2.0, 0.8, um)]))
    for layer, patterns in front_plans:
        target = (layer[0], FILLER)
        count = fill(layout, top, front_area, target, patterns)
        summary.append(f"{target[0]}/{target[1]} {count}")
        log(f"fill on {target[0]}/{target[1]}: {count} shapes, {time.time() - start:.0f} s")
    if args.gatpoly_caps:
        # GatPoly fill that crosses Activ fill must overlap it by the end cap on every side
        # (GFil.j of the kit's extra rules), so each Activ box gets a GatPoly box that much larger.
        # The 1.2 um between Activ boxes leaves 0.84 um between these, above the 0.8 um rule.
        activ_boxes = db.Region(top.begin_shapes_rec(layout.layer(ACTIV[0], FILLER)))
        activ_boxes.merged_semantics = False
        caps = activ_boxes.sized(int(args.gatpoly_caps * um))
        top.shapes(layout.layer(GATPOLY[0], FILLER)).insert(caps)
        summary.append(f"{GATPOLY[0]}/{FILLER} {caps.count()}")
        log(f"fill on {GATPOLY[0]}/{FILLER}: {caps.count()} caps, {time.time() - start:.0f} s")

    # Metal fill, clear of each layer's own shapes
    # The kit's own spaces of 1.5 and 2 um left Metal1 to Metal5 at 16 to 31% against the 35% of
    # the global density rule, so the squares stand 0.8 um apart, above the 0.42 um that the
    # fill rules ask of fill beside metal.
    # Between the rails of a filler cell only a 2.5 um band is open to Metal1 fill, where the square
    # raster often fits nothing, so Metal1 takes a first pattern of 2 um high boxes in the middle of
    # every row.
    row_boxes = (3 * um, 2 * um, int(3.8 * um), row_pitch, db.Point(0, core.bottom + (row_pitch - 2 * um) // 2))
    plans = []
    for name, number in METALS.items():
        clear = f" + no_metal_fill + trans + {name.lower()}_nofill + {name.lower()}_slit"
        if name.startswith("TopMetal"):
            plans.append(((number, 0), f"{name.lower()}.sized(3000) + trans.sized(4900)" + clear,
                          [raster(5.0, 10.0, 3.05, um)]))
        else:
            squares = [raster(3.0, 3.0, 0.8, um), raster(1.0, 1.0, 0.8, um)]
            plans.append(((number, 0), f"{name.lower()}.sized(420) + trans.sized(1000)" + clear,
                          [row_boxes] + squares if name == "Metal1" else squares))
    # Metal5 is the one signal layer over the SRAMs, and their own layouts stop at Metal4, so
    # Metal5 fill covers them too. Without it the 800 um windows over the bank array stay under
    # the 25% that the window rule asks.
    over_srams = inner - db.Region(keepout)
    for layer, expression, patterns in plans:
        target = (layer[0], FILLER)
        area = fill_area(layout, top, over_srams if layer[0] == METALS["Metal5"] else free, expression,
                         args.threads, args.tile, margin=int(args.tile_margin * um))
        count = fill(layout, top, area, target, patterns)
        summary.append(f"{target[0]}/{target[1]} {count}")
        log(f"fill on {target[0]}/{target[1]}: {count} shapes, {time.time() - start:.0f} s")
    (work / "fill.txt").write_text("\n".join(summary) + "\n")

    extra = [cell.name for cell in layout.top_cells() if cell.name != args.top]
    if extra:
        sys.exit(f"gds: cells above or beside the top cell: {' '.join(extra)}")
    layout.write(args.out)
    log(f"wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
