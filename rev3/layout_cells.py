#!/usr/bin/env python3
"""Cells that the layout added to a design, and the endpoints of its hold buffers."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Stage netlists in flow order. Placement and global routing repair hold
# too, so they are read as well as the clock tree and routed stages.
STAGES = ("4_place_detail", "5_1_cts", "5_2_scan_hold", "5_3_route_global", "5_4_route_detail", "5_5_eco")
CLOCK_PORTS = ("clk", "axil_clk")

# Added cells, by name. A prefix ending in "_" takes any name that starts
# with it, any other prefix only names that go on with a digit.
NAME_RULES = (
    ("spare cells", ("spare_",)),
    ("taps", ("PHY_EDGE_ROW_", "TAP_")),
    ("clock tree buffers and gates", ("clkbuf_", "clkload", "sram_clock_local", "sram_clock_root", "sram_clock",
                                      "sram_branch_", "clk_tree_delay", "axil_clk_delay")),
    ("hold buffers", ("hold_margin", "hold")),
    ("repair and repeater buffers", ("rebuffer", "split", "max_length", "max_cap", "fanout", "wire", "load_slew",
                                     "input", "output", "clone", "buffer")),
    ("remapped logic", ("remap",)),
)
KINDS = ("taps", "clock tree buffers and gates", "hold buffers", "repair and repeater buffers", "ties",
         "remapped logic", "others", "spare cells")

BUFFER = re.compile(r"(BUF|HB)")
FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
SRAM_GROUPS = {"addr_in": "address", "wd_in": "write data", "we_in": "enables", "ce_in": "enables"}
SRAM_GROUP_ORDER = ("address", "write data", "enables")
SRAM_GROUP_PINS = {"address": "``addr_in``", "write data": "``wd_in``", "enables": "``we_in``, ``ce_in``"}
CLASS_ORDER = ("register data pin (``D``)", "crossing register (``D``)", "scan input (``SI``)",
               "scan enable (``SE``)", "clock gate enable (``ENA``, ``SE``)", "output port", "other")

NAME = r"\\\S+|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}()]*\}|[^{}()]*?)\s*\)\s*(?:,|$)")
BIT = re.compile(rf"\s*({NAME})\s*(?:\[(\d+)\])?\s*")
DECLARATION = re.compile(rf"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?((?:{NAME})(?:\s*,\s*(?:{NAME}))*)", re.S)
MODULE = re.compile(rf"module\s+({NAME})\s*(\([^()]*\))?", re.S)
ASSIGN = re.compile(r"assign\s+([^=]+?)\s*=\s*([^=]+)", re.S)


class LayoutError(Exception):
    pass


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                cells[macro] = {"size": None, "pins": {}, "block": False}
            elif macro is None:
                continue
            elif words[0] == "PIN" and pin is None:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "SIZE" and pin is None:
                cells[macro]["size"] = float(words[1]) * float(words[3])
            elif words[:2] == ["CLASS", "BLOCK"]:
                cells[macro]["block"] = True
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return cells


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        # Comments become blanks of the same length, so offsets keep their lines.
        text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group()), self.text,
                      flags=re.S)
        position = 0
        module = None
        for statement in text.split(";"):
            start = position + len(statement) - len(statement.lstrip())
            position += len(statement) + 1
            body = statement.strip()
            if body.startswith("endmodule") and module is not None:
                rest = body[len("endmodule"):]
                start += len(body) - len(rest.lstrip())
                module, body = "done", rest.strip()
            if not body:
                continue
            if module is None and MODULE.fullmatch(body):
                module = MODULE.fullmatch(body).group(1)
                continue
            if module in (None, "done"):
                raise LayoutError(self.where(start, "is outside the module"))
            if self.declaration(body):
                continue
            assign = ASSIGN.fullmatch(body)
            if assign:
                targets, sources = (self.bits(side, start) for side in assign.groups())
                if len(targets) != len(sources):
                    raise LayoutError(self.where(start, "assigns nets of two widths"))
                self.assigns.update(zip(targets, sources))
                continue
            match = INSTANCE.fullmatch(body)
            if not match:
                raise LayoutError(self.where(start, "cannot be read"))
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            if name in self.instances:
                raise LayoutError(self.where(start, f"names the instance {name} a second time"))
            pins = {}
            offset = 0
            while offset < len(connections.rstrip()):
                found = CONNECTION.match(connections, offset)
                if not found:
                    offset += len(connections[offset:]) - len(connections[offset:].lstrip())
                    raise LayoutError(self.where(start + match.start(3) + offset, f"cannot be read ({name})"))
                pins[found.group(1)] = self.bits(found.group(2), start + match.start(3) + offset)
                offset = found.end()
            self.instances[name] = (master, pins, start)
        if module != "done":
            raise LayoutError(f"{path}: no complete module")

    def where(self, offset, problem):
        line = self.text.count("\n", 0, offset) + 1
        begin = self.text.rfind("\n", 0, offset) + 1
        end = self.text.find("\n", offset)
        return f"{self.path}, line {line} {problem}: {self.text[begin:end if end >= 0 else None].strip()[:100]}"

    def declaration(self, body):
        match = DECLARATION.fullmatch(body)
        if not match:
            return False
        kind, msb, lsb, names = match.groups()
        for name in re.split(r"\s*,\s*", names):
            name = name.lstrip("\\")
            if msb is not None:
                self.ranges[name] = (int(msb), int(lsb))
            if kind != "wire":
                self.directions[name] = kind
        return True

    def bits(self, value, offset):
        if not value:
            return []
        result = []
        for item in value.strip("{}").split(","):
            match = BIT.fullmatch(item)
            if not match:
                raise LayoutError(self.where(offset, f"has a connection that cannot be read ({item.strip()})"))
            name, index = match.group(1).lstrip("\\"), match.group(2)
            if index is None and name in self.ranges:
                result += self.expand(name)
            else:
                result.append(name if index is None else f"{name}[{index}]")
        return result

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Design:
    """Drivers and loads of every net of a netlist, from the cells' LEF pins."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.instances = netlist.instances
        self.drivers = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for port, direction in netlist.directions.items():
            for bit in netlist.expand(port):
                if direction == "input":
                    self.drivers[self.net(bit)] = (None, bit)
                else:
                    self.loads[self.net(bit)].append((None, bit))
        for name, (master, pins, offset) in self.instances.items():
            if master not in cells or cells[master]["size"] is None:
                raise LayoutError(netlist.where(offset, f"has the master {master}, which has no size in the LEF files"))
            for pin, bits in pins.items():
                direction = cells[master]["pins"].get(pin)
                if direction is None:
                    raise LayoutError(netlist.where(offset, f"connects {pin}, which {master} has no LEF pin for"))
                for bit in map(self.net, bits):
                    if direction == "OUTPUT":
                        if bit in self.drivers:
                            raise LayoutError(netlist.where(offset, f"drives {bit}, which {self.drivers[bit][0]} "
                                                                    f"drives too"))
                        self.drivers[bit] = (name, pin)
                        self.outputs[name].append(bit)
                    else:
                        self.loads[bit].append((name, pin))
        self.clock_of_net = self.clock_network()

    def net(self, bit):
        seen = {bit}
        while bit in self.netlist.assigns:
            bit = self.netlist.assigns[bit]
            if bit in seen:
                raise LayoutError(f"{self.netlist.path}: the assigns to {bit} form a loop")
            seen.add(bit)
        return bit

    def master(self, name):
        return self.instances[name][0]

    def is_buffer(self, name):
        return name is not None and (BUFFER.match(self.master(name)) is not None or
                                     prefix_kind(name)[0] == "hold buffers")

    def is_repeater(self, name):
        return self.is_buffer(name) or (name is not None and self.master(name).startswith("INV"))

    def clock_network(self):
        clock_of_net = {}
        stack = [(self.net(port), port) for port in CLOCK_PORTS if port in self.netlist.directions]
        while stack:
            net, port = stack.pop()
            if net in clock_of_net:
                continue
            clock_of_net[net] = port
            for name, pin in self.loads.get(net, ()):
                if name is not None and ((BUFFER.match(self.master(name)) and pin == "A") or
                                         (CLOCK_GATE.match(self.master(name)) and pin == "CLK")):
                    stack += [(bit, port) for bit in self.outputs[name]]
        return clock_of_net

    def clock(self, name):
        net = self.net(self.instances[name][1].get("CLK", [None])[0])
        if net not in self.clock_of_net:
            raise LayoutError(f"the clock pin of {name} ({self.master(name)}) traces to neither "
                              f"{' nor '.join(CLOCK_PORTS)} through buffers and clock gates")
        return self.clock_of_net[net]

    def on_clock_net(self, name):
        return any(self.net(bit) in self.clock_of_net for bits in self.instances[name][1].values() for bit in bits)

    def endpoints(self, start):
        """Pins reached from start's output through buffers and inverters, as
        (instance, pin); an output port is (None, port)."""
        found, seen, stack = set(), {start}, [start]
        while stack:
            for net in self.outputs[stack.pop()]:
                for name, pin in self.loads.get(net, ()):
                    if self.is_repeater(name):
                        if name not in seen:
                            seen.add(name)
                            stack.append(name)
                    else:
                        found.add((name, pin))
        return found

    def source(self, name):
        """The first driver behind a buffer's input that is no buffer or inverter."""
        seen = set()
        while self.is_repeater(name) and name not in seen:
            seen.add(name)
            net = self.net(self.instances[name][1].get("A", [None])[0])
            name = self.drivers.get(net, (None, None))[0]
        return name


