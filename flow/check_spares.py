#!/usr/bin/env python3
"""Holds the spare cells of a final layout to the spare stage's placement and ties."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from check_floorplan import Checks, config_value, read_lef, read_settings
from check_sram_gates import CLOCK_BUFFER, Design, NetlistError, Parser, describe, tokenize
from check_sram_gates import read_lef as read_pin_directions

PLACEMENT = ("PLACED", "FIXED", "COVER")
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "PROPERTY", "EEQMASTER", "MASKSHIFT"}


class CheckError(Exception):
    pass


def read_components(path):
    """Units, die and components of a DEF, read up to END COMPONENTS. Every
    statement there must be understood."""
    units = None
    die = None
    components = {}
    declared = None
    statement = ""
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                    if not match:
                        raise CheckError("%s line %d: cannot read the die area" % (path, number))
                    die = tuple(int(v) for v in match.groups())
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CheckError("%s line %d: cannot read %s" % (path, number, line.strip()))
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement.strip():
                    raise CheckError("%s line %d: unfinished component %s" % (path, number, statement.strip()[:60]))
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            components.update([read_component(statement, path, number)])
            statement = ""
        else:
            raise CheckError("%s has no complete COMPONENTS section" % path)
    if units is None or die is None:
        raise CheckError("%s gives no %s" % (path, "UNITS" if units is None else "DIEAREA"))
    if len(components) != declared:
        raise CheckError("%s declares %d components and lists %d" % (path, declared, len(components)))
    return units, die, components


def read_component(statement, path, number):
    match = re.fullmatch(r"\s*- (\S+) (\S+)((?: \+ .*?)?) ;", statement)
    if not match:
        raise CheckError("%s line %d: cannot read the component %s" % (path, number, statement.strip()[:60]))
    name, master, rest = match.groups()
    place = ("UNPLACED", None, None, None)
    for part in rest.split(" + ")[1:]:
        words = part.split()
        if words[0] in PLACEMENT:
            if len(words) != 6 or words[1] != "(" or words[4] != ")":
                raise CheckError("%s line %d: cannot read the placement of %s" % (path, number, name))
            place = (words[0], int(words[2]), int(words[3]), words[5])
        elif words[0] != "UNPLACED" and words[0] not in COMPONENT_KEYWORDS:
            raise CheckError("%s line %d: unknown attribute +%s of %s" % (path, number, words[0], name))
    return name, (master,) + place


class Spares:
    """The spare kinds of the settings and the names that they give."""

    def __init__(self, settings):
        self.prefix = settings["spare_prefix"]
        self.pitch = float(settings["spare_pitch"])
        self.reach = float(settings["spare_reach"])
        self.tie = settings["spare_tie"]
        self.kinds = {}
        self.flops = set()
        for key in ("spare_gates", "spare_flops"):
            words = settings[key].split()
            if len(words) % 3:
                raise CheckError("%s is not a list of kind, master and count" % key)
            for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
                self.kinds[kind] = (master, int(count))
                if key == "spare_flops":
                    self.flops.add(kind)
        self.pattern = re.compile(r"%s(\d+)_(\d+)_(?:(tie)|(%s)_(\d+))$"
                                  % (re.escape(self.prefix), "|".join(map(re.escape, self.kinds))))

    def parse(self, name):
        """Group, grid column and row, kind and master of a spare cell's name."""
        match = self.pattern.match(name)
        if not match:
            raise CheckError("the spare name %s gives no group and kind" % name)
        column, row, tie, kind, index = match.groups()
        group = "%s%s_%s" % (self.prefix, column, row)
        if tie:
            return group, int(column), int(row), "tie", self.tie
        if not 1 <= int(index) <= self.kinds[kind][1]:
            raise CheckError("the spare name %s counts past its kind's %d" % (name, self.kinds[kind][1]))
        return group, int(column), int(row), kind, self.kinds[kind][0]


def write_list(args, spares):
    units, die, components = read_components(args.placed)
    rows = []
    for name, (master, status, x, y, orient) in sorted(components.items()):
        if not name.startswith(spares.prefix):
            continue
        group, column, row, kind, _ = spares.parse(name)
        if status not in PLACEMENT:
            raise CheckError("spare %s is not placed" % name)
        rows.append("%s,%s,%s,%s,%.3f,%.3f,%s" % (name, kind, master, group, x / units, y / units, orient))
    if not rows:
        raise CheckError("%s holds no cell named %s*" % (args.placed, spares.prefix))
    with open(args.list, "w") as out:
        out.write("# generated by flow/check_spares.py --list (make REVISION=rev3 spare-list) from %s; "
                  "x and y are each cell's lower left corner in um from the die origin\n" % args.placed)
        out.write("name,kind,master,group,x,y,orientation\n")
        out.write("\n".join(rows) + "\n")
    print("%d spare cells in %d groups written to %s" % (len(rows), len({r.split(",")[3] for r in rows}), args.list))


