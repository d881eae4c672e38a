#!/usr/bin/env python3
"""Holds every M7 shape of a DEF or GDS to our own tracks, clear of the reserved ones."""

import argparse
import os
import re
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from check_floorplan import read_settings

LAYER = "M7"


def read_quietly(path, options):
    """Reads a layout, and returns it with every line that the reader printed,
    which are its warnings."""
    layout = db.Layout()
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        log.seek(0)
        warnings = [line.strip() for line in log if line.strip()]
    return layout, warnings


def def_shapes(path, settings):
    """Our M7 shapes and the M7 blockages of a DEF, read with the flow's LEFs."""
    platform = settings["platform_dir"]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in [settings["tech_lef"]] + settings["cell_lefs"].split()
                        + ["%s/lef/%s.lef" % (platform, macro) for macro in settings["macro_masters"].split()]]
    config.read_lef_with_def = False
    config.produce_blockages = True
    options.lefdef_config = config
    layout, warnings = read_quietly(path, options)

    # Layers come out by name: wires and vias on M7, pins on M7.PIN,
    # obstructions on M7.OBS, fill on M7.FILL and blockages on M7.BLK.
    ours = db.Region()
    blockages = db.Region()
    found = False
    top = layout.top_cell()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name != LAYER and not name.startswith(LAYER + "."):
            continue
        found = True
        shapes = db.Region(top.begin_shapes_rec(index))
        if name == LAYER + ".BLK":
            blockages += shapes
        else:
            ours += shapes
    if not found:
        warnings.append("no %s layer in %s" % (LAYER, path))
    return layout, ours, blockages, warnings


def gds_layers(layer_properties):
    """GDS layer and datatypes of M7 by purpose, from the platform's .lyp file."""
    layers = {}
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.match(r"\s*\d+\s*/\s*\d+\s+%s (\w+)\s*$" % LAYER, name)
        numbers = re.match(r"(\d+)/(\d+)", source)
        if match and numbers:
            layers[match.group(1)] = (int(numbers.group(1)), int(numbers.group(2)))
    return layers


def gds_shapes(path, layer_properties):
    layers = gds_layers(layer_properties)
    warnings = []
    if "drawing" not in layers:
        return None, db.Region(), db.Region(), ["no %s drawing layer in %s" % (LAYER, layer_properties)]
    number = layers["drawing"][0]
    layout, warnings = read_quietly(path, db.LoadLayoutOptions())

    # Every datatype of the M7 layer number counts as ours, blockages apart.
    ours = db.Region()
    blockages = db.Region()
    top = layout.top_cell()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        if (info.layer, info.datatype) == layers.get("blockage"):
            blockages += shapes
        else:
            ours += shapes
    return layout, ours, blockages, warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("layout", help="a .def or .gds file")
    parser.add_argument("--layer-properties", help="the platform's .lyp file, for a GDS")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        if not os.path.isfile(args.layout):
            raise OSError("no file %s" % args.layout)
        if args.layout.endswith(".def"):
            layout, ours, blockages, warnings = def_shapes(args.layout, settings)
        elif args.layout.endswith(".gds"):
            if not args.layer_properties:
                raise ValueError("a GDS needs --layer-properties")
            layout, ours, blockages, warnings = gds_shapes(args.layout, args.layer_properties)
        else:
            raise ValueError("%s is neither a DEF nor a GDS" % args.layout)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        print("check_tracks: cannot run: %s" % error)
        return 1
    if warnings:
        print("check_tracks: cannot run: the reader warned %d times, such as: %s" % (len(warnings), warnings[0]))
        return 1
    if ours.is_empty():
        print("check_tracks: cannot run: no %s shapes in %s" % (LAYER, args.layout))
        return 1

    nm = layout.dbu * 1000
    offset = int(settings["reserved_offset_nm"])
    pitch = int(settings["reserved_pitch_nm"])
    period = pitch * int(settings["reserved_every"])
    width = int(settings["reserved_width_nm"])
    half = width // 2
    own = {pitch * k for k in range(1, int(settings["reserved_every"]))}

    def extent(box):
        return round(box.left * nm), round(box.right * nm)

    # A blockage of exactly a reserved wire's footprint is the reservation
    # itself. Any other blockage on M7 is an obstruction of ours.
    reserved = 0
    for polygon in blockages.each():
        left, right = extent(polygon.bbox())
        if polygon.is_box() and right - left == width and (left + half - offset) % period == 0:
            reserved += 1
        else:
            ours.insert(polygon)

    problems = []
    merged = ours.merged()
    for polygon in merged.each():
        left, right = extent(polygon.bbox())
        where = "%.3f-%.3f um at y %.3f um" % (left / 1000, right / 1000, polygon.bbox().bottom * nm / 1000)
        first = (left - offset - half) // period
        hits = [offset + k * period for k in range(first, first + 3)
                if left < offset + k * period + half and right > offset + k * period - half]
        if hits:
            problems.append("shape %s lies on the reserved track at %.3f um" % (where, hits[0] / 1000))
        elif not polygon.is_box():
            problems.append("shape %s is not a rectangle" % where)
        elif right - left != width or (left + half - offset) % period not in own:
            problems.append("shape %s is not a %d nm wire on our own track" % (where, width))

    die = layout.top_cell().bbox()
    tracks = (round(die.right * nm) - half - offset) // period + 1
    print("%s: %d reserved tracks over %.3f um, %d reservation blockages, %d shapes of ours in %d %s rectangles"
          % (args.layout, tracks, die.width() * nm / 1000, reserved, ours.count(), merged.count(), LAYER))
    if problems:
        for problem in problems[:20]:
            print("FAIL " + problem)
        if len(problems) > 20:
            print("FAIL ... and %d more" % (len(problems) - 20))
        print("reserved tracks: %d violations" % len(problems))
        return 1
    print("reserved tracks: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
