#!/usr/bin/env python3
# Netlist patch of a functional ECO on a released layout

import argparse
import fnmatch
import json
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np

import views
from cells import CellError, Library
from circuit import Circuit, RandomSources, fixed_nets, row_hashes, simulate, source_keys, weights
from report import write_report


class PatchError(Exception):
    pass


def read_settings(path):
    """Plain 'set name value' lines of the layout settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def endpoints(circuit, inserted):
    """Endpoint nets by (instance, pin): register data and asynchronous
    pins, clock gate enables, macro inputs, and ("PIN", port) for outputs."""
    found = {}
    for cell, master in enumerate(circuit.masters):
        name = circuit.names[cell]
        pins = circuit.pins[cell]
        if master.kind == "flop":
            for pin in [master.data_pin] + master.async_pins:
                found[(name, pin)] = pins.get(pin, 0)
        elif master.kind == "gate":
            found[(name, master.enable_pin)] = pins.get(master.enable_pin, 0)
        elif master.kind == "blackbox":
            for pin in master.inputs:
                if pin not in master.clock_pins:
                    found[(name, pin)] = pins.get(pin, 0)
    for port in circuit.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            found[("PIN", port)] = circuit.net_id[port]
    return found


def endpoint_name(key):
    return "port %s" % key[1] if key[0] == "PIN" else "%s/%s" % key


def clock_source(circuit, cell):
    """The clock port behind a register or clock gate, the clock gates on
    the way, and whether the clock arrives inverted."""
    master = circuit.masters[cell]
    net = circuit.pins[cell].get(master.clock_pins[0], 0) if master.clock_pins else 0
    gates = []
    inverted = False
    while True:
        source = circuit.driver.get(net)
        if net == 0 or source is None:
            return ("open", tuple(gates), inverted)
        cell, pin = source
        if cell < 0:
            return (pin, tuple(gates), inverted)
        master = circuit.masters[cell]
        if master.kind == "gate":
            gates.append(circuit.names[cell])
            net = circuit.pins[cell].get(master.gate_clock, 0)
        elif master.single is not None:
            inverted ^= master.single == "inverter"
            net = circuit.pins[cell][master.inputs[0]]
        else:
            return ("cell " + circuit.names[cell], tuple(gates), inverted)


def fan_in(circuit, net):
    """Nets and combinational cells behind a net, back to registers,
    macros, clock gates and ports."""
    nets = set()
    cells = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in nets or net == 0:
            continue
        nets.add(net)
        source = circuit.driver.get(net)
        if source is None or source[0] < 0:
            continue
        cell = source[0]
        if circuit.masters[cell].kind != "comb" or cell in cells:
            continue
        cells.add(cell)
        stack.extend(circuit.pins[cell][pin] for pin in circuit.masters[cell].inputs)
    return nets, cells


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Places:
    """Places in um of the released layout's cells, macro pins and ports."""

    def __init__(self, placement, library):
        self.placement = placement
        self.library = library
        die = placement.die
        self.center = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

    def cell(self, name, pin=None):
        found = self.placement.components.get(name)
        if found is None:
            raise PatchError("%s is not placed in %s" % (name, self.placement.path))
        master, x, y, orient = found
        lef = self.library.lef.get(master)
        if lef is None or lef["size"] is None:
            raise PatchError("master %s has no size in the LEF" % master)
        point = (lef["size"][0] / 2, lef["size"][1] / 2)

        # A macro's pins lie far from its centre, so they go by the LEF shape.
        shape = lef["pins"].get(pin, {}).get("shape") if pin is not None else None
        if shape is not None and max(lef["size"]) > 10:
            point = shape
        return views.place_point(lef["size"], orient, x, y, point)

    def port(self, name):
        found = self.placement.pins.get(name)
        if found is None:
            raise PatchError("port %s is not placed in %s" % (name, self.placement.path))
        return found

    def end(self, circuit, end):
        cell, pin = end
        if cell < 0:
            return self.port(pin) if pin in self.placement.pins else None
        return self.cell(circuit.names[cell], pin)


