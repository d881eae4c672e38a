#!/usr/bin/env python3
"""Register-to-register spans of the buses in a placed DEF."""

import argparse
import re
import statistics
import sys
from collections import defaultdict, deque

from check_floorplan import read_settings

SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL|ICG)")
BUFFERS = re.compile(r"^(BUF|INV|HB)")

# Flop and clock gate pins where a bus ends. Clock, scan and reset pins are
# not bus ends, and the search never goes through them.
DATA_INPUTS = {"D", "ENA"}

# DEF orientations that keep a master upright
ORIENTATIONS = {"N", "S", "FN", "FS"}


class Missing(Exception):
    pass


def read_lef(path, masters):
    """Size, class and, for each pin, its direction and the centre of its
    first rectangle, in microns from the master's origin."""
    master = None
    pin = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"class": "", "size": None, "pins": {}}
            masters[words[1]] = master
            name = words[1]
        elif master is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            master = None
            pin = None
        elif words[0] == "CLASS" and pin is None:
            master["class"] = words[1]
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "centre": None}
            master["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "RECT" and pin["centre"] is None:
            x1, y1, x2, y2 = (float(w) for w in words[1:5])
            pin["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)


def section(text, name, path):
    found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise Missing("%s has no %s section" % (path, name))
    return found.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Missing("%s has no UNITS" % path)
    design = {"units": int(units.group(1)), "components": {}, "ports": {}, "nets": []}

    for statement in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif re.search(r"- \S+ \S+", statement):
            raise Missing("%s: unplaced component in %s" % (path, statement.split()[1]))

    for statement in section(text, "PINS", path).split(";\n"):
        match = re.search(r"- (\S+) \+ NET \S+ \+ DIRECTION (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match and place:
            design["ports"][match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)))

    for statement in section(text, "NETS", path).split(";\n"):
        if not re.search(r"- \S+", statement):
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"].append([(instance.replace("\\", ""), pin) for instance, pin in terms])

    if not design["components"] or not design["nets"]:
        raise Missing("%s holds no placed components or no nets" % path)
    return design


def pin_position(component, pin, masters, units):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    px, py = masters[master]["pins"][pin]["centre"]
    if orient == "N":
        u, v = px, py
    elif orient == "S":
        u, v = width - px, height - py
    elif orient == "FN":
        u, v = width - px, py
    else:
        u, v = px, height - py
    return (x / units + u, y / units + v)


def strip_index(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--longer-than", type=float, default=200.0, help="um, the buses to list in full")
    parser.add_argument("--top", type=int, default=12, help="buses to list when none is longer")
    parser.add_argument("--bits", type=int, default=2, help="source bits that make a bus")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = {}
        for lef in settings["cell_lefs"].split() + [
                "%s/lef/%s.lef" % (settings["platform_dir"], macro) for macro in settings["macro_masters"].split()]:
            read_lef(lef, masters)
        design = read_def(args.placed)
        for name, component in sorted(design["components"].items()):
            if component[3] not in ORIENTATIONS:
                raise Missing("%s is placed %s, which this report does not handle" % (name, component[3]))
        unknown = sorted({c[0] for c in design["components"].values() if c[0] not in masters})
        if unknown:
            raise Missing("no LEF for %s" % " ".join(unknown[:5]))
        for terms in design["nets"]:
            for instance, pin in terms:
                if instance == "PIN" and pin not in design["ports"]:
                    raise Missing("port %s has no placed pin" % pin)
                if instance != "PIN" and instance not in design["components"]:
                    raise Missing("net names %s, which is not a component" % instance)
                if instance != "PIN":
                    master = design["components"][instance][0]
                    if masters[master]["pins"].get(pin, {}).get("centre") is None:
                        raise Missing("%s has no pin %s with a shape" % (master, pin))
    except (OSError, KeyError, ValueError, Missing) as error:
        print("bus_report: cannot run: %s" % error)
        return 1

    units = design["units"]
    components = design["components"]

    def kind(instance):
        master = masters[components[instance][0]]
        if master["class"] == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(components[instance][0]):
            return "register"
        return "logic"

    def position(instance, pin):
        if instance == "PIN":
            _, x, y = design["ports"][pin]
            return (x / units, y / units)
        return pin_position(components[instance], pin, masters, units)

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if design["ports"][pin][0] == "INPUT" else "INPUT"
        return masters[components[instance][0]]["pins"][pin]["direction"]

    # nets by driver, and the net on each output pin
    loads = {}
    for terms in design["nets"]:
        drivers = [t for t in terms if direction(*t) == "OUTPUT"]
        if len(drivers) == 1:
            loads[drivers[0]] = [t for t in terms if t != drivers[0]]
    outputs = defaultdict(list)
    for instance, pin in loads:
        if instance != "PIN":
            outputs[instance].append(pin)

    # The bits of one register, macro port or port share a name.
    def bus_name(instance, pin):
        if instance == "PIN":
            return "port " + strip_index(pin)
        if kind(instance) == "macro":
            return instance + "/" + strip_index(pin)
        return strip_index(re.sub(r"\$_\w+$", "", instance))

    def is_end(instance, pin):
        if instance == "PIN":
            return True
        what = kind(instance)
        if what == "register":
            return pin in DATA_INPUTS
        if what == "macro":
            return pin != "clk"
        return False

    # From every register, macro output and input port, follow the nets
    # through logic to the next register, macro input or output port.
    # Each end keeps the first path found in breadth, with its repeaters
    # and its longest driver-to-load segment.
    starts = [t for t in loads if t[0] == "PIN" or kind(t[0]) != "logic"]
    buses = defaultdict(list)
    for start in starts:
        origin = position(*start)
        queue = deque([(start, 0, 0.0)])
        seen = set()
        while queue:
            driver, repeaters, segment = queue.popleft()
            here = position(*driver)
            for load in loads.get(driver, []):
                there = position(*load)
                step = max(segment, abs(there[0] - here[0]) + abs(there[1] - here[1]))
                if is_end(*load):
                    span = abs(there[0] - origin[0]) + abs(there[1] - origin[1])
                    buses[(bus_name(*start), bus_name(*load))].append((span, repeaters, step, start, load))
                    continue
                if load[0] == "PIN" or kind(load[0]) != "logic" or load[0] in seen:
                    continue
                seen.add(load[0])
                extra = 1 if BUFFERS.match(components[load[0]][0]) else 0
                for pin in outputs[load[0]]:
                    queue.append(((load[0], pin), repeaters + extra, step))

    # A group whose source is a single bit (a reset, test_mode, an enable)
    # is a control net, not a bus, unless it ends on a macro: a memory's
    # enable and write enable travel with its address and data.
    rows = []
    control = []
    for (source, sink), paths in buses.items():
        worst = max(paths, key=lambda path: (path[0], path[1]))
        row = (worst[0], statistics.median(path[0] for path in paths), len({path[3] for path in paths}),
               len({path[4] for path in paths}), worst[1], max(path[2] for path in paths), source, sink)
        to_macro = worst[4][0] != "PIN" and kind(worst[4][0]) == "macro"
        (rows if row[2] >= args.bits or to_macro else control).append(row)
    if not rows:
        print("bus_report: found no bus in %s" % args.placed)
        return 1
    rows.sort(reverse=True)
    long_rows = [row for row in rows if row[0] > args.longer_than]
    long_control = [row for row in control if row[0] > args.longer_than]

    print("%d buses of %d bits or more, or into a macro, between registers, macros and ports in %s"
          % (len(rows), args.bits, args.placed))
    if long_rows:
        print("%d span more than %.0f um:" % (len(long_rows), args.longer_than))
        shown = long_rows
    else:
        print("none spans more than %.0f um; the %d longest:" % (args.longer_than, args.top))
        shown = rows[:args.top]
    print("%8s %8s %5s %5s %9s %8s  %s" % ("span um", "median", "from", "to", "repeaters", "segment", "from -> to"))
    for row in shown:
        print("%8.1f %8.1f %5d %5d %9d %8.1f  %s -> %s" % row)
    if args.bits > 1:
        print("%d groups driven by fewer bits (resets, test_mode, enables) also span more than %.0f um"
              % (len(long_control), args.longer_than))
    return 0


if __name__ == "__main__":
    sys.exit(main())
