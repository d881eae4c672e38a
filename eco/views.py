# Readers for the flat netlists, Liberty, LEF and DEF used by the patch script

import gzip
import re


class ViewError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Verilog

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class Netlist:
    """One flat module: port directions by bit, and every instance's pins.

    Pins hold lists of bit nets, most significant first, as connected.
    Constant bits are the nets 1'b0 and 1'b1.
    """

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.masters = {}


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if any(c in "xz" for c in digits.lower()):
        raise ViewError("unknown constant %s" % token)
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width)
    return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    text = read_text(path)
    tokens = [t for t in VERILOG_TOKEN.findall(text) if not t.startswith(("/*", "//"))]
    netlist = Netlist(path)
    count = len(tokens)
    position = 0
    declarations = []
    statements = []

    def name_at(index):
        token = tokens[index]
        if token[0] == "\\":
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            raise ViewError("%s: expected a name, found %r near token %d" % (path, token, index))
        return token

    def skip_to_semicolon(index):
        while tokens[index] != ";":
            index += 1
        return index + 1

    while position < count:
        token = tokens[position]
        if token == "module":
            if netlist.module is not None:
                raise ViewError("%s: more than one module, the script reads flat netlists only" % path)
            netlist.module = name_at(position + 1)
            position = skip_to_semicolon(position)
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = skip_to_semicolon(position)
            declarations.append((position, end))
            position = end
        elif token in ("assign", "reg", "parameter", "localparam", "always", "initial", "generate", "supply0", "supply1", "tri"):
            raise ViewError("%s: '%s' statements are not read; the script expects a flat gate netlist" % (path, token))
        else:
            end = skip_to_semicolon(position)
            statements.append((position, end))
            position = end
    if netlist.module is None:
        raise ViewError("%s: no module" % path)

    # declarations
    for start, end in declarations:
        kind = tokens[start]
        index = start + 1
        msb = lsb = None
        if tokens[index] == "[":
            if tokens[index + 2] != ":" or tokens[index + 4] != "]":
                raise ViewError("%s: cannot read the range of a %s declaration" % (path, kind))
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            index += 5
        while index < end - 1:
            name = name_at(index)
            if msb is not None:
                netlist.vectors[name] = (msb, lsb)
            if kind != "wire":
                step = -1 if msb is not None and msb >= lsb else 1
                bits = [name] if msb is None else ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
                for bit in bits:
                    netlist.ports[bit] = kind
            index += 1
            if tokens[index] == ",":
                index += 1
            elif tokens[index] != ";":
                raise ViewError("%s: cannot read the %s declaration of %s" % (path, kind, name))

    def expression(index):
        """Bits of the expression at index, and the index after it."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while True:
                part, index = expression(index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
                elif tokens[index] == "}":
                    return bits, index + 1
                else:
                    raise ViewError("%s: cannot read a concatenation near %r" % (path, tokens[index]))
        if "'" in token:
            return constant_bits(token), index + 1
        name = name_at(index)
        index += 1
        if tokens[index] == "[":
            if tokens[index + 2] == "]":
                return ["%s[%d]" % (name, int(tokens[index + 1]))], index + 3
            if tokens[index + 2] == ":" and tokens[index + 4] == "]":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index + 5
            raise ViewError("%s: cannot read the select after %s" % (path, name))
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index
        return [name], index

    # instances
    instances = netlist.instances
    masters = netlist.masters
    for start, end in statements:
        master = tokens[start]
        if not (master[0].isalpha() or master[0] == "_"):
            raise ViewError("%s: cannot read the statement starting %r" % (path, master))
        name = name_at(start + 1)
        index = start + 2
        if tokens[index] != "(":
            raise ViewError("%s: cannot read instance %s (%s)" % (path, name, master))
        if name in instances:
            raise ViewError("%s: instance %s appears twice" % (path, name))
        pins = {}
        index += 1
        while tokens[index] != ")":
            if tokens[index] != ".":
                raise ViewError("%s: instance %s connects by position, which is not read" % (path, name))
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise ViewError("%s: cannot read pin %s of %s" % (path, pin, name))
            index += 3
            if tokens[index] == ")":
                bits = []
            else:
                bits, index = expression(index)
            if tokens[index] != ")":
                raise ViewError("%s: cannot read pin %s of %s" % (path, pin, name))
            pins[pin] = bits
            index += 1
            if tokens[index] == ",":
                index += 1
        if tokens[index + 1] != ";" or index + 2 != end:
            raise ViewError("%s: unexpected text after instance %s" % (path, name))
        instances[name] = pins
        masters[name] = master
    return netlist


# Liberty

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,[^)]*)?\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;?\s*$')
LIBERTY_VARIABLES = re.compile(r'^\s*(?:ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')

CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "function", "state_function", "clock", "bus_type",
                  "clock_gate_enable_pin", "clock_gate_clock_pin", "clock_gate_test_pin", "clock_gate_out_pin"}
STATE_ATTRIBUTES = {"next_state", "clocked_on", "clear", "preset", "data_in", "enable"}
TYPE_ATTRIBUTES = {"bit_from", "bit_to"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.buses = {}
        self.groups = []

    def pin_bits(self, pin):
        """Bit pins of a bus, most significant first, or [pin] for a scalar."""
        if pin in self.buses:
            return self.buses[pin]
        return [pin]


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        target = None
        in_string = False
        for line in read_text(path).splitlines():
            stripped = line.strip()
            if not stripped:
                continue

            # braces inside quoted strings don't count, and strings can run on
            if in_string or '"' in stripped:
                parts = stripped.split('"')
                began_in_string = in_string
                outside = "".join(parts[1 if in_string else 0::2])
                if len(parts) % 2 == 0:
                    in_string = not in_string
                if began_in_string:
                    for _ in range(outside.count("}")):
                        kind, _ = stack.pop()
                        if kind == "cell":
                            cell = None
                    target = stack[-1][1] if stack else None
                    continue
            else:
                outside = stripped
            opens = outside.count("{")
            closes = outside.count("}")

            if opens:
                match = LIBERTY_GROUP.match(stripped)
                if not match or opens != 1 or closes > 1:
                    raise ViewError("%s: cannot read the group %r" % (path, stripped[:60]))
                kind, name = match.groups()
                if kind == "cell":
                    if name in cells:
                        raise ViewError("%s: cell %s is defined twice" % (path, name))
                    cell = Cell(name)
                    cells[name] = cell
                    target = cell.attributes
                elif cell is not None and kind in ("pin", "bus") and stack[-1][0] in ("cell", "bus"):
                    target = cell.pins.setdefault(name, {"kind": kind})
                elif cell is not None and kind in ("ff", "latch", "statetable") and stack[-1][0] == "cell":
                    variables = LIBERTY_VARIABLES.match(stripped)
                    group = {"kind": kind, "variables": variables.groups() if variables else ()}
                    cell.groups.append(group)
                    target = group
                elif kind == "type" and stack and stack[-1][0] == "library":
                    target = types.setdefault(name, {})
                else:
                    target = None
                stack.append((kind, target))
                if closes:
                    stack.pop()
                    target = stack[-1][1] if stack else None
                continue

            if closes:
                if outside != "}" * closes:
                    raise ViewError("%s: cannot read %r" % (path, stripped[:60]))
                for _ in range(closes):
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                target = stack[-1][1] if stack else None
                continue

            if target is None:
                continue
            match = LIBERTY_ATTRIBUTE.match(stripped)
            if not match:
                continue
            key, value = match.groups()
            kind = stack[-1][0]
            if (kind == "cell" and key in CELL_ATTRIBUTES) or (kind in ("pin", "bus") and key in PIN_ATTRIBUTES) \
                    or (kind in ("ff", "latch") and key in STATE_ATTRIBUTES) or (kind == "type" and key in TYPE_ATTRIBUTES):
                target[key] = value
        if stack:
            raise ViewError("%s: %d groups left open" % (path, len(stack)))

        # buses into bit pins
        for cell_name, cell_view in cells.items():
            for name, pin in list(cell_view.pins.items()):
                if pin["kind"] != "bus" or name in cell_view.buses:
                    continue
                bus_type = types.get(pin.get("bus_type"))
                if bus_type is None:
                    raise ViewError("%s: bus %s of %s has no type" % (path, name, cell_name))
                high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                cell_view.buses[name] = bits
                for bit in bits:
                    cell_view.pins.setdefault(bit, {"kind": "pin"})
                    for key, value in pin.items():
                        if key != "kind":
                            cell_view.pins[bit].setdefault(key, value)
                del cell_view.pins[name]
    return cells


# LEF

def read_lef(paths):
    """Masters by name: size, and each pin's use, direction and first shape."""
    masters = {}
    for path in paths:
        master = pin = None
        in_port = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "shape": None}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif pin is not None and in_port and words[0] == "RECT" and pin["shape"] is None:
                x1, y1, x2, y2 = (float(w) for w in words[1:5])
                pin["shape"] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END":
                if pin is not None and in_port and len(words) == 1:
                    in_port = False
                elif pin is not None and len(words) == 2 and words[1] in master["pins"]:
                    pin = None
                elif len(words) == 2 and words[1] == name:
                    master = pin = None
    return masters


