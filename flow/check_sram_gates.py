#!/usr/bin/env python3
"""Check that every SRAM macro of a netlist is clocked by its own clock gate.

Every macro's clk pin must be driven, through clock buffers alone, by a
clock gate whose enable (ENA) comes from the same net as the macro's ce_in,
where either may pass through non-inverting buffer and delay cells on the
way, or both through inverters, as many on each side modulo two. The gate's test enable (SE) is reported and must not be tied high.

The netlist is a flat structural Verilog netlist, as synthesis and the
layout write it; the cells' pin directions come from the kit's LEF files.
Anything the parser can't read stops the check: an unknown statement or
expression, a cell that no LEF defines, a macro with no clk or ce_in net,
and a net on a traced path with no driver or with more than one.

Prints one line per macro and a summary line, and exits 1 unless every
macro passes.
"""
import argparse
import re
import sys
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_2048x39")
FLAVOUR = r"_ASAP7_75t_(R|L|SL)"
# The kit's clock buffers, and the non-inverting cells that the layout puts
# on enables: the same buffers and the hold buffers. The kit has no other
# delay cell.
CLOCK_BUFFER = re.compile(r"BUFx[0-9]+f?" + FLAVOUR)
ENABLE_BUFFER = re.compile(r"(BUFx[0-9]+f?|HB[1-4]xp67)" + FLAVOUR)
CLOCK_GATE = re.compile(r"ICGx[0-9]+(p[0-9]+)?(DC)?" + FLAVOUR)
# Repair may copy the inverter that drives both ENA and ce_in, so the two
# may also meet behind inverters, as long as each side passes the same
# number of them modulo two.
INVERTER = re.compile(r"INV(x[0-9]+|xp[0-9]+)" + FLAVOUR)
ENABLE_OR_INVERTER = re.compile(ENABLE_BUFFER.pattern + "|" + INVERTER.pattern)
TIE_HIGH = re.compile(r"TIEHIx1" + FLAVOUR)
TIE_LOW = re.compile(r"TIELOx1" + FLAVOUR)


class NetlistError(Exception):
    pass


# LEF: pin directions of the cells and macros


def read_lef(path, cells):
    section = None
    macro = None
    pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if section == "properties":
            if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                section = None
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            section = "properties"
        elif words[0] == "MACRO" and macro is None and len(words) == 2:
            macro = words[1]
            cells[macro] = {}
        elif macro is not None and words[0] == "PIN" and pin is None and len(words) == 2:
            pin = words[1]
        elif pin is not None and words[0] == "DIRECTION":
            base = re.sub(r"\[[0-9]+\]$", "", pin)
            cells[macro][base] = words[1].upper()
        elif words[0] == "END" and len(words) == 2:
            if pin is not None and words[1] == pin:
                pin = None
            elif macro is not None and words[1] == macro:
                macro = None


# Verilog: a flat structural netlist

TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<attribute>\(\*.*?\*\))
      | (?P<directive>`[^\n]*)
      | (?P<escaped>\\\S+)
      | (?P<number>[0-9]*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
      | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
      | (?P<symbol>[()\[\]{}:;,.#=])
      | (?P<other>.)""",
    re.VERBOSE | re.DOTALL,
)


def tokenize(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment", "attribute"):
            pass
        elif kind == "directive":
            if not value.startswith("`timescale"):
                raise NetlistError(f"line {line}: unknown directive {value.strip()}")
        elif kind == "other":
            raise NetlistError(f"line {line}: unknown character {value!r}")
        elif kind == "escaped":
            yield ("name", value[1:], line)
        else:
            yield (kind, value, line)
        if kind in ("space", "comment", "attribute"):
            line += value.count("\n")


def constant_bits(text, line):
    match = re.fullmatch(r"([0-9]*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width, value = 32, int(text.replace("_", ""))
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"line {line}: unknown constant {text}")
        bits = bin(int(digits))[2:]
    else:
        per = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * per
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(per)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}  # name -> (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bits]}, line)
        self.assigns = []  # (lhs bits, rhs bits, line)


