#!/usr/bin/env python3
"""SLVT share of the standard cells, and utilization of the core, from a DEF and the LEFs."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_def, read_lef, read_settings

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = {}
        vias = {}
        for lef in [settings["tech_lef"]] + settings["cell_lefs"].split() + [
                "%s/lef/%s.lef" % (settings["platform_dir"], macro) for macro in settings["macro_masters"].split()]:
            read_lef(lef, masters, vias)
        design = read_def(args.placed)
        declared = re.search(r"^COMPONENTS (\d+) ;", open(args.placed).read(), re.M)
    except (OSError, KeyError, ValueError) as error:
        print("check_slvt: cannot run: %s" % error)
        return 1
    components = design["components"]
    if design["die"] is None or not declared or int(declared.group(1)) != len(components):
        print("check_slvt: cannot run: read %d components of %s, which declares %s"
              % (len(components), args.placed, declared.group(1) if declared else "none"))
        return 1
    unknown = sorted({c[0] for c in components.values() if c[0] not in masters})
    if unknown:
        print("check_slvt: cannot run: no LEF for %s" % " ".join(unknown[:5]))
        return 1

    # Fill and decap cells (CORE SPACER) count neither as cells nor in the
    # utilization. Taps count in the utilization only.
    flavours = Counter()
    area = Counter()
    for master, status, x, y, orient in components.values():
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if kind.startswith("BLOCK"):
            area["macros"] += width * height
        elif kind == "CORE WELLTAP":
            area["taps"] += width * height
        elif kind == "CORE SPACER":
            continue
        elif kind.startswith("CORE"):
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                print("check_slvt: cannot run: no threshold flavour in the name %s" % master)
                return 1
            flavours[FLAVOURS[match.group(1)]] += 1
            area["cells"] += width * height
        else:
            print("check_slvt: cannot run: %s is of class %s" % (master, kind))
            return 1

    units = design["units"]
    margin = float(settings["core_margin"])
    die = [v / units for v in design["die"]]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    cells = sum(flavours.values())
    if cells == 0:
        print("check_slvt: cannot run: no standard cells in %s" % args.placed)
        return 1
    share = 100.0 * flavours["SLVT"] / cells
    utilization = 100.0 * sum(area.values()) / core_area

    print("%s: %d cells (%s)" % (args.placed, cells, ", ".join("%s %d" % (f, flavours[f]) for f in ("LVT", "RVT", "SLVT"))))
    print("SLVT share %.1f%% (at most %.0f%%)" % (share, args.max_slvt_pct))
    print("utilization %.1f%%: cells %.0f um2, taps %.0f um2, macros %.0f um2 over a core of %.0f um2"
          % (utilization, area["cells"], area["taps"], area["macros"], core_area))
    if share > args.max_slvt_pct:
        print("FAIL SLVT share %.1f%% is over %.0f%%" % (share, args.max_slvt_pct))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
