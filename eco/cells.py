# Cell masters from Liberty and LEF: kinds, pins and compiled functions

import re

import numpy as np

import views


class CellError(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CellError("cannot read the function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in "!(01" or token[0].isalpha() or token[0] == "_")

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CellError("unbalanced brackets in %r" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise CellError("cannot read the function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise CellError("unexpected %r in the function %r" % (peek(), text))
    return tree


def tree_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def compile_function(tree, variables):
    """A function of (zero, one, *inputs) on uint64 arrays."""
    names = {name: "v%d" % i for i, name in enumerate(variables)}

    def emit(node):
        if node[0] == "var":
            return names[node[1]]
        if node[0] == "const":
            return "one" if node[1] else "zero"
        if node[0] == "not":
            return "(~%s)" % emit(node[1])
        operator = {"and": "&", "or": "|", "xor": "^"}[node[0]]
        return "(%s %s %s)" % (emit(node[1]), operator, emit(node[2]))

    arguments = ", ".join(["zero", "one"] + [names[name] for name in variables])
    return eval("lambda %s: %s" % (arguments, emit(tree)))


def truth_table(function, count):
    """Outputs of function over every input combination, as a tuple of words."""
    rows = 1 << count
    words = max(1, rows // 64)
    row = np.arange(words * 64, dtype=np.uint64).reshape(words, 64)
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    inputs = []
    for i in range(count):
        bits = (row >> np.uint64(i)) & np.uint64(1)
        inputs.append((bits * weights).sum(axis=1, dtype=np.uint64).reshape(1, words))
    zero = np.zeros((1, words), np.uint64)
    result = function(zero, ~zero, *inputs)
    if rows < 64:
        result = result & np.uint64((1 << rows) - 1)
    return tuple(int(w) for w in result.ravel())


class Master:
    """One cell master as the patch sees it.

    kind is comb, flop, gate (integrated clock gate), blackbox (a macro
    without functions) or physical (no signal pins).
    """

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.functions = {}
        self.buses = {}
        self.single = None
        self.polarity = 0
        self.data_pin = None
        self.async_pins = []
        self.state_functions = {}
        self.enable_pin = None
        self.gate_clock = None
        self.gate_output = None

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])


class Library:
    def __init__(self, liberty_paths, lef_paths):
        self.liberty = views.read_liberty(liberty_paths)
        self.lef = views.read_lef(lef_paths)
        self.masters = {}

    def master(self, name):
        if name not in self.masters:
            self.masters[name] = self.build(name)
        return self.masters[name]

    def build(self, name):
        cell = self.liberty.get(name)
        if cell is None:
            lef = self.lef.get(name)
            if lef is None:
                raise CellError("master %s is in neither the Liberty nor the LEF" % name)
            signals = [pin for pin, view in lef["pins"].items() if view["use"] not in ("POWER", "GROUND")]
            if signals:
                raise CellError("master %s has signal pins (%s) but no Liberty view" % (name, ", ".join(signals[:4])))
            return Master(name, "physical")

        groups = {group["kind"] for group in cell.groups}
        pins = cell.pins
        inputs = [pin for pin, view in pins.items() if view.get("direction") == "input"]
        outputs = [pin for pin, view in pins.items() if view.get("direction") == "output"]
        odd = [pin for pin, view in pins.items() if view.get("direction") not in ("input", "output", "internal")]
        if odd:
            raise CellError("master %s has pins of direction %s" % (name, pins[odd[0]].get("direction")))

        if "clock_gating_integrated_cell" in cell.attributes:
            master = Master(name, "gate")
            for pin, view in pins.items():
                if view.get("clock_gate_enable_pin") == "true":
                    master.enable_pin = pin
                elif view.get("clock_gate_clock_pin") == "true":
                    master.gate_clock = pin
                elif view.get("clock_gate_out_pin") == "true":
                    master.gate_output = pin
            if None in (master.enable_pin, master.gate_clock, master.gate_output):
                raise CellError("clock gate %s lacks an enable, clock or output pin" % name)
            master.clock_pins = [master.gate_clock]
        elif groups == {"ff"} and len(cell.groups) == 1:
            master = self.flop(name, cell, inputs, outputs)
        elif groups:
            raise CellError("master %s has %s groups, which the patch does not model" % (name, ", ".join(sorted(groups))))
        elif outputs and all("function" in pins[pin] for pin in outputs):
            master = Master(name, "comb")
            for pin in outputs:
                tree = parse_function(pins[pin]["function"])
                variables = tree_variables(tree)
                unknown = [v for v in variables if v not in inputs]
                if unknown:
                    raise CellError("function of %s/%s names %s, not an input" % (name, pin, unknown[0]))
                master.functions[pin] = (variables, compile_function(tree, variables))
            if len(inputs) == 1 and len(outputs) == 1:
                variables, function = master.functions[outputs[0]]
                table = truth_table(function, 1) if variables else None
                master.single = {(2,): "buffer", (1,): "inverter"}.get(table)
        elif outputs and not any("function" in pins[pin] for pin in outputs):
            master = Master(name, "blackbox")
        else:
            raise CellError("master %s has outputs with and without functions" % name)

        master.inputs = inputs
        master.outputs = outputs
        if master.kind != "gate":
            master.clock_pins = [pin for pin in inputs if pins[pin].get("clock") == "true"]
        master.buses = dict(cell.buses)
        return master

    def flop(self, name, cell, inputs, outputs):
        master = Master(name, "flop")
        group = cell.groups[0]
        if len(group["variables"]) != 2 or "next_state" not in group or "clocked_on" not in group:
            raise CellError("flop %s has no state variables, next state or clock" % name)
        state, complement = group["variables"]
        clock = tree_variables(parse_function(group["clocked_on"]))
        if len(clock) != 1:
            raise CellError("flop %s is clocked on %s" % (name, group["clocked_on"]))

        # data pin, and the next state's polarity with any scan enable low
        tree = parse_function(group["next_state"])
        variables = tree_variables(tree)
        data = [v for v in variables if v not in ("SE", "SI")]
        if data != ["D"] or not all(v in inputs for v in variables):
            raise CellError("flop %s has a next state %r, which the patch does not model" % (name, group["next_state"]))
        function = compile_function(tree, variables)
        held = [("SE", 0)] if "SE" in variables else []
        table = truth_table(function, len(variables))
        rows = [r for r in range(1 << len(variables))
                if all(((r >> variables.index(pin)) & 1) == value for pin, value in held)]
        follows = {(table[r // 64] >> (r % 64)) & 1 == (r >> variables.index("D")) & 1 for r in rows}
        if len(follows) != 1:
            raise CellError("next state of flop %s does not follow D with SE low" % name)
        master.polarity = 0 if follows.pop() else 1
        master.data_pin = "D"

        for key in ("clear", "preset"):
            if key in group:
                for pin in tree_variables(parse_function(group[key])):
                    if pin not in inputs:
                        raise CellError("%s of flop %s names %s" % (key, name, pin))
                    if pin not in master.async_pins:
                        master.async_pins.append(pin)

        for pin in outputs:
            text = cell.pins[pin].get("function")
            if text is None:
                raise CellError("output %s of flop %s has no function" % (pin, name))
            tree = parse_function(text)
            names = tree_variables(tree)
            if not set(names) <= {state, complement}:
                raise CellError("output %s of flop %s is %r" % (pin, name, text))
            master.state_functions[pin] = compile_function(tree, [state, complement])
        master.clock_pins = clock
        return master