def prefix_kind(name):
    for kind, prefixes in NAME_RULES:
        for prefix in prefixes:
            if name == prefix or (name.startswith(prefix) and
                                  (prefix.endswith("_") or name[len(prefix):len(prefix) + 1].isdigit())):
                return kind, prefix
    return None, None


def added_kind(design, name):
    master = design.master(name)
    kind, label = prefix_kind(name)
    if kind == "spare cells":
        return kind, f"``{re.sub(r'[0-9]+', 'N', name)}``"
    if master.startswith("TAPCELL") or kind == "taps":
        return "taps", f"``{label or 'TAPCELL'}*``"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties", f"``{master[:5]}*``"
    if kind == "clock tree buffers and gates":
        return kind, f"``{label}*``"
    if design.on_clock_net(name):
        return "clock tree buffers and gates", "on a clock net"
    if kind is not None:
        return kind, f"``{label}*``"
    return "others", f"``{re.sub(r'[0-9]+', 'N', name)}``"


def number(value):
    return f"{value:,}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def listing(counter):
    items = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{label} {number(count)}" for label, count in items)


def added_cells(design, synth, cells, stages):
    out = []
    final = design.instances
    added = [name for name in final if name not in synth.instances]
    count, area, labels = Counter(), Counter(), defaultdict(Counter)
    fillers, filler_area = 0, 0.0
    kind_of = {}
    for name in added:
        master = final[name][0]
        if master.startswith("FILLER") or name.startswith("FILLER"):
            fillers += 1
            filler_area += cells[master]["size"]
            continue
        kind, label = added_kind(design, name)
        kind_of[name] = kind
        count[kind] += 1
        area[kind] += cells[master]["size"]
        labels[kind][label] += 1
    function = [kind for kind in KINDS if kind != "spare cells"]
    rows = [[kind, number(count[kind]), f"{area[kind]:,.1f}", listing(labels[kind])] for kind in function]
    rows.append(["total, spare cells apart", number(sum(count[kind] for kind in function)),
                 f"{sum(area[kind] for kind in function):,.1f}", ""])
    rows.append(["spare cells", number(count["spare cells"]), f"{area['spare cells']:,.1f}",
                 listing(labels["spare cells"])])
    out.append(table("Cells added by the layout", ["Kind", "Cells", "Area (um2)", "Names"], rows))
    out.append(f"Fillers (``FILLER*``) are left out of the table: {number(fillers)} cells, {filler_area:,.1f} um2.\n")

    # Synthesized instances by their fate
    synth_drivers = Design(synth, cells)
    kept = [name for name in synth.instances if name in final]
    swapped = sum(1 for name in kept if final[name][0] != synth.instances[name][0])
    gone = [name for name in synth.instances if name not in final]
    fate = Counter()
    for name in gone:
        nets = synth_drivers.outputs[name]
        drivers = {design.drivers.get(net, (None, None))[0] for net in nets}
        drivers.discard(None)
        if not drivers:
            fate["removed with their output nets"] += 1
        elif all(driver in kind_of for driver in drivers):
            fate["replaced by " + " and ".join(sorted({kind_of[driver] for driver in drivers}))] += 1
        else:
            fate["output nets now driven by synthesized cells"] += 1
    out.append(f"Of the {number(len(synth.instances))} synthesized instances, {number(len(kept))} keep their names "
               f"in the final netlist, {number(swapped)} of them on another master (resized, or swapped for "
               f"another threshold voltage or a scan flop). The other {number(len(gone))} are gone from it. They "
               f"are counted by the cell that now drives the nets they drove: {listing(fate) or 'none'}.\n")

    # Hold buffers by the stage that added them
    holds = [name for name in added if kind_of.get(name) == "hold buffers"]
    first = {}
    rows = []
    for stage, names in stages:
        in_stage = [name for name in names if prefix_kind(name)[0] == "hold buffers"]
        new = [name for name in in_stage if name in final and name not in first]
        for name in new:
            first[name] = stage
        rows.append([stage, number(len(in_stage)), number(len(new))])
    rows.append([Path(design.netlist.path).stem, number(len(holds)),
                 number(sum(1 for name in holds if name not in first))])
    out.append(table("Hold buffers by the stage netlist in which their names first appear",
                     ["Stage netlist", "``hold*`` cells in it", "First seen there, kept in the final netlist"], rows))
    return out, holds


