#!/usr/bin/env python3
"""Bus plan tables from the routed layout and the timing of each bus."""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
from collections import defaultdict, deque

from check_floorplan import read_settings

SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|DHL|DLL|ICG)")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Flop and clock gate pins where a bus ends. Clock, scan and reset pins are
# not bus ends, and the search never goes through them.
DATA_INPUTS = {"D", "ENA"}

# DEF orientations that keep a master upright
ORIENTATIONS = {"N", "S", "FN", "FS"}

# Synthesis flattens packed arrays into one vector. With the width of one
# element each element (one bank's word, say) becomes a bus of its own.
ELEMENT_BITS = {
    "u_accum.bank_return_q": 128,
    "u_accum.bank_address_q": 8,
    "u_tri.u_fetch.grid_address": 8,
    "u_tri.u_fetch.grid_hold": 64,
    "u_tri.u_fetch.node": 63,
    "u_queue.stage_q": 78,
}

BANKS = 10


def station(cycle, *patterns):
    return {"cycle": str(cycle), "patterns": list(patterns)}


# Buses by their stations, in pipeline order. A station is a register
# vector, a macro's pin group or a port, and `*` matches any characters.
# Accumulate cycles count from the word's entry into the hub, so its read
# reaches the bank in cycle 2 and its write in cycle 7. Triangulation
# cycles are the pipeline's stage numbers, and the table and queue writes
# count from their first register. A macro's input pins take the cycle of
# the register that drives them, and the macro samples them at its end.
def declared_buses():
    buses = []
    for k in range(BANKS):
        ram = "u_accum.gen_bank[%d].u_bank.u_ram" % k
        buses.append({"name": "Bank %d write data" % k, "family": ("Bank k write data", k), "stations": [
            station(6, "u_accum.write_data_q"),
            station(7, "u_accum.gen_bank[%d].bank_data_q" % k),
            station(7, ram + "/wd_in")]})
        buses.append({"name": "Bank %d read return" % k, "family": ("Bank k read return", k), "stations": [
            station(3, ram + "/rd_out"),
            station(4, "u_accum.bank_return_q[%d]" % k),
            station(5, "u_accum.return_q")]})
    buses.append({"name": "Plane fetch", "stations": [
        station(9, "u_tri.u_plane.u_ram_hi/rd_out", "u_tri.u_plane.u_ram_lo/rd_out"),
        station(10, "u_tri.u_fetch.plane_capture"),
        station(11, "u_tri.u_fetch.plane"),
        station(12, "u_tri.u_dot.u_dot.gen_term*", "u_tri.u_w_delay.stage[0]")]})
    buses.append({"name": "Grid table write", "stations": [
        station(0, "u_cfg.tbl_write_data"),
        station(1, "u_tri.u_fetch.grid_write_data"),
        station(1, "u_tri.gen_grid[*].u_grid.u_ram/wd_in")]})
    buses.append({"name": "Grid bank controls", "stations": [
        station(1, "u_tri.u_fetch.grid_enable", "u_tri.u_fetch.grid_write"),
        station(1, "u_tri.gen_grid[*].u_grid.u_ram/ce_in", "u_tri.gen_grid[*].u_grid.u_ram/we_in")]})
    # A grid bank's address comes from the table address for an AXI4-Lite
    # access and from the stage 2 cell in the pipeline. Either is one
    # register away from the bank's address register, which sits beside
    # the grid banks, so a layout lists the hops only where they run over
    # 200 um, as the revisions' layouts of the starve count's change do.
    buses.append({"name": "Grid table address", "long_only": True, "stations": [
        station(0, "u_cfg.tbl_address"),
        station(1, "u_tri.u_fetch.grid_address[*]")]})
    buses.append({"name": "Grid read address", "long_only": True, "stations": [
        station(2, "u_tri.u_cell.cx2", "u_tri.u_cell.cy2"),
        station(3, "u_tri.u_fetch.grid_address[*]")]})
    buses.append({"name": "Plane table write", "stations": [
        station(0, "u_cfg.tbl_write_data"),
        station(1, "u_tri.u_fetch.plane_write_data"),
        station(1, "u_tri.u_plane.u_ram_hi/wd_in", "u_tri.u_plane.u_ram_lo/wd_in")]})
    # Reads of the plane table over AXI4-Lite, and the output counter into
    # the clock gates of the units that it enables
    buses.append({"name": "Plane table read", "stations": [
        station(0, "u_tri.u_fetch.plane_hold"),
        station(1, "u_cfg.ack_data")]})
    buses.append({"name": "Output count to clock gates", "stations": [
        station(0, "u_tri.u_output.count"),
        station(1, "clockgate")]})
    # The valid, no-point and last flags of the held pairs decide whether the
    # pipeline advances, and with it whether the grid banks are read. That
    # is one control decision, so a layout lists the hop only where it runs
    # over 200 um.
    buses.append({"name": "Pair flags to grid enables", "long_only": True, "stations": [
        station(0, "u_tri.u_entry.first_slot[*]", "u_tri.u_entry.second_slot[*]"),
        station(1, "u_tri.u_fetch.grid_enable")]})
    # The bank enables, the write selects and the output buffer's count
    # also tell the configuration unit that the engine is idle, and the contrast
    # threshold is written over AXI4-Lite between stripes and then holds.
    # Each is one decision or a constant for a stripe, so a layout lists
    # the hop only where it runs over 200 um.
    buses.append({"name": "Bank enables to idle status", "long_only": True, "stations": [
        station(2, "u_accum.bank_enable_q"),
        station(3, "u_cfg.idle_reg")]})
    buses.append({"name": "Write selects to idle status", "long_only": True, "stations": [
        station(1, "u_accum.write_select_q"),
        station(2, "u_cfg.idle_reg")]})
    buses.append({"name": "Output count to idle status", "long_only": True, "stations": [
        station(0, "u_tri.u_output.count"),
        station(1, "u_cfg.idle_reg")]})
    buses.append({"name": "Contrast threshold", "long_only": True, "stations": [
        station(4, "u_cfg.min_contrast"),
        station(5, "u_accum.min_contrast_q"),
        station(6, "u_accum.write_data_q")]})
    # The entry's peak position feeds the grid cell's first stage and the
    # tag's delay line. The staging buffer of the point stream mend took
    # room beside the queue, and on tce_rev2 of release 2.1 both hops run
    # just over 200 um, so a layout lists them where they do.
    buses.append({"name": "Entry position", "long_only": True, "stations": [
        station(0, "u_tri.u_entry.position"),
        station(1, "u_tri.u_cell.px1", "u_tri.u_tag_delay7.stage[0]")]})
    # The store cycle s depends on how long the pair waits in the staging.
    buses.append({"name": "Queue write", "stations": [
        station(0, "u_ridge_pack.write_data_q"),
        station(1, "u_queue.stage_q[*]"),
        station("s", "u_queue.store_data_q"),
        station("s", "u_queue.u_store.u_ram_hi/wd_in", "u_queue.u_store.u_ram_lo/wd_in")]})
    return buses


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


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "NONDEFAULTRULE": 1, "WEIGHT": 1}


