#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict


# settings.tcl holds plain 'set name value' lines
def read_settings(path):
    values = {}

    def substitute(text):
        text = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ[m.group(1)], text)
        return re.sub(r"\$\{?(\w+)\}?", lambda m: values[m.group(1)], text)

    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            values[name] = value[1:-1]
        elif value.startswith("[list ") and value.endswith("]"):
            values[name] = substitute(value[6:-1])
        else:
            values[name] = substitute(value)
    return values


def config_value(value):
    """A setting that differs by configuration, '[dict get {CONFIG VALUE ...} CONFIG]'
    once read_settings has put the configuration in, as the value for it."""
    match = re.fullmatch(r"\[dict get \{([^{}]*)\} (\S+)\]", value)
    if not match:
        return value
    words = match.group(1).split()
    table = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or match.group(2) not in table:
        raise ValueError("no value for %s in %s" % (match.group(2), value))
    return table[match.group(2)]


def read_lef(path, masters, vias):
    """Masters: size, class, pin directions and the layers they draw on.
    Vias: the rectangles of each fixed via, by layer, in microns."""
    master = None
    pin = None
    via = None
    layer = None
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}, "layers": set()}
            masters[words[1]] = master
        elif words[0] == "VIA" and master is None and len(words) >= 2:
            via = vias.setdefault(words[1], [])
        elif master is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                master = None
                pin = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                master["layers"].add(words[1])
        elif via is not None:
            if words[0] == "END":
                via = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                via.append((layer, tuple(float(w) for w in words[1:5])))


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "blockages": [],
              "special": defaultdict(list), "nets": {}, "vias": {}, "sections": set(), "rows": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        design["die"] = tuple(int(v) for v in match.groups())

    for name, x, y, count, step in re.findall(
            r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        design["rows"][name] = (int(x), int(y), int(x) + int(count) * int(step))

    def section(name):
        found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if found:
            design["sections"].add(name)
            return found.group(1)
        return ""

    for statement in section("VIAS").split(";"):
        match = re.search(r"- (\S+)(.*)", statement, re.S)
        if match:
            design["vias"][match.group(1)] = match.group(2)

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
        else:
            match = re.search(r"- (\S+) (\S+)", statement)
            if match:
                design["components"][match.group(1)] = (match.group(2), "UNPLACED", 0, 0, "N")

    for statement in section("PINS").split(";\n"):
        match = re.search(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            continue
        name = match.group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rect = turn((int(x1), int(y1), int(x2), int(y2)), orient)
                shapes.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for statement in section("BLOCKAGES").split(";"):
        match = re.search(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            design["blockages"].append((match.group(1), tuple(int(v) for v in match.groups()[1:])))

    for block in re.split(r"\n\s*- ", "\n" + section("SPECIALNETS")):
        net = block.split()[0] if block.split() else ""
        for line in block.split("\n"):
            wire = re.search(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                             r"(?: \( (\S+) (\S+)(?: -?\d+)? \))?(?: (\S+))?", line)
            if not wire:
                continue
            layer, width, x1, y1, x2, y2, via = wire.groups()
            if via in (";", ")"):
                via = None
            design["special"][net].append((layer, int(width), int(x1), int(y1), x2, y2, via))

    for statement in section("NETS").split(";\n"):
        match = re.search(r"- (\S+)", statement)
        if not match:
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        routed = re.findall(r"(?:\+ ROUTED|NEW) (\S+)", statement)
        design["nets"][match.group(1)] = {"terms": terms, "layers": routed}
    return design


def turn(rect, orient):
    """A rectangle given about a placement point, in that point's orientation."""
    x1, y1, x2, y2 = rect
    points = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
              "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
              "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    xa, ya = points(x1, y1)
    xb, yb = points(x2, y2)
    return (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


class Checks:
    def __init__(self):
        self.results = []

    def record(self, name, problems, summary):
        self.results.append((name, problems, summary))

    def report(self):
        failed = 0
        print("%-16s %-6s %s" % ("check", "result", "figures"))
        for name, problems, summary in self.results:
            print("%-16s %-6s %s" % (name, "FAIL" if problems else "pass", summary))
            for problem in problems[:20]:
                print("    " + problem)
            if len(problems) > 20:
                print("    ... and %d more" % (len(problems) - 20))
            failed += bool(problems)
        return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="placed", required=True, help="placed and stitched DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, with the synthesized cells")
    args = parser.parse_args()

    checks = Checks()
    try:
        settings = read_settings(args.settings)
        masters = {}
        vias = {}
        for lef in [settings["tech_lef"]] + settings["cell_lefs"].split() + [
                "%s/lef/%s.lef" % (settings["platform_dir"], macro) for macro in settings["macro_masters"].split()]:
            read_lef(lef, masters, vias)
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan)
        spare_prefix = settings["spare_prefix"] if config_value(settings["spare_cells"]) == "1" else None
    except (OSError, KeyError, ValueError) as error:
        print("check_floorplan: cannot run: %s" % error)
        return 1
    for design, path in ((placed, args.placed), (floorplan, args.floorplan)):
        missing = {"COMPONENTS", "PINS"} - design["sections"]
        if design is placed:
            missing |= {"BLOCKAGES", "SPECIALNETS", "NETS"} - design["sections"]
        if design["die"] is None or missing:
            print("check_floorplan: cannot run: %s lacks %s" % (path, " ".join(sorted(missing)) or "DIEAREA"))
            return 1

    units = placed["units"]
    nm = 1000.0 / units
    die = placed["die"]
    margin = round(float(settings["core_margin"]) * units)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    def footprint(name, component):
        master, status, x, y, orient = component
        width, height = masters[master]["size"]
        width, height = round(width * units), round(height * units)
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def is_macro(master):
        return masters.get(master, {}).get("class", "").startswith("BLOCK")

    unknown = sorted({c[0] for d in (placed, floorplan) for c in d["components"].values() if c[0] not in masters})
    if unknown:
        print("check_floorplan: cannot run: no LEF for %s" % " ".join(unknown[:5]))
        return 1
    macros = {n: c for n, c in placed["components"].items() if is_macro(c[0])}
    cells = {n: c for n, c in placed["components"].items() if not is_macro(c[0])}

    # Utilization: synthesized cells and macro footprints over the core
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    cell_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1]
                    for c in floorplan["components"].values() if not is_macro(c[0]))
    macro_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in macros.values())
    start = (cell_area + macro_area) / core_area
    now = (sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1] for c in cells.values()) + macro_area) / core_area
    problems = []
    if abs(start - target) > tolerance:
        problems.append("starting utilization %.1f%% is off %.0f%% by more than %.0f points"
                        % (100 * start, 100 * target, 100 * tolerance))
    checks.record("utilization", problems, "start %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), placed %.1f%%"
                  % (100 * start, cell_area, macro_area, core_area, 100 * now))

    # Macro orientation: FinFET macros may be mirrored, never turned
    problems = []
    for name, component in sorted(macros.items()):
        if component[4] not in ("N", "S", "FN", "FS"):
            problems.append("%s is placed %s" % (name, component[4]))
        if component[1] not in ("FIXED", "COVER"):
            problems.append("%s is %s, not fixed" % (name, component[1]))
    if not macros:
        problems.append("no macros in the layout")
    checks.record("orientation", problems, "%d macros, orientations %s"
                  % (len(macros), " ".join(sorted({c[4] for c in macros.values()}))))

    # Keep-outs: no cell within a macro's halo or in a channel too narrow
    # to hold tapped rows
    halo = round(float(settings["macro_halo"]) * units)
    channel = round(float(settings["channel_min_width"]) * units)
    boxes = [footprint(n, c) for n, c in macros.items()]
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes]
    edges = [(core[0], core[1], core[0], core[3]), (core[2], core[1], core[2], core[3]),
             (core[0], core[1], core[2], core[1]), (core[0], core[3], core[2], core[3])]
    channels = []
    for a in boxes:
        for b in boxes + edges:
            if a is b:
                continue
            if a[1] < b[3] and b[1] < a[3] and 0 < b[0] - a[2] < channel:
                channels.append((a[2], max(a[1], b[1]), b[0], min(a[3], b[3])))
            if b in edges and a[1] < b[3] and b[1] < a[3] and 0 < a[0] - b[2] < channel:
                channels.append((b[2], max(a[1], b[1]), a[0], min(a[3], b[3])))
            if a[0] < b[2] and b[0] < a[2] and 0 < b[1] - a[3] < channel:
                channels.append((max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]))
            if b in edges and a[0] < b[2] and b[0] < a[2] and 0 < a[1] - b[3] < channel:
                channels.append((max(a[0], b[0]), b[3], min(a[2], b[2]), a[1]))
    # The floorplan's channel rows, beside the far SRAM clock pins, are the
    # one exception. They must keep their gap from every macro.
    problems = []
    gap = round(float(settings["channel_row_gap"]) * units)
    row_ys = sorted({row[1] for row in placed["rows"].values()})
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    channel_rows = {n: (r[0], r[1], r[2], r[1] + row_height) for n, r in placed["rows"].items()
                    if n.startswith("channel_row_")}
    for name, row in sorted(channel_rows.items()):
        if any(overlap(row, (b[0] - gap + 1, b[1] - gap + 1, b[2] + gap - 1, b[3] + gap - 1)) for b in boxes):
            problems.append("%s is nearer than %.2f um to a macro" % (name, gap / units))
    unplaced = 0
    for name, component in cells.items():
        if component[1] == "UNPLACED":
            unplaced += 1
            continue
        box = footprint(name, component)
        if any(box[0] >= r[0] and box[2] <= r[2] and box[1] >= r[1] and box[3] <= r[3] for r in channel_rows.values()):
            if spare_prefix and name.startswith(spare_prefix):
                problems.append("spare cell %s lies in a channel row" % name)
            continue
        if any(overlap(box, k) for k in keepouts):
            problems.append("%s lies within a macro halo" % name)
        elif any(overlap(box, c) for c in channels):
            problems.append("%s lies in a pin channel narrower than %.0f um" % (name, channel / units))
    if unplaced:
        problems.append("%d cells are not placed" % unplaced)
    checks.record("keepouts", problems, "%d cells against %d halos of %.2f um and %d channels under %.0f um, %d channel rows"
                  % (len(cells), len(keepouts), halo / units, len(channels), channel / units, len(channel_rows)))

    # Pin sides
    sides = {"west": settings["pins_west"].split(), "east": settings["pins_east"].split(),
             "north": settings["pins_north"].split()}
    problems = []
    counted = defaultdict(int)
    signal_layers = settings["signal_layers"].split("-")
    top_signal = layer_number(signal_layers[-1])
    for name, pin in sorted(placed["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            problems.append("%s belongs to %d pin sides" % (name, len(wanted)))
            continue
        if not pin["shapes"]:
            problems.append("%s is not placed" % name)
            continue
        for layer, rect in pin["shapes"]:
            on = {"west": rect[0] == die[0], "east": rect[2] == die[2],
                  "north": rect[3] == die[3], "south": rect[1] == die[1]}
            if not on[wanted[0]]:
                problems.append("%s is not on the %s edge" % (name, wanted[0]))
            if layer not in (settings["pin_layer_horizontal"], settings["pin_layer_vertical"]):
                problems.append("%s is on %s" % (name, layer))
        counted[wanted[0]] += 1
    checks.record("pin sides", problems, ", ".join("%s %d" % (s, counted[s]) for s in sides))

    # Routing layers: signals up to M7 at most, supplies as M8 and M9 straps
    problems = []
    if top_signal > layer_number("M7"):
        problems.append("top signal layer %s is above M7" % signal_layers[-1])
    for name, net in placed["nets"].items():
        for layer in net["layers"]:
            if layer_number(layer) > top_signal:
                problems.append("net %s is routed on %s" % (name, layer))
                break
    straps = defaultdict(set)
    for net in ("VDD", "VSS"):
        for layer, width, x1, y1, x2, y2, via in placed["special"].get(net, []):
            if via is None:
                straps[net].add(layer)
        for layer in settings["supply_strap_layers"].split():
            if layer not in straps[net]:
                problems.append("%s has no straps on %s" % (net, layer))
        pin = placed["pins"].get(net)
        if not pin:
            problems.append("%s has no pins" % net)
        elif {layer for layer, rect in pin["shapes"]} != {settings["supply_pin_layer"]}:
            problems.append("%s pins are on %s" % (net, " ".join(sorted({l for l, r in pin["shapes"]}))))
    for name, pin in placed["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            for layer, rect in pin["shapes"]:
                if layer_number(layer) > top_signal:
                    problems.append("pin %s is on %s" % (name, layer))
    checks.record("routing layers", problems, "signals %s, supply straps %s, supply pins %s" % (
        settings["signal_layers"], " ".join(sorted(straps["VDD"] & straps["VSS"] & set(settings["supply_strap_layers"].split()))),
        settings["supply_pin_layer"]))

    # Reserved M7 tracks: each blocked by exactly its own 32 nm, and every
    # M7 shape of ours a 32 nm wire on one of our own tracks
    layer7 = settings["reserved_layer"]
    offset = int(settings["reserved_offset_nm"])
    period = int(settings["reserved_pitch_nm"]) * int(settings["reserved_every"])
    own = {int(settings["reserved_pitch_nm"]) * k for k in range(1, int(settings["reserved_every"]))}
    half = int(settings["reserved_width_nm"]) / 2
    problems = []
    reserved = []
    x = offset
    while x + half <= die[2] * nm:
        reserved.append(x)
        x += period
    blocked = set()
    for layer, rect in placed["blockages"]:
        if layer != layer7:
            continue
        left, right = rect[0] * nm, rect[2] * nm
        centre = (left + right) / 2
        if right - left == 2 * half and (centre - offset) % period == 0 and rect[1] == die[1] and rect[3] == die[3]:
            blocked.add(centre)
        else:
            problems.append("M7 blockage at %.3f-%.3f um is not a reserved track's own footprint" % (left / 1000, right / 1000))
    for x in reserved:
        if x not in blocked:
            problems.append("reserved track at %.3f um is not blocked" % (x / 1000))

    def check_shape(where, left, right):
        width = right - left
        centre = (left + right) / 2
        if width != 2 * half or (centre - offset) % period not in own:
            problems.append("%s: M7 shape %.3f-%.3f um is not a %d nm wire on our own track"
                            % (where, left / 1000, right / 1000, 2 * half))
        k = round((centre - offset) / period)
        for track in (offset + period * (k - 1), offset + period * k, offset + period * (k + 1)):
            gap = max(track - half - right, left - track - half)
            if gap < 2 * half:
                problems.append("%s: M7 shape %.3f-%.3f um is %.0f nm from the reserved track at %.3f um"
                                % (where, left / 1000, right / 1000, gap, track / 1000))

    shapes = 0
    via_rects = {}

    def via_m7(name):
        if name in via_rects:
            return via_rects[name]
        rects = []
        if name in vias:
            rects = [tuple(v * 1000 for v in r) for layer, r in vias[name] if layer == layer7]
        elif name in placed["vias"]:
            text = placed["vias"][name]
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) \S+ (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                             r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text, re.S)
            if rule:
                cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty = rule.groups()
                rows, cols = 1, 1
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                if rowcol:
                    rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
                if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
                    problems.append("via %s has an origin, offset or pattern that the check does not read" % name)
                span_x = cols * int(cut_x) + (cols - 1) * int(space_x)
                span_y = rows * int(cut_y) + (rows - 1) * int(space_y)
                for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                    if layer == layer7:
                        rects.append(((-span_x / 2 - int(ex)) * nm, (-span_y / 2 - int(ey)) * nm,
                                      (span_x / 2 + int(ex)) * nm, (span_y / 2 + int(ey)) * nm))
            else:
                for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    if layer == layer7:
                        rects.append((int(x1) * nm, int(y1) * nm, int(x2) * nm, int(y2) * nm))
        else:
            problems.append("via %s has no definition" % name)
        via_rects[name] = rects
        return rects

    for net, wires in placed["special"].items():
        for layer, width, x1, y1, x2, y2, via in wires:
            x2 = x1 if x2 in (None, "*") else int(x2)
            y2 = y1 if y2 in (None, "*") else int(y2)
            if via:
                for rect in via_m7(via):
                    shapes += 1
                    check_shape("%s via %s at %.3f, %.3f" % (net, via, x1 / units, y1 / units),
                                x1 * nm + rect[0], x1 * nm + rect[2])
            if layer == layer7 and not via:
                shapes += 1
                if x1 != x2:
                    problems.append("%s: horizontal M7 wire at y %.3f um" % (net, y1 / units))
                else:
                    check_shape("%s wire at x %.3f um" % (net, x1 / units), x1 * nm - width * nm / 2, x1 * nm + width * nm / 2)
    for name, pin in placed["pins"].items():
        for layer, rect in pin["shapes"]:
            if layer == layer7:
                shapes += 1
                check_shape("pin %s" % name, rect[0] * nm, rect[2] * nm)
    for name, net in placed["nets"].items():
        if layer7 in net["layers"]:
            problems.append("net %s is routed on M7, which this check does not trace yet" % name)
    for master in {c[0] for c in placed["components"].values()}:
        if any(layer_number(layer) >= layer_number(layer7) for layer in masters[master]["layers"]):
            problems.append("master %s draws on M7 or above" % master)
    checks.record("reserved M7", problems, "%d tracks blocked, %d shapes of ours on M7" % (len(blocked), shapes))

    # Scan chains: 16, each within one clock domain, none ending on a
    # synchronizer stage
    problems = []
    driver_of = {}
    loads_of = defaultdict(list)
    port_net = {}
    net_of = {}
    for net, info in placed["nets"].items():
        for inst, pin in info["terms"]:
            if inst == "PIN":
                port_net[pin] = net
                continue
            net_of[(inst, pin)] = net
            master = masters[placed["components"][inst][0]] if inst in placed["components"] else None
            direction = master["pins"].get(pin, "") if master else ""
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))
    ports_on = defaultdict(set)
    for port, net in port_net.items():
        ports_on[net].add(port)

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for port in ports_on[net]:
                return port
            driver = driver_of.get(net)
            if driver is None:
                return None
            master = placed["components"][driver[0]][0]
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
            if master.startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            elif len(inputs) == 1:
                net = net_of.get((driver[0], inputs[0]))
            else:
                return None
        return None

    scan_flops = {n for n, c in placed["components"].items() if c[0].startswith("SDFH")}
    spare_flops = {n for n in scan_flops if spare_prefix and n.startswith(spare_prefix)}
    scan_flops -= spare_flops
    synchronizer = re.compile(settings["synchronizer_stages"])
    chains = int(settings["scan_chains"])
    wanted = {"clk": int(settings["scan_chains_clk"]), "axil_clk": int(settings["scan_chains_axil_clk"])}
    found = defaultdict(int)
    seen = set()
    lengths = []
    def repeaters(master):
        pins = masters[master]["pins"]
        return list(pins.values()).count("INPUT") == 1 and list(pins.values()).count("OUTPUT") == 1

    def scan_inputs(net):
        """Scan inputs that a net reaches, through buffers and inverters."""
        found = []
        todo = [net]
        while todo:
            for inst, pin in loads_of[todo.pop()]:
                master = placed["components"][inst][0]
                if pin == "SI":
                    found.append(inst)
                elif repeaters(master) and not master.startswith("SDFH"):
                    output = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"][0]
                    if (inst, output) in net_of:
                        todo.append(net_of[(inst, output)])
        return found

    def reaches(net, target):
        todo = [net]
        while todo:
            current = todo.pop()
            if current == target:
                return True
            for inst, pin in loads_of[current]:
                master = placed["components"][inst][0]
                if repeaters(master) and not master.startswith("SDFH"):
                    output = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"][0]
                    if (inst, output) in net_of:
                        todo.append(net_of[(inst, output)])
        return False

    for i in range(chains):
        net = port_net.get("scan_in[%d]" % i)
        out = port_net.get("scan_out[%d]" % i)
        if net is None or out is None:
            problems.append("chain %d has no scan_in or scan_out net" % i)
            continue
        chain = []
        while True:
            following = scan_inputs(net)
            if not following and reaches(net, out):
                break
            if len(following) != 1:
                problems.append("chain %d: net %s feeds %d scan inputs" % (i, net, len(following)))
                break
            flop = following[0]
            if flop in seen:
                problems.append("chain %d: %s is stitched twice" % (i, flop))
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
            if net is None:
                problems.append("chain %d: %s has no QN net" % (i, flop))
                break
        if not chain:
            continue
        lengths.append(len(chain))
        domains = {clock_of(flop) for flop in chain}
        if len(domains) != 1 or None in domains:
            problems.append("chain %d spans clocks %s" % (i, " ".join(sorted(str(d) for d in domains))))
        else:
            found[domains.pop()] += 1
        if synchronizer.search(chain[-1]):
            problems.append("chain %d ends on the synchronizer stage %s" % (i, chain[-1]))
    for clock, count in wanted.items():
        if found[clock] != count:
            problems.append("%d chains on %s, not %d" % (found[clock], clock, count))
    left = scan_flops - seen
    if left:
        problems.append("%d scan flops on no chain, such as %s" % (len(left), sorted(left)[0]))
    for flop in sorted(spare_flops & seen):
        problems.append("spare flop %s is on a chain" % flop)
    summary = "%d chains (%s), %d flops, %d to %d per chain" % (
        len(lengths), ", ".join("%d on %s" % (found[c], c) for c in wanted), len(seen),
        min(lengths or [0]), max(lengths or [0]))
    if spare_prefix:
        summary += ", %d spare flops apart" % len(spare_flops)
    checks.record("scan chains", problems, summary)

    return 1 if checks.report() else 0


if __name__ == "__main__":
    sys.exit(main())