def check(args, settings, spares, masters):
    if os.path.getmtime(args.placed) < os.path.getmtime(args.spares):
        raise CheckError("%s is older than %s" % (args.placed, args.spares))
    units, die, staged = read_components(args.spares)
    final_units, final_die, final = read_components(args.placed)
    if (final_units, final_die) != (units, die):
        raise CheckError("%s and %s differ in units or die" % (args.spares, args.placed))
    for name, component in list(staged.items()) + list(final.items()):
        if component[0] not in masters:
            raise CheckError("no LEF defines %s, the master of %s" % (component[0], name))

    pins = {}
    for lef in [settings["tech_lef"]] + settings["cell_lefs"].split() + [
            "%s/lef/%s.lef" % (settings["platform_dir"], macro) for macro in settings["macro_masters"].split()]:
        read_pin_directions(lef, pins)
    try:
        modules = Parser(tokenize(open(args.netlist).read())).modules()
        if args.top not in modules:
            raise NetlistError("no module %s" % args.top)
        design = Design(modules[args.top], pins)
    except NetlistError as error:
        raise CheckError("%s: %s" % (args.netlist, error))
    loads = defaultdict(list)
    for name, (cell, connections) in design.cells.items():
        for pin, bits in connections.items():
            if pins[cell].get(pin) != "OUTPUT":
                for bit in bits:
                    loads[bit].append((name, pin))
    module = modules[args.top]
    for port, direction in module.directions.items():
        if direction == "output":
            for bit in design.expand(port):
                loads[bit].append(("port", port))
    for lhs, rhs, line in module.assigns:
        for bit in rhs:
            loads[bit].append(("assign", lhs[0]))

    checks = Checks()
    margin = round(float(settings["core_margin"]) * units)
    core_x, core_y = die[0] + margin, die[1] + margin
    pitch = round(spares.pitch * units)

    # Groups of the spare stage, each complete
    problems = []
    groups = defaultdict(dict)
    area = 0.0
    for name, (master, status, x, y, orient) in sorted(staged.items()):
        if not name.startswith(spares.prefix):
            continue
        group, column, row, kind, wanted = spares.parse(name)
        groups[group][name] = (kind, column, row)
        area += masters[master]["size"][0] * masters[master]["size"][1]
        if master != wanted:
            problems.append("%s is a %s, not a %s" % (name, master, wanted))
    wanted_count = 1 + sum(count for master, count in spares.kinds.values())
    for group, members in sorted(groups.items()):
        if len(members) != wanted_count:
            problems.append("group %s has %d cells, not %d" % (group, len(members), wanted_count))
    if not groups:
        problems.append("%s holds no cell named %s*" % (args.spares, spares.prefix))
    cells = sorted(name for members in groups.values() for name in members)
    checks.record("groups", problems, "%d groups, %d cells, %.1f um2 (%s)" % (len(groups), len(cells), area, args.spares))

    # Present in the final layout and netlist
    problems = []
    for name in cells:
        if name not in final:
            problems.append("%s is missing from the final DEF" % name)
        if name not in design.cells:
            problems.append("%s is missing from the final netlist" % name)
    extra = sorted(n for n in set(final) | set(design.cells) if n.startswith(spares.prefix) and n not in staged)
    for name in extra:
        problems.append("%s is named as a spare but is no cell of the spare stage" % name)
    present = [n for n in cells if n in final and n in design.cells]
    checks.record("present", problems, "%d of %d in the final DEF and netlist" % (len(present), len(cells)))

    # Unmoved and fixed
    problems = []
    moved = set()
    for name in present:
        _, status, x, y, orient = staged[name]
        _, final_status, final_x, final_y, final_orient = final[name]
        if (final_x, final_y, final_orient) != (x, y, orient):
            problems.append("%s moved from ( %d %d ) %s to ( %s %s ) %s" % (name, x, y, orient, final_x, final_y, final_orient))
            moved.add(name)
        if final_status != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, final_status))
            moved.add(name)
    checks.record("unmoved", problems, "%d fixed at their stage place and orientation" % (len(present) - len(moved)))

    # Unresized
    problems = []
    for name in present:
        if final[name][0] != staged[name][0]:
            problems.append("%s is a %s in the final DEF, not a %s" % (name, final[name][0], staged[name][0]))
        if design.cells[name][0] != staged[name][0]:
            problems.append("%s is a %s in the final netlist, not a %s" % (name, design.cells[name][0], staged[name][0]))
    resized = {problem.split()[0] for problem in problems}
    checks.record("unresized", problems, "%d on their stage masters" % (len(present) - len(resized)))

    def spare_tie(driver):
        match = spares.pattern.match(driver[1]) if driver[0] == "cell" else None
        return bool(match and match.group(3))

    # Tied inputs: every gate input and a flop's D, SE and SI on a net
    # driven by a spare tie, which feeds spare inputs only
    problems = []
    tied = 0
    tie_nets = set()
    for name in present:
        group, column, row, kind, master = spares.parse(name)
        cell, connections = design.cells[name]
        for pin, direction in sorted(pins[cell].items()):
            if direction != "INPUT" or (kind in spares.flops and pin == "CLK"):
                continue
            bits = connections.get(pin, [])
            if len(bits) != 1:
                problems.append("input %s of %s is open" % (pin, name))
                continue
            try:
                driver = design.driver(bits[0])
            except NetlistError as error:
                problems.append("input %s of %s: %s" % (pin, name, error))
                continue
            if not spare_tie(driver):
                problems.append("input %s of %s is driven by %s, not by a spare tie" % (pin, name, describe(driver)))
                continue
            tied += 1
            tie_nets.add(bits[0])
    for net in sorted(tie_nets):
        for load in loads[net]:
            if not load[0].startswith(spares.prefix):
                problems.append("tie net %s also feeds %s %s" % (net, load[0], load[1]))
    checks.record("tied inputs", problems, "%d inputs on %d tie nets" % (tied, len(tie_nets)))

    # Flop clocks on leaves of the clk tree, buffers only back to the port
    problems = []
    leaves = set()
    depths = []
    flops = [n for n in present if spares.parse(n)[3] in spares.flops]
    for name in flops:
        bits = design.cells[name][1].get("CLK", [])
        if len(bits) != 1:
            problems.append("clock of %s is open" % name)
            continue
        try:
            nets, passed, driver = design.trace(bits[0], CLOCK_BUFFER, pins)
        except NetlistError as error:
            problems.append("clock of %s: %s" % (name, error))
            continue
        if driver != ("port", "clk"):
            problems.append("clock of %s comes from %s, not from the clk port through buffers" % (name, describe(driver)))
        elif not passed and not args.before_trees:
            problems.append("clock of %s is the clk port's own net, not a leaf of its tree" % name)
        elif passed and args.before_trees:
            problems.append("clock of %s passes %d buffers before the trees are built" % (name, len(passed)))
        else:
            leaves.add(bits[0])
            depths.append(len(passed))
    checks.record("clock leaves", problems, "%d flops on %d leaves of clk, %d to %d buffers from the port"
                  % (len(depths), len(leaves), min(depths or [0]), max(depths or [0])))

    # Open outputs
    problems = []
    outputs = 0
    for name in present:
        if spares.parse(name)[3] == "tie":
            continue
        cell, connections = design.cells[name]
        for pin, direction in sorted(pins[cell].items()):
            if direction != "OUTPUT":
                continue
            outputs += 1
            for bit in connections.get(pin, []):
                if loads[bit]:
                    problems.append("output %s of %s drives %s" % (
                        pin, name, ", ".join("%s %s" % load for load in loads[bit][:3])))
    checks.record("open outputs", problems, "%d outputs, %d with a load" % (outputs, len(problems)))

    # Each group within reach of its grid point
    problems = []
    farthest = 0.0
    for group, members in sorted(groups.items()):
        for name, (kind, column, row) in sorted(members.items()):
            if name not in final:
                continue
            master, status, x, y, orient = final[name]
            width, height = masters[master]["size"]
            point_x = core_x + (2 * column + 1) * pitch // 2
            point_y = core_y + (2 * row + 1) * pitch // 2
            distance = math.hypot(x + width * units / 2 - point_x, y + height * units / 2 - point_y) / units
            farthest = max(farthest, distance)
            if distance > spares.reach:
                problems.append("%s stands %.2f um from its grid point ( %.3f %.3f )"
                                % (name, distance, point_x / units, point_y / units))
    checks.record("grid", problems, "%d groups on a %.1f um grid, farthest cell %.2f um from its point, %.1f um allowed"
                  % (len(groups), spares.pitch, farthest, spares.reach))

    failed = checks.report()
    if failed:
        print("FAIL: %d of %d properties, %s and %s against %s"
              % (failed, len(checks.results), args.placed, args.netlist, args.spares))
        return 1
    print("PASS: %d properties on %d spare cells in %d groups" % (len(checks.results), len(cells), len(groups)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="placed", required=True, help="final DEF")
    parser.add_argument("--spares", help="DEF of the spare stage")
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--top", default="tce")
    parser.add_argument("--before-trees", action="store_true",
                        help="a layout before the clock trees, whose spare flops sit on the clk port's own net")
    parser.add_argument("--list", help="write the spare cells of the final DEF to this CSV file instead")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        if config_value(settings["spare_cells"]) != "1":
            raise CheckError("%s places no spare cells for %s" % (args.settings, os.environ.get("TCE_CONFIG")))
        spares = Spares(settings)
        masters = {}
        for lef in settings["cell_lefs"].split() + [
                "%s/lef/%s.lef" % (settings["platform_dir"], macro) for macro in settings["macro_masters"].split()]:
            read_lef(lef, masters, {})
        if args.list:
            write_list(args, spares)
            return 0
        if not args.spares or not args.netlist:
            raise CheckError("the check needs --spares and --netlist")
        return check(args, settings, spares, masters)
    except (OSError, KeyError, ValueError, CheckError, NetlistError) as error:
        print("check_spares: cannot run: %s" % error)
        print("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