def routed_lengths(text, name, units):
    """Wire length by layer, in microns, from the routing of one net.
    Anything that is not a wire, a via, a patch or a known net option
    stops the report."""
    lengths = defaultdict(float)
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", text)
    position = 0
    state = "options"
    layer = None
    last = None
    after_via = False
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "+":
            keyword = tokens[position] if position < len(tokens) else ""
            position += 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                state = "layer"
            elif keyword in NET_OPTIONS:
                position += NET_OPTIONS[keyword]
                state = "options"
            else:
                raise Missing("net %s: cannot read '+ %s'" % (name, keyword))
        elif state == "options":
            raise Missing("net %s: cannot read '%s'" % (name, token))
        elif token == "NEW":
            state = "layer"
        elif state == "layer":
            if token not in LAYERS:
                raise Missing("net %s: routing on unknown layer '%s'" % (name, token))
            layer = token
            last = None
            after_via = False
            state = "wire"
        elif token == "TAPER":
            continue
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 1
        elif token == "RECT":
            if position >= len(tokens) or not re.match(r"\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)$", tokens[position]):
                raise Missing("net %s: cannot read the patch after RECT" % name)
            position += 1
        elif token.startswith("("):
            point = POINT.match(token)
            if not point or after_via:
                raise Missing("net %s: cannot read '%s' on %s" % (name, token, layer))
            x, y = point.groups()
            if last is None:
                if "*" in (x, y):
                    raise Missing("net %s: a wire starts at '%s'" % (name, token))
                last = (int(x), int(y))
                continue
            here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            lengths[layer] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
            last = here
        elif re.match(r"^VIA\w*$|^\w+_VIA\w*$|^via\w*$", token) and last is not None:
            after_via = True
        else:
            raise Missing("net %s: cannot read '%s'" % (name, token))
    return dict(lengths)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Missing("%s has no UNITS" % path)
    units = int(units.group(1))
    design = {"units": units, "components": {}, "ports": {}, "nets": [], "routed": {}}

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
        head = re.match(r"\s*- (\S+)", statement)
        if not head:
            if statement.strip():
                raise Missing("%s: cannot read the net statement '%s'" % (path, statement.strip()[:60]))
            continue
        name = head.group(1).replace("\\", "")
        body = statement[head.end():]
        cut = body.find("+")
        terms = re.findall(r"\( (\S+) (\S+) \)", body if cut < 0 else body[:cut])
        design["nets"].append((name, [(instance.replace("\\", ""), pin) for instance, pin in terms]))
        if cut >= 0:
            design["routed"][name] = routed_lengths(body[cut:], name, units)

    if not design["components"] or not design["nets"]:
        raise Missing("%s holds no placed components or no nets" % path)
    if not any(design["routed"].values()):
        raise Missing("%s holds no routing" % path)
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