# DEF

DEF_PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DEF_PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
DEF_PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def def_name(name):
    return name.replace("\\", "")


class Placement:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}


def read_def(path, skip_masters=()):
    """Places of components and pins in um. Reading stops after PINS."""
    placement = Placement(path)
    section = None
    pin = None
    skip = re.compile(" (?:%s) " % "|".join(re.escape(master) for master in skip_masters)) if skip_masters else None
    with open(path) as handle:
        for line in handle:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                if skip is not None and skip.search(line):
                    continue
                match = DEF_PLACED.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    scale = placement.units
                    placement.components[def_name(name)] = (master, int(x) / scale, int(y) / scale, orient)
                elif line.lstrip().startswith("-"):
                    raise ViewError("%s: component line without a place: %s" % (path, line.strip()[:80]))
            elif section == "PINS":
                if line.startswith("END PINS"):
                    break
                match = DEF_PIN.match(line)
                if match:
                    pin = def_name(match.group(1))
                    continue
                match = DEF_PIN_PLACED.search(line)
                if match and pin is not None:
                    placement.pins.setdefault(pin, (int(match.group(1)) / placement.units, int(match.group(2)) / placement.units))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                placement.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                placement.die = tuple(n / placement.units for n in numbers[:4])
            elif line.startswith("COMPONENTS"):
                if placement.units is None:
                    raise ViewError("%s: COMPONENTS before UNITS" % path)
                section = "COMPONENTS"
            elif line.startswith("PINS"):
                section = "PINS"
    if placement.units is None or not placement.components:
        raise ViewError("%s: no units or no components read" % path)
    return placement


def place_point(size, orient, x, y, point):
    """A point of a master, in um, placed at x, y with a DEF orientation."""
    width, height = size
    px, py = point
    transforms = {
        "N": (px, py), "S": (width - px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FN": (width - px, py), "FS": (px, height - py),
        "FW": (py, px), "FE": (height - py, width - px),
    }
    if orient not in transforms:
        raise ViewError("unknown orientation %s" % orient)
    dx, dy = transforms[orient]
    return x + dx, y + dy
