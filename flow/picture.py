#!/usr/bin/env python3
"""Picture of a placed or routed DEF, drawn by KLayout from the LEF views."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False
    options.lefdef_config.produce_pin_names = False
    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("background-color", "#000000")
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, args.size, args.size)


if __name__ == "__main__":
    main()