def vector_of(name):
    """Vector and bit of a register instance, a macro pin or a port."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if not match:
        return name, 0
    vector, bit = match.group(1), int(match.group(2))
    if vector in ELEMENT_BITS:
        return "%s[%d]" % (vector, bit // ELEMENT_BITS[vector]), bit % ELEMENT_BITS[vector]
    return vector, bit


def matches(patterns, name):
    return any(re.match("^" + re.escape(p).replace(r"\*", ".*") + "$", name) for p in patterns)


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        own = [":!doc/*.rst", ":!doc/*.csv", ":!flow/bus_report.py", ":!flow/bus_slack.tcl", ":!flow/buses.mk"]
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "."] + own,
                                 capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Missing("cannot read the commit: %s" % error)
    return commit.stdout.strip() + (" with local changes" if changed.stdout.strip() else "")


# Layout: every register-to-register hop, grouped into buses

def trace(args):
    settings = read_settings(args.settings)
    masters = {}
    for lef in settings["cell_lefs"].split() + [
            "%s/lef/%s.lef" % (settings["platform_dir"], macro) for macro in settings["macro_masters"].split()]:
        read_lef(lef, masters)
    design = read_def(args.routed)
    for name, component in sorted(design["components"].items()):
        if component[3] not in ORIENTATIONS:
            raise Missing("%s is placed %s, which this report does not handle" % (name, component[3]))
    unknown = sorted({c[0] for c in design["components"].values() if c[0] not in masters})
    if unknown:
        raise Missing("no LEF for %s" % " ".join(unknown[:5]))
    for net, terms in design["nets"]:
        for instance, pin in terms:
            if instance == "PIN" and pin not in design["ports"]:
                raise Missing("port %s has no placed pin" % pin)
            if instance != "PIN" and instance not in design["components"]:
                raise Missing("net %s names %s, which is not a component" % (net, instance))
            if instance != "PIN":
                master = design["components"][instance][0]
                if masters[master]["pins"].get(pin, {}).get("centre") is None:
                    raise Missing("%s has no pin %s with a shape" % (master, pin))

    units = design["units"]
    components = design["components"]

    def kind(instance):
        master = masters[components[instance][0]]
        if master["class"] == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(components[instance][0]):
            return "register"
        return "logic"

    def position(term):
        instance, pin = term
        if instance == "PIN":
            _, x, y = design["ports"][pin]
            return (x / units, y / units)
        return pin_position(components[instance], pin, masters, units)

    def direction(term):
        instance, pin = term
        if instance == "PIN":
            return "OUTPUT" if design["ports"][pin][0] == "INPUT" else "INPUT"
        return masters[components[instance][0]]["pins"][pin]["direction"]

    def is_end(term):
        instance, pin = term
        if instance == "PIN":
            return True
        what = kind(instance)
        if what == "register":
            return pin in DATA_INPUTS
        if what == "macro":
            return pin != "clk"
        return False

    # Net names are synthesis's numbers, so a bit is named by what drives
    # or takes it: the register's instance, the macro's pin or the port.
    def bit_name(term):
        instance, pin = term
        if instance == "PIN":
            return vector_of(pin)
        if kind(instance) == "macro":
            vector, bit = vector_of(pin)
            return instance + "/" + vector, bit
        return vector_of(re.sub(r"\$_\w+$", "", instance))

    # nets by driver, with the farthest load of each
    loads = {}
    net_of = {}
    reach = {}
    for net, terms in design["nets"]:
        drivers = [t for t in terms if direction(t) == "OUTPUT"]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        loads[driver] = [t for t in terms if t != driver]
        net_of[driver] = net
        here = position(driver)
        reach[driver] = max([(abs(position(t)[0] - here[0]) + abs(position(t)[1] - here[1]), t)
                             for t in loads[driver]] or [(0.0, driver)])
    outputs = defaultdict(list)
    for instance, pin in loads:
        if instance != "PIN":
            outputs[instance].append(pin)

    # From every register, macro output and input port, follow the nets
    # through logic to the next register, macro input or output port. Each
    # end keeps the first path found in breadth.
    starts = [t for t in loads if t[0] == "PIN" or kind(t[0]) != "logic"]
    groups = defaultdict(list)
    for start in starts:
        origin = position(start)
        source, source_bit = bit_name(start)
        queue = deque([start])
        parent = {start: None}
        seen = set()
        while queue:
            driver = queue.popleft()
            for load in loads.get(driver, []):
                if is_end(load):
                    there = position(load)
                    span = abs(there[0] - origin[0]) + abs(there[1] - origin[1])
                    steps = [(driver, load)]
                    while parent[steps[-1][0]] is not None:
                        steps.append(parent[steps[-1][0]])
                    sink, _ = bit_name(load)
                    groups[(source, sink)].append((span, source_bit, start, load, steps[::-1]))
                    continue
                if load[0] == "PIN" or kind(load[0]) != "logic" or load[0] in seen:
                    continue
                seen.add(load[0])
                for pin in outputs[load[0]]:
                    parent[(load[0], pin)] = (driver, load)
                    queue.append((load[0], pin))

    # A group whose source is a single bit (a reset, test_mode, an enable)
    # is a control net, not a bus, unless it ends on a macro: a memory's
    # enable and write enable travel with its address and data.
    def is_bus(paths):
        to_macro = any(p[3][0] != "PIN" and kind(p[3][0]) == "macro" for p in paths)
        return len({p[1] for p in paths}) >= 2 or to_macro

    long_groups = {key for key, paths in groups.items()
                   if is_bus(paths) and max(p[0] for p in paths) > args.longer_than}
    control = sorted([{"source": key[0], "sink": key[1], "span": round(max(p[0] for p in paths), 1)}
                      for key, paths in groups.items()
                      if not is_bus(paths) and max(p[0] for p in paths) > args.longer_than], key=lambda c: -c["span"])

    def distance(first, second):
        a, b = position(first), position(second)
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Segments are the nets between cells along the farthest bit, each from
    # its driver to the next cell on the way. A long net is measured from
    # its driver to its farthest load, which need not be on the bus.
    def summarise(paths):
        farthest = max(paths, key=lambda p: (p[0], len(p[4])))
        drivers = {step[0] for p in paths for step in p[4]}
        layers = defaultdict(float)
        for driver in drivers:
            for layer, length in design["routed"].get(net_of[driver], {}).items():
                layers[layer] += length
        segments = [round(distance(*step), 1) for step in farthest[4]]
        long_nets = []
        for driver in sorted(drivers, key=lambda d: -reach[d][0]):
            if reach[driver][0] <= args.segment_limit:
                break
            long_nets.append({"net": net_of[driver], "driver": "/".join(driver), "load": "/".join(reach[driver][1]),
                              "length": round(reach[driver][0], 1),
                              "routed": round(sum(design["routed"].get(net_of[driver], {}).values()), 1),
                              "driver_at": [round(v, 1) for v in position(driver)],
                              "load_at": [round(v, 1) for v in position(reach[driver][1])]})
        repeaters = [step[0] for step in farthest[4][1:] if BUFFERS.match(components[step[0][0]][0])]
        return {
            "bits": len({(p[2]) for p in paths}),
            "span": round(farthest[0], 1),
            "repeaters": len(repeaters),
            "segments": segments,
            "long_nets": long_nets,
            "layers": {layer: round(length, 1) for layer, length in layers.items()},
            "through": sorted({"/".join(p[2]) for p in paths if p[2][0] != "PIN"}),
            "from": sorted({p[2][1] for p in paths if p[2][0] == "PIN"}),
            "to": sorted({p[3][1] if p[3][0] == "PIN" else "/".join(p[3]) for p in paths}),
        }

    # Hops of the declared buses, each made of the groups between two
    # neighbouring stations. Every long group must be on a declared hop.
    hops = []
    covered = set()
    for bus in declared_buses():
        stations = bus["stations"]
        for number in range(len(stations) - 1):
            before, after = stations[number], stations[number + 1]
            keys = [key for key in groups
                    if matches(before["patterns"], key[0]) and matches(after["patterns"], key[1])]
            if not keys:
                raise Missing("%s: no path from %s to %s in %s" % (
                    bus["name"], " or ".join(before["patterns"]), " or ".join(after["patterns"]), args.routed))
            covered.update(keys)
            paths = [p for key in keys for p in groups[key]]
            hop = summarise(paths)
            hop.update({"bus": bus["name"], "family": bus.get("family"), "long_only": bus.get("long_only", False),
                        "hop": number, "from_station": before, "to_station": after})
            hops.append(hop)
    undeclared = sorted(long_groups - covered)
    if undeclared:
        for source, sink in undeclared:
            print("bus_report: %s -> %s spans %.1f um and is on no declared bus"
                  % (source, sink, max(p[0] for p in groups[(source, sink)])))
        raise Missing("%d buses longer than %.0f um have no stations declared" % (len(undeclared), args.longer_than))

    for number, hop in enumerate(hops):
        hop["id"] = "hop%d" % number
        hop["long"] = hop["span"] > args.longer_than

    cells = sum(1 for c in components.values()
                if masters[c[0]]["class"] != "BLOCK" and not c[0].startswith(("TAPCELL", "FILL", "DECAP")))
    result = {"def": args.routed, "commit": git_commit(), "cells": cells, "nets": len(design["nets"]),
              "longer_than": args.longer_than, "segment_limit": args.segment_limit,
              "control_groups": control, "hops": hops}
    with open(args.json, "w") as out:
        json.dump(result, out, indent=1)
    with open(args.pins, "w") as out:
        for hop in hops:
            out.write("hop %s {%s} {%s} {%s}\n" % (hop["id"], " ".join("{%s}" % p for p in hop["through"]),
                                                   " ".join("{%s}" % p for p in hop["from"]),
                                                   " ".join("{%s}" % p for p in hop["to"])))
        for load in sorted({net["load"] for hop in hops for net in hop["long_nets"]}):
            out.write("slew {%s}\n" % load)
    print("%d hops on %d declared buses, %d longer than %.0f um; %d control groups also span more"
          % (len(hops), len({h["bus"] for h in hops}), sum(h["long"] for h in hops), args.longer_than, len(control)))
    return 0


# Tables

def read_slack(path, hops):
    slack = {}
    slew = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "slew" and len(words) == 3:
                slew[words[1]] = float(words[2])
            elif len(words) == 7 and words[1::2] == ["setup_ss", "hold_ss", "hold_ff"]:
                slack[words[0]] = {key: float(value) for key, value in zip(words[1::2], words[2::2])}
            else:
                raise ValueError
        except ValueError:
            raise Missing("%s line %d: cannot read '%s'" % (path, number, line.strip()))
    missing = [hop["id"] for hop in hops if hop["id"] not in slack]
    missing += [net["load"] for hop in hops for net in hop["long_nets"] if net["load"] not in slew]
    if missing:
        raise Missing("%s has no figure for %s" % (path, " ".join(missing)))
    return slack, slew


# Sign-off's timing facts: one line per end pin and check, with the worst
# slack in ns and the start of that path. Only the slack lines are read.
SIGNOFF_CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def read_signoff(folder, corner, delay, period):
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    worst = {}
    timed = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("clock\tclk\t"):
            try:
                timed = float(line.split("\t")[2]) * 1000
            except ValueError:
                raise Missing("%s line %d: cannot read '%s'" % (path, number, line.strip()[:80]))
        if not line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 7 or fields[1] not in SIGNOFF_CHECKS:
                raise ValueError
            value = float(fields[4]) * 1000
        except ValueError:
            raise Missing("%s line %d: cannot read '%s'" % (path, number, line.strip()[:80]))
        if fields[1] == delay and fields[2] in SIGNOFF_CHECKS[delay]:
            end = fields[5]
            worst[end] = min(value, worst.get(end, value))
    if not worst:
        raise Missing("%s holds no %s slack" % (path, delay))
    if timed is None:
        raise Missing("%s gives no period of clk" % path)
    if abs(timed - period) > 0.01:
        raise Missing("%s times clk at %g ps, where the configuration gives %g ps" % (path, timed, period))
    return worst


def signoff_slack(folder, hops, period):
    setup = read_signoff(folder, "SS", "max", period)
    holds = [read_signoff(folder, corner, "min", period) for corner in ("SS", "FF")]
    figures = {}
    for hop in hops:
        missing = [end for end in hop["to"] if end not in setup or any(end not in hold for hold in holds)]
        if missing:
            raise Missing("sign-off's timing in %s has no slack at %s" % (folder, missing[0]))
        figures[hop["id"]] = {"setup": min(setup[end] for end in hop["to"]),
                              "hold": min(hold[end] for hold in holds for end in hop["to"])}
    return figures


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(("   * - " if number == 0 else "     - ") + (str(cell) if str(cell) else " "))
    return lines


def station_name(item, family):
    names = []
    for pattern in item["patterns"]:
        if family:
            pattern = pattern.replace("[%d]" % family[1], "[k]")
        names.append("``%s``" % pattern.replace("u_accum.gen_bank[", "bank["))
    return " or ".join(names)


def hop_cycles(hop):
    first, last = hop["from_station"]["cycle"], hop["to_station"]["cycle"]
    return first if first == last else "%s to %s" % (first, last)


def layer_shares(layers):
    total = sum(layers.values())
    if total <= 0:
        raise Missing("a bus has no routed wire")
    return ", ".join("%s %.0f%%" % (layer, 100 * layers[layer] / total) for layer in LAYERS
                     if layers.get(layer, 0) / total >= 0.005)


def part_lines(text, name, path):
    """Lines of a generated part as the doc holds them."""
    begin = ".. generated by flow/bus_report.py: %s\n" % name
    end = ".. end of generated part: %s\n" % name
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise Missing("%s has no single generated part '%s'" % (path, name))
    body = text.split(begin)[1].split(end)[0]
    if not body.startswith("\n") or not body.endswith("\n\n"):
        raise Missing("%s: the generated part '%s' is not as this script writes it" % (path, name))
    return body[1:-2].split("\n")


def table_rows(lines):
    """Rows of a list table below its header row."""
    rows = []
    for line in lines:
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
    return rows[1:]


def counted(number, one, many):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]
    return "%s %s" % (words[number] if number < len(words) else number, one if number == 1 else many)


def paragraph(text):
    return textwrap.wrap(text, 76)


def write(args):
    data = json.load(open(args.json))
    slack, slew = read_slack(args.slack, data["hops"])

    # A bus declared as long only is listed where one of its hops is long.
    listed = {hop["bus"] for hop in data["hops"] if not hop.get("long_only") or hop["long"]}
    hops = [hop for hop in data["hops"] if hop["bus"] in listed]
    signed = signoff_slack(args.signoff, hops, args.period_ps)
    limit = data["segment_limit"]
    grade = args.grade
    label = "%g GHz grade" % round(1000.0 / args.period_ps, 2)

    buses = []
    for hop in hops:
        if hop["bus"] not in [b["name"] for b in buses]:
            buses.append({"name": hop["bus"], "long_only": hop.get("long_only", False), "hops": []})
        buses[-1]["hops"].append(hop)

    blocks = {}
    source = (
        "These figures were written at commit %s from ``%s`` (%s standard cells besides taps, fill "
        "and decaps, %s nets). The setup and hold columns time the bus's own paths, from its start pins to its "
        "end pins, on the final database with the flow's extracted parasitics. The end pin columns are "
        "sign-off's worst slack at the same end pins (``%s``), from its own extraction and over every path that "
        "ends there. Setup is at SS and hold the worse of SS and FF, in functional mode."
        % (data["commit"], data["def"], format(data["cells"], ","), format(data["nets"], ","), args.signoff))
    blocks["source"] = paragraph(source)

    def station_rows(selected):
        rows = []
        for bus in selected:
            first = bus["hops"][0]
            family = first["family"]
            if family and family[1] != 0:
                continue
            chain = [first["from_station"]] + [h["to_station"] for h in bus["hops"]]
            rows.append([family[0] if family else bus["name"],
                         ", ".join("%s (%s)" % (station_name(s, family), s["cycle"]) for s in chain)])
        return list_table(["Bus", "Stations (cycle)"], rows, [20, 80])

    blocks["stations"] = station_rows(buses)

    rows = []
    for hop in hops:
        timing = slack[hop["id"]]
        rows.append([hop["bus"], hop_cycles(hop),
                     hop["bits"], "%.1f" % hop["span"], hop["repeaters"],
                     " + ".join("%.0f" % s for s in hop["segments"]),
                     "%.1f" % timing["setup_ss"], "%.1f" % min(timing["hold_ss"], timing["hold_ff"]),
                     "%.1f" % signed[hop["id"]]["setup"], "%.1f" % signed[hop["id"]]["hold"]])
    blocks["hops"] = list_table(["Bus", "Cycles", "Bits", "Span (um)", "Repeaters", "Segments (um)",
                                 "Setup (ps)", "Hold (ps)", "End pins, setup (ps)", "End pins, hold (ps)"],
                                rows, [16, 8, 6, 8, 9, 17, 9, 9, 9, 9])

    rows = []
    for bus in buses:
        layers = defaultdict(float)
        for hop in bus["hops"]:
            for layer, length in hop["layers"].items():
                layers[layer] += length
        rows.append([bus["name"], layer_shares(layers)])
    blocks["layers"] = list_table(["Bus", "Share of wire length by layer"], rows, [25, 75])

    flagged = [(hop, net) for hop in hops for net in hop["long_nets"]]
    if flagged:
        rows = [[hop["bus"], hop_cycles(hop),
                 "``%s`` (%.0f, %.0f)" % (net["driver"], *net["driver_at"]),
                 "``%s`` (%.0f, %.0f)" % (net["load"], *net["load_at"]),
                 "%.1f" % net["length"], "%.1f" % net["routed"], "%.0f" % slew[net["load"]]]
                for hop, net in flagged]
        blocks["segments"] = list_table(["Bus", "Cycles", "Driver (x, y um)", "Farthest load (x, y um)", "Span (um)",
                                         "Routed (um)", "Slew (ps)"], rows, [14, 7, 26, 26, 9, 9, 9])
    else:
        blocks["segments"] = ["No net of these buses spans more than %.0f um." % limit]

    if data["control_groups"]:
        rows = [["``%s``" % group["source"], "``%s``" % group["sink"], "%.1f" % group["span"]]
                for group in data["control_groups"]]
        blocks["control"] = list_table(["Source", "Sink", "Span (um)"], rows, [40, 40, 20])
    else:
        blocks["control"] = ["No control net spans more than %.0f um." % data["longer_than"]]

    # A grade writes only its own parts, each after release 1.0's. Its
    # stations must read exactly as release 1.0's, since both are built
    # from the same RTL.
    text = open(args.doc).read()
    if grade:
        shared = station_rows([bus for bus in buses if not bus["long_only"]])
        if part_lines(text, "stations", args.doc) != shared:
            raise Missing("%s: the stations of %s differ from release 1.0's, so it is not built from the same RTL"
                          % (args.doc, grade))
        released = {(row[0], row[1]): row[3] for row in table_rows(part_lines(text, "hops", args.doc))}
        extra = [bus for bus in buses if bus["long_only"]]
        stations = "The %s is built from the same RTL, so it has the stations of the table above." % label
        if extra:
            stations = paragraph(stations + " Its layout also runs %s over %.0f um:" % (
                "this bus" if len(extra) == 1 else "these buses", data["longer_than"])) + [""] + station_rows(extra)
        else:
            stations = paragraph(stations)

        rows = []
        for hop in hops:
            if not hop["long"]:
                continue
            before = released.get((hop["bus"], hop_cycles(hop)))
            if before is None and not hop.get("long_only"):
                raise Missing("%s lists no hop %s in cycles %s of release 1.0" % (args.doc, hop["bus"], hop_cycles(hop)))
            rows.append([hop["bus"], hop_cycles(hop), "%.1f" % hop["span"],
                         "not listed" if before is None else before, hop["repeaters"],
                         "%.1f" % slack[hop["id"]]["setup_ss"], "%.1f" % signed[hop["id"]]["setup"]])
        if rows:
            long_hops = paragraph(
                "On this layout %s %s more than %.0f um. The fourth column gives the span of each on release "
                "1.0's layout, whose tables list a hop that carries a control decision only where it runs over "
                "%.0f um." % (counted(len(rows), "hop", "hops"), "runs" if len(rows) == 1 else "run",
                              data["longer_than"], data["longer_than"])) + [""] + list_table(
                ["Bus", "Cycles", "Span (um)", "Release 1.0 (um)", "Repeaters", "Setup (ps)", "End pins, setup (ps)"],
                rows, [24, 10, 10, 12, 10, 10, 12])
        else:
            long_hops = paragraph("No hop of this layout runs more than %.0f um." % data["longer_than"])

        if flagged:
            segments = paragraph("These nets of the %s span more than %.0f um." % (label, limit)) + [""] + \
                blocks["segments"]
        else:
            segments = paragraph("No net of the %s's buses spans more than %.0f um." % (label, limit))
        if data["control_groups"]:
            control = paragraph("The %s has these control groups over %.0f um." % (label, data["longer_than"])) + \
                [""] + blocks["control"]
        else:
            control = paragraph("No control net of the %s spans more than %.0f um." % (label, data["longer_than"]))

        written = {
            "source": paragraph("The parts of the %s (configuration ``%s``) follow the matching parts of release "
                                "1.0. %s" % (label, grade, source)),
            "stations": stations,
            "hops": paragraph("The %s gives these figures on its own layout." % label) + [""] + blocks["hops"] +
            [""] + long_hops,
            "layers": paragraph("The %s puts its buses on these layers." % label) + [""] + blocks["layers"],
            "segments": segments,
            "control": control,
        }
        written = {"%s %s" % (name, grade): lines for name, lines in written.items()}
    else:
        written = blocks

    for name, lines in written.items():
        begin = ".. generated by flow/bus_report.py: %s\n" % name
        end = ".. end of generated part: %s\n" % name
        if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
            raise Missing("%s has no single generated part '%s'" % (args.doc, name))
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail
    for name in re.findall(r"^\.\. generated by flow/bus_report\.py: (.+)$", text, re.M):
        found = re.match(r"^(\S+)(?: tce_\d+)?$", name)
        if not found or found.group(1) not in blocks:
            raise Missing("%s has a generated part '%s' that this script does not write" % (args.doc, name))
    with open(args.doc, "w") as out:
        out.write(text)

    print("%-22s %-9s %5s %8s %4s %-22s %8s %8s %8s %8s" % (
        "bus", "cycles", "bits", "span um", "reps", "segments um", "setup", "hold", "end su", "end hold"))
    for hop in hops:
        timing = slack[hop["id"]]
        print("%-22s %-9s %5d %8.1f %4d %-22s %8.1f %8.1f %8.1f %8.1f" % (
            hop["bus"], hop_cycles(hop), hop["bits"],
            hop["span"], hop["repeaters"], "+".join("%.0f" % s for s in hop["segments"]),
            timing["setup_ss"], min(timing["hold_ss"], timing["hold_ff"]),
            signed[hop["id"]]["setup"], signed[hop["id"]]["hold"]))
    for hop, net in flagged:
        print("segment over %.0f um: %s, %s to %s, %.1f um (routed %.1f um), slew %.0f ps"
              % (limit, hop["bus"], net["driver"], net["load"], net["length"], net["routed"], slew[net["load"]]))
    unlisted = sorted({hop["bus"] for hop in data["hops"]} - listed)
    if unlisted:
        print("not listed, no hop over %.0f um: %s" % (data["longer_than"], ", ".join(unlisted)))
    if grade:
        print("bus_report: wrote the %d parts of %s in %s" % (len(written), grade, args.doc))
    else:
        print("bus_report: wrote %d generated parts of %s" % (len(blocks), args.doc))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("trace", help="find the buses in the routed DEF")
    layout.add_argument("--settings", required=True)
    layout.add_argument("--def", dest="routed", required=True)
    layout.add_argument("--json", required=True, help="buses, written")
    layout.add_argument("--pins", required=True, help="start and end pins of each hop, written for the timer")
    layout.add_argument("--longer-than", type=float, default=200.0, help="um, the span of a long bus")
    layout.add_argument("--segment-limit", type=float, default=150.0, help="um, the longest net without a repeater")
    tables = commands.add_parser("write", help="write the tables into the bus plan")
    tables.add_argument("--json", required=True)
    tables.add_argument("--slack", required=True, help="slack of each hop from the layout script")
    tables.add_argument("--signoff", required=True, help="output folder of a sign-off slack run")
    tables.add_argument("--doc", required=True)
    tables.add_argument("--period-ps", type=float, required=True, help="clk period of the sign-off configuration")
    tables.add_argument("--grade", help="configuration of a speed grade, written in parts of its own")
    args = parser.parse_args()
    try:
        return trace(args) if args.command == "trace" else write(args)
    except (OSError, KeyError, ValueError, Missing) as error:
        print("bus_report: cannot run: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
