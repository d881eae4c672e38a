#!/usr/bin/env python3
"""Streams the final DEF to GDS with the layouts of its cells."""

import argparse
import os
import sys

import klayout.db as db

from check_floorplan import read_settings

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
PIN_DATATYPE = 251


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = settings["platform_dir"]
    macros = settings["macro_masters"].split()
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split()] + [f"{platform}/lef/{macro}.lef" for macro in macros]

    # The platform's layer map, with every LEF named by its full path. The
    # technology file's own LEF path counts from the DEF's folder, and vias
    # from a LEF that isn't found are dropped with a warning only.
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(gds) for gds in args.cells]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell but the SRAM macros, which the kit draws no layout for,
    # must have come with its layout.
    empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name})
    missing = [name for name in empty if name not in macros]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    # Top-level pins are drawn on the pin datatype only, and the deck reads
    # metal on datatype 0, so each pin shape is copied there too.
    pins = 0
    for layer, number in METALS.items():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, 0)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            pins += 1

    counts = {}
    for name, number in VIAS.items():
        counts[name] = 0
        index = layout.find_layer(number, 0)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[name] += 1
                shapes.next()
    print("vias: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if not all(counts[name] for name in ("V1", "V2", "V3", "V4")):
        sys.exit("the layout lost its signal vias")

    layout.write(args.out)
    print(f"{args.out}: {len(list(layout.each_cell()))} cells, {pins} pin shapes copied to datatype 0, "
          f"{len(empty)} empty macros ({', '.join(empty)})")


if __name__ == "__main__":
    main()