class Parser:
    def __init__(self, tokens):
        self.tokens = iter(tokens)
        self.ahead = []
        self.line = 0

    def peek(self, offset=0):
        while len(self.ahead) <= offset:
            token = next(self.tokens, None)
            if token is None:
                token = ("end", "", self.line)
            self.line = token[2]
            self.ahead.append(token)
        return self.ahead[offset]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            want = value if value is not None else kind
            raise NetlistError(f"line {token[2]}: expected {want}, found {token[1] or 'the end'!r}")
        self.ahead.pop(0)
        return token

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.peek()
            if token[1] != "module":
                raise NetlistError(f"line {token[2]}: unknown statement at {token[1]!r}, outside a module")
            module = self.module()
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined twice")
            modules[module.name] = module
        if not modules:
            raise NetlistError("no module")
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "#":
            raise NetlistError(f"line {self.peek()[2]}: module parameters are not read")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take(kind="name")
                if token[1] in ("input", "output", "inout", "wire"):
                    raise NetlistError(f"line {token[2]}: ports declared in the module header are not read")
                module.ports.append(token[1])
                if self.peek()[1] == ",":
                    self.take(",")
                elif self.peek()[1] != ")":
                    raise NetlistError(f"line {self.peek()[2]}: unknown port list at {self.peek()[1]!r}")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[0] == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if token[0] != "name":
                raise NetlistError(f"line {token[2]}: unknown statement at {word!r}")
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif word in ("reg", "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "always",
                          "initial", "generate", "function", "task", "specify", "defparam", "genvar", "integer"):
                raise NetlistError(f"line {token[2]}: unknown statement '{word}'")
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire" and kind != "wire":
            self.take()
        if self.peek()[1] in ("signed", "reg"):
            raise NetlistError(f"line {self.peek()[2]}: unknown declaration '{kind} {self.peek()[1]}'")
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            if span is not None:
                if name in module.ranges and module.ranges[name] != span:
                    raise NetlistError(f"{name} is declared with two ranges")
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bits_of(self, module, name, line, select=None):
        span = module.ranges.get(name)
        if select is None:
            if span is None:
                return [name]
            msb, lsb = span
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        high, low = select
        if span is None:
            raise NetlistError(f"line {line}: {name} is selected but declared without a range")
        msb, lsb = span
        for index in (high, low):
            if not min(msb, lsb) <= index <= max(msb, lsb):
                raise NetlistError(f"line {line}: {name}[{index}] is outside its range [{msb}:{lsb}]")
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[1] == "{" or (self.peek()[0] == "number" and self.peek(1)[1] == "{"):
                    if self.peek()[0] == "number":
                        raise NetlistError(f"line {self.peek()[2]}: replications are not read")
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1], token[2])
        if token[0] == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take(kind="number")[1])
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take(kind="number")[1])
                self.take("]")
                return self.bits_of(module, token[1], token[2], (high, low))
            return self.bits_of(module, token[1], token[2])
        raise NetlistError(f"line {token[2]}: unknown expression at {token[1]!r}")

    def assign(self, module):
        line = self.take("assign")[2]
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            if self.peek()[1] not in (",", ";"):
                raise NetlistError(f"line {self.peek()[2]}: unknown assign expression at {self.peek()[1]!r}")
            if len(lhs) != len(rhs):
                raise NetlistError(f"line {line}: assign of {len(rhs)} bits to {len(lhs)} bits")
            module.assigns.append((lhs, rhs, line))
            if self.take()[1] == ";":
                return

    def instance(self, module):
        _, cell, line = self.take(kind="name")
        if self.peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters of the instance of {cell} are not read")
        while True:
            name = self.take(kind="name")[1]
            if self.peek()[1] == "[":
                raise NetlistError(f"line {line}: instance arrays are not read")
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    raise NetlistError(f"line {self.peek()[2]}: {name} connects a pin by position")
                self.take(".")
                pin = self.take(kind="name")[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if pin in pins:
                    raise NetlistError(f"line {line}: {name} connects pin {pin} twice")
                pins[pin] = bits
                if self.peek()[1] == ",":
                    self.take(",")
                elif self.peek()[1] != ")":
                    raise NetlistError(f"line {self.peek()[2]}: unknown connection at {self.peek()[1]!r}")
            self.take(")")
            module.instances.append((cell, name, pins, line))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return


# Drivers and traces


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = {}  # instance -> (cell, pins)
        self.drivers = {}  # bit -> list of drivers
        for name in module.ports:
            if name not in module.directions:
                raise NetlistError(f"port {name} of {module.name} has no direction")
        for name, direction in module.directions.items():
            if name not in module.ports:
                raise NetlistError(f"{name} is declared {direction} but is no port of {module.name}")
            if direction == "input":
                for bit in self.expand(name):
                    self.add(bit, ("port", name))
        for cell, name, pins, line in module.instances:
            if cell not in cells:
                raise NetlistError(f"line {line}: no LEF defines {cell}, the cell of {name}")
            if name in self.cells:
                raise NetlistError(f"line {line}: two instances are named {name}")
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                direction = cells[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"line {line}: {cell} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    for index, bit in enumerate(bits):
                        if not bit.startswith("1'b"):
                            self.add(bit, ("cell", name, cell, pin))
        for lhs, rhs, line in module.assigns:
            for target, source in zip(lhs, rhs):
                if target.startswith("1'b"):
                    raise NetlistError(f"line {line}: assign to a constant")
                self.add(target, ("const", source) if source.startswith("1'b") else ("assign", source))

    def expand(self, name):
        span = self.module.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def add(self, bit, driver):
        self.drivers.setdefault(bit, []).append(driver)

    def driver(self, bit):
        drivers = self.drivers.get(bit, [])
        if not drivers:
            raise NetlistError(f"net {bit} has no driver")
        if len(drivers) > 1:
            raise NetlistError(f"net {bit} has {len(drivers)} drivers: {', '.join(describe(d) for d in drivers)}")
        return drivers[0]

    def input_of(self, name, cell, pins, cells):
        inputs = [pin for pin in pins if cells[cell].get(pin) == "INPUT"]
        if len(inputs) != 1 or len(pins[inputs[0]]) != 1:
            raise NetlistError(f"{name} ({cell}) has no single input pin")
        return pins[inputs[0]][0]

    def trace(self, bit, through, cells):
        """The nets from bit back to the first driver that is no cell of the
        kind through, with the cells passed on the way."""
        nets = [bit]
        passed = []
        while True:
            if bit.startswith("1'b"):
                return nets, passed, ("const", bit)
            driver = self.driver(bit)
            if driver[0] == "assign":
                bit = driver[1]
            elif driver[0] == "cell" and through.fullmatch(driver[2]):
                passed.append(f"{driver[1]} ({driver[2]})")
                bit = self.input_of(driver[1], driver[2], self.cells[driver[1]][1], cells)
            else:
                return nets, passed, driver
            if bit in nets:
                raise NetlistError(f"net {bit} is in a loop of buffers")
            nets.append(bit)


def describe(driver):
    if driver[0] == "port":
        return f"the port {driver[1]}"
    if driver[0] == "cell":
        return f"{driver[1]} ({driver[2]}) pin {driver[3]}"
    if driver[0] == "const":
        return f"the constant {driver[1]}"
    return f"the net {driver[1]}"


def parity_trace(design, cells, bit):
    """Each net from bit back through buffers and inverters, with the
    number of inverters passed modulo two and the cells passed."""
    seen = {}
    passed = []
    inverted = 0
    while True:
        seen.setdefault((bit, inverted), list(passed))
        if bit.startswith("1'b"):
            return seen
        driver = design.driver(bit)
        if driver[0] == "assign":
            bit = driver[1]
        elif driver[0] == "cell" and ENABLE_OR_INVERTER.fullmatch(driver[2]):
            passed.append(f"{driver[1]} ({driver[2]})")
            if INVERTER.fullmatch(driver[2]):
                inverted ^= 1
            bit = design.input_of(driver[1], driver[2], design.cells[driver[1]][1], cells)
        else:
            return seen
        if (bit, inverted) in seen or len(passed) > 64:
            raise NetlistError(f"net {bit} is in a loop of buffers and inverters")


def meet_behind_inverters(design, cells, enable, ce_in):
    """The first net that both traces reach with the same parity, and the
    cells that each passed to reach it."""
    enable_trace = parity_trace(design, cells, enable)
    ce_trace = parity_trace(design, cells, ce_in)
    for key, enable_passed in enable_trace.items():
        if key in ce_trace:
            return key[0], enable_passed, ce_trace[key]
    return None, [], []


def buffers(passed):
    return f"{len(passed)} ({', '.join(passed)})" if passed else "0"


def check_macro(design, cells, name, cell, pins):
    """Returns the macro's line and whether it passes."""
    try:
        return check_macro_paths(design, cells, name, cell, pins)
    except NetlistError as error:
        raise NetlistError(f"{name}: {error}") from None


def check_macro_paths(design, cells, name, cell, pins):
    problems = []
    for pin in ("clk", "ce_in"):
        if len(pins.get(pin, [])) != 1 or pins[pin][0].startswith("1'b"):
            raise NetlistError(f"the macro {name} ({cell}) has no {pin} net")
    clk = pins["clk"][0]
    ce_in = pins["ce_in"][0]

    clock_nets, clock_buffers, source = design.trace(clk, CLOCK_BUFFER, cells)
    if source[0] != "cell" or not CLOCK_GATE.fullmatch(source[2]) or source[3] != "GCLK":
        problems.append(f"clk pin driven by {describe(source)} through {buffers(clock_buffers)} clock buffers, "
                        f"not by a clock gate")
        ce_nets, ce_passed, ce_source = design.trace(ce_in, ENABLE_BUFFER, cells)
        return (f"FAIL {name}: {'; '.join(problems)}; ce_in {ce_in} from {ce_nets[-1]} "
                f"({describe(ce_source)}) through {buffers(ce_passed)}"), False

    gate = source[1]
    gate_cell, gate_pins = design.cells[gate]
    for pin in ("ENA", "SE", "CLK"):
        if len(gate_pins.get(pin, [])) != 1:
            raise NetlistError(f"the clock gate {gate} ({gate_cell}) has no {pin} net")
    enable_nets, enable_passed, enable_source = design.trace(gate_pins["ENA"][0], ENABLE_BUFFER, cells)
    ce_nets, ce_passed, ce_source = design.trace(ce_in, ENABLE_BUFFER, cells)
    common = next((net for net in enable_nets if net in ce_nets), None)
    if common is not None:
        enable_passed = enable_passed[:enable_nets.index(common)]
        ce_passed = ce_passed[:ce_nets.index(common)]
    else:
        common, enable_passed, ce_passed = meet_behind_inverters(design, cells, gate_pins["ENA"][0], ce_in)
    if common is None:
        problems.append(f"ENA {gate_pins['ENA'][0]} comes from {enable_nets[-1]} ({describe(enable_source)}), "
                        f"ce_in {ce_in} from {ce_nets[-1]} ({describe(ce_source)}), no common net")
        common_text = "none"
    else:
        driver = design.drivers.get(common, [None])[0] if not common.startswith("1'b") else ("const", common)
        common_text = f"{common} ({describe(driver)})"
        if common.startswith("1'b") or (driver is not None and driver[0] == "const"):
            problems.append(f"ENA and ce_in are the constant {common}")

    # the test enable, which must not hold the gate open
    se = gate_pins["SE"][0]
    if se.startswith("1'b"):
        se_text = f"the constant {se}"
        high = se == "1'b1"
    elif not design.drivers.get(se):
        se_text = f"{se}, undriven"
        high = False
    else:
        se_nets, se_passed, se_source = design.trace(se, ENABLE_BUFFER, cells)
        se_text = f"{se_nets[-1]} ({describe(se_source)})"
        high = (se_source[0] == "const" and se_source[1] == "1'b1") or (
            se_source[0] == "cell" and TIE_HIGH.fullmatch(se_source[2]) is not None)
    if high:
        problems.append(f"the test enable SE is tied high ({se_text})")

    line = (f"{name}: gate {gate} ({gate_cell}), clock buffers {buffers(clock_buffers)}, "
            f"enable and ce_in from {common_text}, ENA through {buffers(enable_passed)}, "
            f"ce_in through {buffers(ce_passed)}, SE {se_text}")
    if problems:
        return f"FAIL {line}: {'; '.join(problems)}", False
    return f"ok   {line}", True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--top", help="the module to check, by default the only one")
    parser.add_argument("--macros", nargs="+", default=list(MACROS), help="cell names of the SRAM macros")
    parser.add_argument("--expect", type=int, default=18, help="number of macros the netlist must hold")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lef:
            read_lef(path, cells)
        for macro in args.macros:
            if macro not in cells:
                raise NetlistError(f"no LEF defines the macro {macro}")
        modules = Parser(tokenize(Path(args.netlist).read_text())).modules()
        if args.top is None:
            if len(modules) != 1:
                raise NetlistError(f"{len(modules)} modules and no --top")
            module = next(iter(modules.values()))
        elif args.top in modules:
            module = modules[args.top]
        else:
            raise NetlistError(f"no module {args.top}")
        design = Design(module, cells)
        macros = sorted((name, cell, pins) for name, (cell, pins) in design.cells.items() if cell in args.macros)
        results = [check_macro(design, cells, name, cell, pins) for name, cell, pins in macros]
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {args.netlist}: {error}")
        print("sram gates failed: the netlist could not be read")
        return 1

    for line, _ in results:
        print(line)
    passed = sum(1 for _, ok in results if ok)
    gates = {line.split(" gate ", 1)[1].split(" ", 1)[0] for line, ok in results if " gate " in line}
    status = passed == len(results) == args.expect
    if len(results) != args.expect:
        print(f"FAIL {args.netlist}: {len(results)} macros, {args.expect} expected")
    print(f"sram gates {'passed' if status else 'failed'}: {passed} of {len(results)} macros clocked by a gate on "
          f"their ce_in ({len(gates)} gates), {len(results) - passed} failing, in {args.netlist} ({module.name}, "
          f"{len(design.cells)} instances)")
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
