# A flat netlist bound to its cell masters, and its random simulation

from collections import defaultdict

import numpy as np

from cells import CellError


class Circuit:
    """Cells, nets, drivers and loads of one netlist.

    Net 0 stands for an open pin. A driver or load is (cell, pin), with
    cell -1 for a port.
    """

    def __init__(self, netlist, library):
        self.path = netlist.path
        self.netlist = netlist
        self.net_names = ["<open>"]
        self.net_id = {}
        self.names = []
        self.masters = []
        self.pins = []
        self.cell_id = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []

        for port, direction in netlist.ports.items():
            net = self.net(port)
            if direction == "input":
                self.driver[net] = (-1, port)
                self.inputs.append(port)
            elif direction == "output":
                self.loads[net].append((-1, port))
                self.outputs.append(port)
            else:
                raise CellError("%s: port %s is %s, which the patch does not model" % (self.path, port, direction))

        for name, connections in netlist.instances.items():
            master = library.master(netlist.masters[name])
            if master.kind == "physical":
                if any(connections.values()):
                    raise CellError("%s: %s (%s) has no signal pins but is connected" % (self.path, name, master.name))
                continue
            index = len(self.names)
            self.cell_id[name] = index
            self.names.append(name)
            self.masters.append(master)
            pins = {}
            for pin, bits in connections.items():
                pin_bits = master.pin_bits(pin)
                if not bits:
                    continue
                if len(bits) != len(pin_bits):
                    raise CellError("%s: %s pin %s has %d bits, %s has %d" % (
                        self.path, name, pin, len(bits), master.name, len(pin_bits)))
                for pin_bit, bit in zip(pin_bits, bits):
                    if pin_bit in master.inputs:
                        net = self.net(bit)
                        self.loads[net].append((index, pin_bit))
                    elif pin_bit in master.outputs:
                        net = self.net(bit)
                        if net in self.driver:
                            raise CellError("%s: net %s has two drivers, %s and %s" % (
                                self.path, bit, self.describe(self.driver[net]), name))
                        self.driver[net] = (index, pin_bit)
                    else:
                        raise CellError("%s: %s has no pin %s on master %s" % (self.path, name, pin_bit, master.name))
                    pins[pin_bit] = net
            self.pins.append(pins)

        for value in (0, 1):
            name = "1'b%d" % value
            if name in self.net_id:
                self.driver[self.net_id[name]] = (-1, name)

    def net(self, name):
        net = self.net_id.get(name)
        if net is None:
            net = len(self.net_names)
            self.net_id[name] = net
            self.net_names.append(name)
        return net

    def describe(self, end):
        cell, pin = end
        if cell < 0:
            return "port %s" % pin
        return "%s/%s" % (self.names[cell], pin)

    def undriven(self):
        return [net for net in self.loads if net not in self.driver and net != 0]

    def levels(self):
        """Combinational cells grouped by (level, master), in order."""
        comb = [i for i, master in enumerate(self.masters) if master.kind == "comb"]
        waiting = {}
        users = defaultdict(list)
        for cell in comb:
            count = 0
            for pin in self.masters[cell].inputs:
                net = self.pins[cell].get(pin, 0)
                if net == 0:
                    raise CellError("%s: input %s of %s is open" % (self.path, pin, self.names[cell]))
                source = self.driver.get(net)
                if source is not None and source[0] >= 0 and self.masters[source[0]].kind == "comb":
                    users[source[0]].append(cell)
                    count += 1
            waiting[cell] = count
        level = {}
        ready = [cell for cell in comb if waiting[cell] == 0]
        for cell in ready:
            level[cell] = 0
        position = 0
        while position < len(ready):
            cell = ready[position]
            position += 1
            for user in users[cell]:
                level[user] = max(level.get(user, 0), level[cell] + 1)
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(ready) != len(comb):
            stuck = [self.names[c] for c in comb if waiting[c] > 0][:5]
            raise CellError("%s: combinational loop through %s" % (self.path, ", ".join(stuck)))
        groups = defaultdict(list)
        for cell in comb:
            groups[(level[cell], self.masters[cell].name)].append(cell)
        return [groups[key] for key in sorted(groups)]


def source_keys(circuit):
    """Names of the random inputs: ports, register states, clock gate and macro outputs."""
    keys = []
    for port in circuit.inputs:
        keys.append("port " + port)
    for cell, master in enumerate(circuit.masters):
        name = circuit.names[cell]
        if master.kind == "flop":
            keys.append("register " + name)
        elif master.kind in ("gate", "blackbox"):
            for pin in master.outputs:
                keys.append("output %s/%s" % (name, pin))
    for net in circuit.undriven():
        keys.append("open " + circuit.net_names[net])
    return keys