class Patch:
    def __init__(self, args):
        self.args = args
        self.began = time.time()
        self.eco = args.eco
        settings = read_settings(args.settings)
        for key in ("scan_flop_from", "scan_flop_to", "plain_flops", "max_wire_length"):
            if key not in settings:
                raise PatchError("%s gives no %s" % (args.settings, key))
        self.settings = settings
        self.wire_limit = float(settings["max_wire_length"])
        self.holds = {}
        for item in args.hold:
            match = re.fullmatch(r"(\w+)=([01])", item)
            if not match:
                raise PatchError("cannot read the held port %r, which must be PORT=0 or PORT=1" % item)
            self.holds[match.group(1)] = int(match.group(2))
        if args.patterns <= 0 or args.patterns % 64:
            raise PatchError("the pattern count must be a positive multiple of 64")

    def read(self):
        args = self.args
        self.library = Library(args.liberty, args.lef)
        self.start = Circuit(views.read_verilog(args.start), self.library)
        self.synth = Circuit(views.read_verilog(args.synth), self.library)
        self.released_names = set(views.read_verilog(args.released_synth).instances)
        physical = [name for name, lef in self.library.lef.items()
                    if all(pin["use"] in ("POWER", "GROUND") for pin in lef["pins"].values())]
        self.places = Places(views.read_def(args.start_def, skip_masters=physical), self.library)
        for port in self.holds:
            if port not in self.start.inputs or port not in self.synth.inputs:
                raise PatchError("held port %s is not an input of both netlists" % port)
        for circuit in (self.start, self.synth):
            undriven = circuit.undriven()
            if undriven:
                raise PatchError("%s: %d nets have loads but no driver, such as %s" % (
                    circuit.path, len(undriven), circuit.net_names[undriven[0]]))
        self.read_time = time.time() - self.began

    def compare(self):
        start, synth = self.start, self.synth
        self.supports = {}
        self.sources = RandomSources(source_keys(start) + source_keys(synth), self.args.patterns // 64, self.args.seed)
        self.start_signature, self.start_held = simulate(start, self.sources, self.holds)
        self.synth_signature, self.synth_held = simulate(synth, self.sources, self.holds)
        self.start_hash = row_hashes(self.start_signature)
        self.synth_hash = row_hashes(self.synth_signature)
        self.start_fixed = fixed_nets(start)
        self.synth_fixed = fixed_nets(synth)

        # A signature with few ones or few zeros tells little: a wide AND can
        # look constant. Such nets are never cut, unless a tie cell drives
        # them in both netlists.
        minority = self.args.patterns // 128
        self.start_weight = weights(self.start_signature)
        self.synth_weight = weights(self.synth_signature)
        self.start_telling = (self.start_weight >= minority) & (self.start_weight <= self.args.patterns - minority)
        self.synth_telling = (self.synth_weight >= minority) & (self.synth_weight <= self.args.patterns - minority)
        self.by_hash = defaultdict(list)
        for net in start.driver:
            if net != 0:
                self.by_hash[int(self.start_hash[net])].append(net)
        self.synth_by_hash = defaultdict(list)
        for net in synth.driver:
            if net != 0:
                self.synth_by_hash[int(self.synth_hash[net])].append(net)

        self.start_ends = endpoints(start, self.args.inserted_output)
        self.synth_ends = endpoints(synth, self.args.inserted_output)
        self.new_registers = sorted(name for name, master in zip(synth.names, synth.masters)
                                    if master.kind == "flop" and name not in start.cell_id)
        missing = sorted(set(self.start_ends) - set(self.synth_ends))
        if missing:
            raise PatchError("%d endpoints of the released netlist are not in the patched one, such as %s" % (
                len(missing), endpoint_name(missing[0])))
        unmatched = sorted(key for key in self.synth_ends
                           if key not in self.start_ends and key[0] not in self.new_registers)
        if unmatched:
            raise PatchError("%d endpoints of the patched netlist are new but not on new registers, such as %s" % (
                len(unmatched), endpoint_name(unmatched[0])))
        self.changed = []
        for key in sorted(self.synth_ends):
            if key[0] in self.new_registers or not np.array_equal(
                    self.synth_signature[self.synth_ends[key]], self.start_signature[self.start_ends[key]]):
                self.changed.append(key)
        self.weak = sorted(key for key, net in self.synth_ends.items()
                           if key not in self.changed and not self.synth_telling[net] and not self.synth_fixed[net])

        # The patch changes data pins only, so every register and clock gate
        # must hang on the same clock and gates in both netlists.
        for cell, master in enumerate(synth.masters):
            name = synth.names[cell]
            if master.kind in ("flop", "gate") and name in start.cell_id:
                ours = clock_source(synth, cell)
                theirs = clock_source(start, start.cell_id[name])
                if ours != theirs:
                    raise PatchError("%s is clocked from %s in the patched netlist and from %s in the released one" % (
                        name, ours, theirs))

    def equal_nets(self, net):
        """Released nets with the function of a net of the patched netlist.

        A held input port, whose signature is constant, is matched by name
        alone. A net that a held test port reaches matches only such a net, and
        the other way round, because otherwise a constant of the patched
        logic could be taken from scan_en, which is 0 only in functional use.
        """
        if not self.synth_telling[net] and not self.synth_fixed[net]:
            source, pin = self.synth.driver[net]
            if source < 0 and pin in self.start.inputs:
                return [self.start.net_id[pin]]
            return []
        return [candidate for candidate in self.by_hash.get(int(self.synth_hash[net]), [])
                if self.start_held[candidate] == self.synth_held[net]
                and self.start_fixed[candidate] == self.synth_fixed[net]
                and np.array_equal(self.start_signature[candidate], self.synth_signature[net])
                and self.support(self.start, candidate) <= self.support(self.synth, net)]

    def support(self, circuit, net):
        """Registers, ports and macro or clock gate outputs that a net's logic
        reads. A released net that reads a source which the patched net
        doesn't is not cut, however equal the two simulate: the patch for
        release 1.0 once took a net that also read the register interface's
        state, which equal simulations hid and the equivalence proof found."""
        memo = self.supports.setdefault(id(circuit), {})
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            source = circuit.driver.get(current)
            if source is None:
                memo[current] = frozenset(["open " + circuit.net_names[current]])
                continue
            cell, pin = source
            if cell < 0:
                memo[current] = frozenset() if pin in self.holds or pin.startswith("1'b") else frozenset(["port " + pin])
                continue
            master = circuit.masters[cell]
            if master.kind == "flop":
                memo[current] = frozenset(["register " + circuit.names[cell]])
                continue
            if master.kind != "comb":
                memo[current] = frozenset(["output %s/%s" % (circuit.names[cell], pin)])
                continue
            inputs = [circuit.pins[cell][input_pin] for input_pin in master.inputs]
            if expanded:
                memo[current] = frozenset().union(*(memo[other] for other in inputs))
            else:
                stack.append((current, True))
                stack.extend((other, False) for other in inputs if other not in memo)
        return memo[net]

    def has_equal(self, net):
        """Whether a released net has an equal in the patched netlist, by
        the same rules."""
        if not self.start_telling[net] and not self.start_fixed[net]:
            return False
        return any(self.synth_held[other] == self.start_held[net]
                   and self.synth_fixed[other] == self.start_fixed[net]
                   and np.array_equal(self.synth_signature[other], self.start_signature[net])
                   for other in self.synth_by_hash.get(int(self.start_hash[net]), []))

    def cones(self):
        """Copy gates of the patched netlist back from each changed endpoint
        until a net has an equal in the released netlist."""
        synth = self.synth
        self.old_cone = {key: fan_in(self.start, self.start_ends[key]) if key in self.start_ends else (set(), set())
                         for key in self.changed}
        self.copied = {}
        self.served = defaultdict(set)
        self.cuts = defaultdict(set)
        self.register_outputs = {}
        self.candidates = {}
        for key in self.changed:
            visited = set()
            stack = [self.synth_ends[key]]
            while stack:
                net = stack.pop()
                if net in visited:
                    continue
                visited.add(net)
                if net == 0:
                    raise PatchError("the cone of %s in the patched netlist has an open pin" % endpoint_name(key))
                if net not in self.candidates:
                    self.candidates[net] = self.equal_nets(net)
                if self.candidates[net]:
                    self.cuts[net].add(key)
                    continue
                cell, pin = synth.driver[net]
                if cell >= 0 and synth.names[cell] in self.new_registers:
                    self.register_outputs[net] = synth.names[cell]
                    continue
                if cell < 0 or synth.masters[cell].kind != "comb":
                    raise PatchError("net %s in the cone of %s has no equal in the released netlist and comes from %s" % (
                        synth.net_names[net], endpoint_name(key), synth.describe((cell, pin))))
                self.copied.setdefault(cell, len(self.copied))
                self.served[cell].add(key)
                stack.extend(synth.pins[cell][input_pin] for input_pin in synth.masters[cell].inputs)

    def locate(self):
        """Places of the changed endpoints. A new register is taken to sit
        among the released endpoints that its output reaches."""
        start, synth, places = self.start, self.synth, self.places
        self.end_place = {}
        for key in self.changed:
            if key[0] == "PIN":
                self.end_place[key] = places.port(key[1])
            elif key in self.start_ends:
                self.end_place[key] = places.cell(key[0], key[1])
        self.register_place = {}
        self.register_basis = {}
        self.register_reach = {}
        for name in self.new_registers:
            cell = synth.cell_id[name]
            reached = set()
            seen = set()
            stack = [synth.pins[cell][pin] for pin in synth.masters[cell].outputs if pin in synth.pins[cell]]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in synth.loads.get(net, []):
                    key = ("PIN", pin) if load < 0 else (synth.names[load], pin)
                    if load >= 0 and synth.masters[load].kind == "comb":
                        stack.extend(synth.pins[load][out] for out in synth.masters[load].outputs if out in synth.pins[load])
                    elif key in self.start_ends:
                        reached.add(key)
            self.register_reach[name] = sorted(reached)
            if reached:
                self.register_place[name] = mean([self.end_place.get(k) or (
                    places.port(k[1]) if k[0] == "PIN" else places.cell(k[0], k[1])) for k in sorted(reached)])
                self.register_basis[name] = "mean of the %d released endpoints that its output reaches" % len(reached)
            else:
                self.register_place[name] = places.center
                self.register_basis[name] = "core centre, as its output reaches no released endpoint"
        for key in self.changed:
            self.end_place.setdefault(key, self.register_place.get(key[0]))
        self.net_points = {}

    def points(self, net):
        if net not in self.net_points:
            ends = list(self.start.loads.get(net, []))
            if net in self.start.driver:
                ends.append(self.start.driver[net])
            places = (self.places.end(self.start, end) for end in ends)
            self.net_points[net] = [place for place in places if place is not None]
        return self.net_points[net]

    def reach(self, net, keys):
        """Shortest distance from a released net's pins to the endpoints."""
        points = self.points(net)
        if not points:
            return float("inf")
        return min(distance(point, self.end_place[key]) for point in points for key in keys)

    def choose(self):
        """Among equal released nets, take one that fed the old cone of an
        endpoint it serves, then the one with a pin nearest to them."""
        self.chosen = {}
        for net in sorted(self.cuts, key=lambda n: self.synth.net_names[n]):
            candidates = self.candidates[net]
            keys = sorted(self.cuts[net])
            pool = [c for c in candidates if any(c in self.old_cone[k][0] for k in keys)] or candidates
            self.chosen[net] = min(pool, key=lambda c: (self.reach(c, keys), self.start.net_names[c]))

    def net_name(self, net):
        if net in self.chosen:
            return self.start.net_names[self.chosen[net]]
        if net not in self.new_nets:
            self.new_nets[net] = "%s_net_%d" % (self.eco, len(self.new_nets) + 1)
        return self.new_nets[net]

    def near(self, pins, keys):
        """Released instances that drive a new cell's inputs or take its output."""
        names = set()
        for net in pins.values():
            if net in self.chosen:
                driver = self.start.driver.get(self.chosen[net])
                if driver is not None and driver[0] >= 0:
                    names.add(self.start.names[driver[0]])
        names.update(key[0] for key in keys if key[0] != "PIN" and key in self.start_ends)
        return sorted(names)

    def build(self):
        start, synth = self.start, self.synth
        self.new_nets = {}
        roots = defaultdict(list)
        for key in self.changed:
            roots[self.synth_ends[key]].append(key)
        needed = set(roots)
        for cell in self.copied:
            needed.update(synth.pins[cell][pin] for pin in synth.masters[cell].inputs)
        for name in self.new_registers:
            cell = synth.cell_id[name]
            master = synth.masters[cell]
            needed.update(synth.pins[cell][pin] for pin in [master.data_pin] + master.async_pins)

        # copies of gates
        self.added = []
        self.cell_name = {}
        for cell in sorted(self.copied, key=self.copied.get):
            master = synth.masters[cell]
            name = "%s_%d" % (self.eco, len(self.cell_name) + 1)
            self.cell_name[cell] = name
            pins = {pin: synth.pins[cell][pin] for pin in master.inputs}
            drives = []
            for pin in master.outputs:
                net = synth.pins[cell].get(pin, 0)
                if net in needed and net not in self.chosen:
                    pins[pin] = net
                    drives.extend(roots.get(net, []))
            keys = sorted(self.served[cell])
            self.added.append({
                "name": name, "master": master.name,
                "pins": {pin: self.net_name(net) for pin, net in pins.items()},
                "near": self.near(pins, drives),
                "copies": synth.names[cell], "serves": [endpoint_name(k) for k in keys]})

        # New registers become the scan flop of equal drive, clocked from the
        # leaf net of the nearest released register on the same clock.
        flop_from = re.compile(self.settings["scan_flop_from"])
        plain = re.compile(self.settings["plain_flops"])
        domains = defaultdict(list)
        for cell, master in enumerate(start.masters):
            if master.kind == "flop":
                domains[clock_source(start, cell)].append(cell)
        self.scan = []
        self.clock_choice = {}
        for name in self.new_registers:
            cell = synth.cell_id[name]
            master = synth.masters[cell]
            if flop_from.match(master.name):
                new_master = flop_from.sub(self.settings["scan_flop_to"], master.name)
                self.library.master(new_master)
                self.scan.append(name)
            elif plain.match(master.name):
                new_master = master.name
            else:
                raise PatchError("new register %s is a %s, which has no scan twin" % (name, master.name))
            domain = clock_source(synth, cell)
            neighbours = domains.get(domain)
            if not neighbours:
                raise PatchError("no released register is clocked like new register %s (%s)" % (name, domain))
            place = self.register_place[name]
            nearest = min(neighbours, key=lambda c: (distance(self.places.cell(start.names[c]), place), start.names[c]))
            leaf = start.pins[nearest][start.masters[nearest].clock_pins[0]]
            self.clock_choice[name] = {
                "register": start.names[nearest], "net": start.net_names[leaf], "root": domain[0],
                "gates": list(domain[1]), "distance": distance(self.places.cell(start.names[nearest]), place)}
            data = {pin: synth.pins[cell][pin] for pin in [master.data_pin] + master.async_pins}
            pins = {master.clock_pins[0]: start.net_names[leaf]}
            pins.update({pin: self.net_name(net) for pin, net in data.items()})
            for pin in master.outputs:
                if synth.pins[cell].get(pin) in self.register_outputs:
                    pins[pin] = self.net_name(synth.pins[cell][pin])
            near = set(self.near(data, [])) | {start.names[nearest]}
            near.update(key[0] for key in self.register_reach[name] if key[0] != "PIN")
            self.added.append({
                "name": name, "master": new_master, "pins": pins, "near": sorted(near),
                "copies": name, "serves": [endpoint_name((name, master.data_pin))]})

        # released endpoints onto their new cones
        self.connect = []
        for key in self.changed:
            if key in self.start_ends:
                self.connect.append({"inst": key[0], "pin": key[1], "net": self.net_name(self.synth_ends[key])})

    def sweep(self):
        """Once the endpoints leave their old nets, every released
        combinational cell that drives nothing goes, repeatedly."""
        start = self.start
        load_count = {net: len(loads) for net, loads in start.loads.items()}
        used = [name for item in self.added for pin, name in item["pins"].items()
                if pin not in self.library.master(item["master"]).outputs]
        used += [item["net"] for item in self.connect]
        for name in used:
            if name in start.net_id:
                net = start.net_id[name]
                load_count[net] = load_count.get(net, 0) + 1
        work = []
        for key in self.changed:
            net = self.start_ends.get(key, 0)
            if net:
                load_count[net] -= 1
                work.append(net)
        self.removed = {}
        while work:
            net = work.pop()
            source = start.driver.get(net)
            if load_count.get(net, 0) > 0 or source is None or source[0] < 0:
                continue
            cell = source[0]
            master = start.masters[cell]
            if cell in self.removed or master.kind != "comb":
                continue
            outputs = [start.pins[cell][pin] for pin in master.outputs if pin in start.pins[cell]]
            if any(load_count.get(out, 0) > 0 for out in outputs):
                continue
            self.removed[cell] = len(self.removed)
            for pin in master.inputs:
                load_count[start.pins[cell][pin]] -= 1
                work.append(start.pins[cell][pin])

        # The patch must keep every buffer that the flow added on a function
        # that the patched netlist still has, such as a repeater of a long hop.
        self.remove = []
        self.refused = []
        for cell in sorted(self.removed, key=self.removed.get):
            name = start.names[cell]
            master = start.masters[cell]
            if name in self.released_names:
                origin = "synthesized gate"
            elif master.single is not None:
                origin = "flow buffer"
            else:
                origin = "flow cell"
            cones = [key for key in self.changed if cell in self.old_cone[key][1]]
            self.remove.append({"name": name, "master": master.name, "from": origin,
                                "endpoint": endpoint_name(cones[0]) if cones else ""})
            if origin == "flow buffer" and self.has_equal(start.pins[cell][master.inputs[0]]):
                self.refused.append((name, master.name, start.net_names[start.pins[cell][master.inputs[0]]]))

    def verify(self):
        """Every new net has one driver and a load, and every pin an existing
        or new net."""
        drivers = Counter()
        loads = Counter()
        for item in self.added:
            master = self.library.master(item["master"])
            for pin, net in item["pins"].items():
                if pin not in master.inputs and pin not in master.outputs:
                    raise PatchError("new cell %s has no pin %s on master %s" % (item["name"], pin, master.name))
                if pin in master.outputs:
                    drivers[net] += 1
                else:
                    loads[net] += 1
        for item in self.connect:
            loads[item["net"]] += 1
        for net in self.new_nets.values():
            if drivers[net] != 1 or loads[net] == 0:
                raise PatchError("new net %s has %d drivers and %d loads" % (net, drivers[net], loads[net]))
        for net in list(drivers) + list(loads):
            if net not in self.new_nets.values() and net not in self.start.net_id:
                raise PatchError("net %s is neither new nor in the released netlist" % net)
            if net in self.start.net_id and drivers[net]:
                raise PatchError("released net %s would get a second driver" % net)

    def confirm(self):
        """Apply the patch to the released netlist and simulate it again.
        Every endpoint must then equal the patched synthesized netlist."""
        released = self.start.netlist
        patched = views.Netlist(released.path + ", patched")
        patched.module = released.module
        patched.ports = dict(released.ports)
        patched.vectors = released.vectors
        removed = {item["name"] for item in self.remove}
        for name, pins in released.instances.items():
            if name not in removed and self.library.master(released.masters[name]).kind != "physical":
                patched.instances[name] = {pin: list(bits) for pin, bits in pins.items()}
                patched.masters[name] = released.masters[name]
        for item in self.added:
            patched.instances[item["name"]] = {pin: [net] for pin, net in item["pins"].items()}
            patched.masters[item["name"]] = item["master"]

        # An output port takes the name of its new net, and its old net a
        # name of its own.
        renamed = {}
        for item in self.connect:
            if item["inst"] == "PIN":
                renamed[item["pin"]] = "%s_old_%s" % (self.eco, item["pin"])
                renamed[item["net"]] = item["pin"]
                continue
            pins = patched.instances[item["inst"]]
            master = self.library.master(patched.masters[item["inst"]])
            for pin, bits in pins.items():
                pin_bits = master.pin_bits(pin)
                if item["pin"] in pin_bits and len(bits) == len(pin_bits):
                    bits[pin_bits.index(item["pin"])] = item["net"]
                    break
            else:
                pins[item["pin"]] = [item["net"]]
        if renamed:
            for pins in patched.instances.values():
                for bits in pins.values():
                    bits[:] = [renamed.get(bit, bit) for bit in bits]

        circuit = Circuit(patched, self.library)
        if circuit.undriven():
            raise PatchError("the patched netlist leaves net %s without a driver" % circuit.net_names[circuit.undriven()[0]])
        signature, _ = simulate(circuit, self.sources, self.holds)
        ends = endpoints(circuit, self.args.inserted_output)
        differ = sorted(key for key, net in self.synth_ends.items()
                        if key not in ends or not np.array_equal(signature[ends[key]], self.synth_signature[net]))
        if differ or set(ends) != set(self.synth_ends):
            example = differ[0] if differ else sorted(set(ends) ^ set(self.synth_ends))[0]
            raise PatchError("the patched netlist differs from the synthesized one at %d endpoints, such as %s" % (
                len(differ), endpoint_name(example)))
        self.confirmed = len(ends)

    def long_wires(self):
        """Wires over the limit that the chosen nets would need, with each
        new cell taken to sit at the endpoints it serves."""
        found = []
        for net, candidate in self.chosen.items():
            keys = sorted(self.cuts[net])
            length = self.reach(candidate, keys)
            if length > self.wire_limit:
                found.append((self.start.net_names[candidate], length, ", ".join(endpoint_name(k) for k in keys)))
        for name, choice in self.clock_choice.items():
            if choice["distance"] > self.wire_limit:
                found.append((choice["net"], choice["distance"], "clock of %s" % name))
        for net, name in self.register_outputs.items():
            users = set()
            for load, _ in self.synth.loads.get(net, []):
                users.update(self.served.get(load, ()))
            users.update(key for key in self.changed if self.synth_ends[key] == net)
            length = max((distance(self.register_place[name], self.end_place[k]) for k in users), default=0.0)
            if length > self.wire_limit:
                found.append((self.net_name(net), length, "output of new register %s" % name))
        return found

    def run(self):
        self.read()
        self.compare()
        self.cones()
        self.locate()
        self.choose()
        self.build()
        self.sweep()
        self.verify()
        self.confirm()
        self.elapsed = time.time() - self.began
        self.counts = [
            ("changed endpoints", len(self.changed)),
            ("new registers", len(self.new_registers)),
            ("cells added", len(self.added)),
            ("cells removed", len(self.remove)),
            ("nets created", len(self.new_nets)),
            ("pins reconnected", len(self.connect)),
        ]
        with open(self.args.report, "w") as handle:
            handle.write(write_report(self))
        if self.refused:
            for name, master, net in self.refused:
                print("flow buffer %s (%s) would be removed, and its input %s has an equal in the patched netlist" % (
                    name, master, net))
            print("FAIL the patch would remove %d flow buffers on unchanged functions; no patch written" % len(self.refused))
            return 1
        patch = {"eco": self.eco, "start": self.args.start, "synth": self.args.synth,
                 "remove": self.remove,
                 "nets": sorted(self.new_nets.values(), key=lambda n: int(n.rsplit("_", 1)[1])),
                 "add": self.added, "connect": self.connect, "scan": self.scan}
        with open(self.args.json, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
        print("report %s, %.0f s" % (self.args.report, self.elapsed))
        for label, value in self.counts:
            print("%s: %d" % (label, value))
        return 0


def main():
    parser = argparse.ArgumentParser(description="netlist patch of a functional ECO")
    parser.add_argument("--start", required=True, help="final netlist of the released layout")
    parser.add_argument("--start-def", required=True, help="final DEF of the released layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--released-synth", required=True, help="synthesized netlist of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="layout settings with the scan flop names")
    parser.add_argument("--eco", default="eco1")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held in functional use, as PORT=0")
    parser.add_argument("--inserted-output", nargs="*", default=[],
                        help="outputs that scan insertion drives, left out of the comparison")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return Patch(args).run()
    except (PatchError, CellError, views.ViewError) as error:
        print("FAIL %s" % error)
        return 1
    except OSError as error:
        print("FAIL cannot read %s: %s" % (error.filename, error.strerror))
        return 1


if __name__ == "__main__":
    sys.exit(main())
