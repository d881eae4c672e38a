#!/usr/bin/env python3
"""Holds the M7 shapes of the LEF abstract to 32 nm strips on our own tracks, clear of the reserved ones."""

import argparse
import re
import sys

from check_floorplan import read_settings


def read_macro(path, layer):
    """Size of the macro and every rectangle that it draws on the layer, as
    (where, x1, y1, x2, y2) in nm. A polygon on the layer is returned with
    its bounding box and the word polygon in where."""
    size = None
    shapes = []
    section = None
    current = None
    for number, raw in enumerate(open(path), 1):
        words = raw.replace(";", " ;").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif keyword == "PIN":
            section = "pin " + words[1]
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "LAYER" and section:
            current = words[1]
        elif keyword == "END" and len(words) == 1:
            current = None
        elif keyword == "END" and section and section.startswith("pin ") and words[1] == section[4:]:
            section = None
        elif keyword in ("RECT", "POLYGON") and current == layer:
            values = [word for word in words[1:] if word not in (";", "MASK") and not word.isalpha()]
            if keyword == "RECT" and words[1] == "MASK":
                values = values[1:]
            numbers = [round(float(value) * 1000) for value in values]
            xs, ys = numbers[0::2], numbers[1::2]
            kind = section if keyword == "RECT" else section + " polygon"
            shapes.append(("%s, line %d" % (kind, number), min(xs), min(ys), max(xs), max(ys)))
    return size, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        layer = settings["reserved_layer"]
        offset = int(settings["reserved_offset_nm"])
        pitch = int(settings["reserved_pitch_nm"])
        every = int(settings["reserved_every"])
        width = int(settings["reserved_width_nm"])
        size, shapes = read_macro(args.lef, layer)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print("check_abstract: cannot run: %s" % error)
        return 1
    if size is None:
        print("check_abstract: cannot run: no macro SIZE in %s" % args.lef)
        return 1

    period = pitch * every
    half = width // 2
    die_width, die_height = size
    reserved = [offset + k * period for k in range((die_width - offset - half) // period + 1)]
    own = sorted(base + track * pitch for base in reserved + [offset + len(reserved) * period]
                 for track in range(1, every) if base + track * pitch + half <= die_width)

    problems = []
    covered = {}
    for where, x1, y1, x2, y2 in shapes:
        text = "%s (x %.3f-%.3f um)" % (where, x1 / 1000, x2 / 1000)
        # A shape touches a reserved footprint if it overlaps or abuts it.
        first = max(0, (x1 - offset - half) // period)
        touched = [track for track in reserved[first:first + 3] if x1 <= track + half and x2 >= track - half]
        if touched:
            problems.append("%s touches the reserved track at %.3f um" % (text, touched[0] / 1000))
        elif "polygon" in where:
            problems.append("%s is a polygon, not a strip" % text)
        elif x2 - x1 != width or (x1 + half) not in own:
            problems.append("%s is not a %d nm strip on one of our own tracks" % (text, width))
        else:
            covered.setdefault(x1 + half, []).append((y1, y2))

    # Each own track must carry its strip over the full height, or the chip
    # could route over our wires there.
    for center in own:
        spans = sorted(covered.get(center, []))
        reach = 0
        for y1, y2 in spans:
            if y1 > reach:
                break
            reach = max(reach, y2)
        if reach < die_height:
            problems.append("our own track at %.3f um has no strip over the full height (covered to %.3f of %.3f um)"
                            % (center / 1000, reach / 1000, die_height / 1000))

    print("%s: %.3f x %.3f um, %d reserved tracks, %d own tracks, %d %s shapes"
          % (args.lef, die_width / 1000, die_height / 1000, len(reserved), len(own), len(shapes), layer))
    if problems:
        for problem in problems[:20]:
            print("FAIL " + problem)
        if len(problems) > 20:
            print("FAIL ... and %d more" % (len(problems) - 20))
        print("abstract %s: %d violations" % (layer, len(problems)))
        return 1
    print("abstract %s: pass" % layer)
    return 0


if __name__ == "__main__":
    sys.exit(main())