class RandomSources:
    """One random row per source name, the same in every netlist.

    Half of the 64-pattern words are uniform. The others set each bit with
    a probability of 1/8, 7/8, 1/32 or 31/32, so that a wide AND or OR of
    sources (such as "every valid bit clear") also takes its rare value.
    """

    BIASES = [None, None, None, None, ("and", 3), ("or", 3), ("and", 5), ("or", 5)]

    def __init__(self, keys, words, seed):
        self.keys = sorted(set(keys))
        self.row = {key: i for i, key in enumerate(self.keys)}
        generator = np.random.default_rng(seed)

        def uniform():
            return np.frombuffer(generator.bytes(len(self.keys) * 8), dtype=np.uint64)

        values = np.zeros((len(self.keys), words), np.uint64)
        for word in range(words):
            column = uniform()
            bias = self.BIASES[word % len(self.BIASES)]
            if bias is not None:
                operation, count = bias
                for _ in range(count - 1):
                    column = column & uniform() if operation == "and" else column | uniform()
            values[:, word] = column
        self.values = values
        self.words = words

    def __getitem__(self, key):
        return self.values[self.row[key]]


def simulate(circuit, sources, holds):
    """Signature of every net, and whether a held port reaches it.

    holds maps input ports to their constant value in functional mode.
    """
    words = sources.words
    count = len(circuit.net_names)
    signature = np.zeros((count, words), np.uint64)
    held = np.zeros(count, bool)
    ones = ~np.uint64(0)

    for port in circuit.inputs:
        net = circuit.net_id[port]
        if port in holds:
            signature[net] = ones if holds[port] else 0
            held[net] = True
        else:
            signature[net] = sources["port " + port]
    if "1'b1" in circuit.net_id:
        signature[circuit.net_id["1'b1"]] = ones
    for net in circuit.undriven():
        signature[net] = sources["open " + circuit.net_names[net]]

    # sources inside: register states, clock gate and macro outputs
    for cell, master in enumerate(circuit.masters):
        name = circuit.names[cell]
        pins = circuit.pins[cell]
        if master.kind == "flop":
            state = sources["register " + name]
            if master.polarity:
                state = ~state
            for pin, function in master.state_functions.items():
                if pin in pins:
                    signature[pins[pin]] = function(None, None, state, ~state)
        elif master.kind in ("gate", "blackbox"):
            for pin in master.outputs:
                if pin in pins:
                    signature[pins[pin]] = sources["output %s/%s" % (name, pin)]

    # combinational cells, one level and master at a time
    for group in circuit.levels():
        master = circuit.masters[group[0]]
        zero = np.zeros((len(group), words), np.uint64)
        one = ~zero
        columns = {pin: np.array([circuit.pins[c][pin] for c in group]) for pin in master.inputs}
        reached = np.zeros(len(group), bool)
        for pin in master.inputs:
            reached |= held[columns[pin]]
        for pin, (variables, function) in master.functions.items():
            outputs = np.array([circuit.pins[c].get(pin, 0) for c in group])
            signature[outputs] = function(zero, one, *[signature[columns[v]] for v in variables])
            held[outputs] = reached
    signature[0] = 0
    held[0] = False
    return signature, held


def fixed_nets(circuit):
    """Nets that are constant by structure: tie cells and constant bits."""
    fixed = np.zeros(len(circuit.net_names), bool)
    for cell, master in enumerate(circuit.masters):
        if master.kind == "comb" and not master.inputs:
            for pin in master.outputs:
                fixed[circuit.pins[cell].get(pin, 0)] = True
    for name in ("1'b0", "1'b1"):
        if name in circuit.net_id:
            fixed[circuit.net_id[name]] = True
    fixed[0] = False
    return fixed


def weights(signature):
    """Number of ones in each signature."""
    return np.unpackbits(signature.view(np.uint8), axis=1).sum(axis=1)


def row_hashes(signature):
    """A 64-bit hash of each row, for finding equal signatures."""
    generator = np.random.default_rng(0x5EED)
    multipliers = np.frombuffer(generator.bytes(signature.shape[1] * 8), dtype=np.uint64) | np.uint64(1)
    with np.errstate(over="ignore"):
        mixed = signature * multipliers
        mixed ^= mixed >> np.uint64(29)
        return mixed.sum(axis=1, dtype=np.uint64)