def endpoint_class(design, name, pin, source):
    if name is None:
        return "output port"
    master = design.master(name)
    if design.cells[master]["block"] and pin in SRAM_GROUPS:
        return sram_label(master, SRAM_GROUPS[pin])
    if FLOP.match(master) and pin == "D":
        crossing = (source is not None and FLOP.match(design.master(source))
                    and design.clock(source) != design.clock(name))
        return CLASS_ORDER[1] if crossing else CLASS_ORDER[0]
    if FLOP.match(master) and pin in ("SI", "SE"):
        return CLASS_ORDER[2] if pin == "SI" else CLASS_ORDER[3]
    if CLOCK_GATE.match(master) and pin in ("ENA", "SE"):
        return CLASS_ORDER[4]
    return "other"


def sram_label(master, group):
    return f"SRAM ``{master}``, {group} ({SRAM_GROUP_PINS[group]})"


def hold_endpoints(design, holds):
    out = []
    classes = {}
    per_macro = defaultdict(lambda: defaultdict(set))
    others, behind_inverters = Counter(), Counter()
    empty = []
    for hold in holds:
        found = design.endpoints(hold)
        if not found:
            empty.append(f"{hold} (output net {', '.join(design.outputs[hold]) or 'none'})")
            continue
        source = design.source(hold)
        labels, inverted = set(), set()
        for name, pin in found:
            label = endpoint_class(design, name, pin, source)
            labels.add(label)
            if label.startswith("SRAM"):
                per_macro[name][SRAM_GROUPS[pin]].add(hold)
            elif label == "other":
                master = design.master(name)
                others[f"``{re.sub(r'_ASAP7.*', '', master)}`` ``{pin}``"] += 1
                if master.startswith("INV"):
                    inverted |= {endpoint_class(design, *end, None) for end in design.endpoints(name)}
        classes[hold] = labels
        behind_inverters.update(inverted)
    if empty:
        raise LayoutError(f"{len(empty)} hold buffers whose trace reaches nothing: {', '.join(empty)}")

    srams = {name: master for name, (master, _, _) in design.instances.items() if design.cells[master]["block"]}
    sram_labels = [sram_label(master, group) for master in sorted(set(srams.values())) for group in SRAM_GROUP_ORDER]
    only, serving = Counter(), Counter()
    for labels in classes.values():
        if len(labels) == 1:
            only[next(iter(labels))] += 1
        for label in labels:
            serving[label] += 1
    mixed = sum(1 for labels in classes.values() if len(labels) > 1)
    rows = [[label, number(only[label]), number(serving[label])] for label in sram_labels + list(CLASS_ORDER)]
    rows.append(["mixed", number(mixed), ""])
    rows.append(["total", number(len(classes)), ""])
    out.append("Each hold buffer (``hold*``) is traced from its output through buffers (``BUF*``, ``HB*`` and "
               "other hold buffers) and inverters (``INV*``) to its endpoints, the first pins on the way that are not buffer inputs. A "
               "buffer whose endpoints all fall in one row is counted in that row's first column. A buffer whose "
               "endpoints fall in several rows is counted once in the mixed row, and in the second column of "
               "every row that it serves. A ``D`` pin is a crossing register's when the first cell behind the "
               "buffer, through buffers and inverters, is a register of the other clock. A register's clock is traced back "
               "from its ``CLK`` pin through buffers and clock gates to ``clk`` or ``axil_clk``.\n")
    out.append(table("Hold buffers by the endpoints they serve",
                     ["Endpoint class", "Hold buffers serving this class only",
                      "Hold buffers serving it, mixed included"], rows))
    if others:
        out.append(f"The other endpoints, by cell and pin: {listing(others)}.\n")
    if behind_inverters:
        out.append(f"Hold buffers with an inverter among their endpoints, by what the inverter drives "
                   f"(through buffers): {listing(behind_inverters)}.\n")
    combinations = Counter(" and ".join(sorted(labels)) for labels in classes.values() if len(labels) > 1)
    if combinations:
        out.append(f"The mixed buffers serve: {listing(combinations)}.\n")

    rows = []
    for name in sorted(srams, key=lambda name: (srams[name], name)):
        groups = per_macro[name]
        rows.append([f"``{name}``", f"``{srams[name]}``"] + [number(len(groups[group])) for group in SRAM_GROUP_ORDER]
                    + [number(len(set().union(set(), *groups.values())))])
    out.append(table("Hold buffers serving the inputs of each SRAM",
                     ["SRAM", "Macro", "Address", "Write data", "Enables", "Any input"], rows))
    serving_srams = sum(1 for labels in classes.values() if any(label.startswith("SRAM") for label in labels))
    return out, serving_srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--flow", required=True, help="the layout's folder of stage netlists")
    parser.add_argument("--final", help="the final netlist, by default 6_final.v in --flow")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--name", help="the layout's name, by default that of the folder above --flow")
    parser.add_argument("--out", help="the file to write, instead of standard output")
    parser.add_argument("--max-holds", type=int, help="fail above this many hold buffers")
    parser.add_argument("--max-sram-holds", type=int, help="fail above this many hold buffers serving SRAM inputs")
    args = parser.parse_args()
    flow = Path(args.flow)
    name = args.name or flow.resolve().parent.name

    try:
        cells = read_lef(args.lef)
        synth = Netlist(args.synth)
        final = Netlist(args.final or flow / "6_final.v")
        stages = [(stage, Netlist(flow / f"{stage}.v").instances) for stage in STAGES]
        design = Design(final, cells)
        parts, holds = added_cells(design, synth, cells, stages)
        endpoint_parts, serving_srams = hold_endpoints(design, holds)
        parts += endpoint_parts
    except (LayoutError, OSError, UnicodeDecodeError) as error:
        print(f"layout cells failed: {error}", file=sys.stderr)
        return 1

    title = f"Layout cells of ``{name}``"
    text = "\n".join([title, "-" * len(title), "",
                      f"From ``{final.path}``, against ``{synth.path}``.", ""] + parts)
    if args.out:
        Path(args.out).write_text(text)
        print(f"layout cells: {name}, {len(holds)} hold buffers, written to {args.out}")
    else:
        sys.stdout.write(text)

    status = 0
    for label, found, most in (("hold buffers", len(holds), args.max_holds),
                               ("hold buffers serving SRAM inputs", serving_srams, args.max_sram_holds)):
        if most is not None:
            verdict = "PASS" if found <= most else "FAIL"
            print(f"{verdict} {name}: {found} {label}, at most {most}")
            status |= found > most
    return status


if __name__ == "__main__":
    sys.exit(main())
