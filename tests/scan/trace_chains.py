#!/usr/bin/env python3
"""Traces each scan chain of a flat netlist from scan_in through SI and QN to scan_out."""

import argparse
import os
import re
import sys
from collections import defaultdict

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow")
sys.path.insert(0, FLOW)
from check_floorplan import config_value, read_settings  # noqa: E402

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
PIN = re.compile(r"\s*,?\s*\.(\w+)\s*\(")


class NetlistError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def split_connections(body):
    """Pin connections of an instance, .PIN(NET), with escaped names kept whole."""
    connections = []
    position = 0
    while position < len(body):
        match = PIN.match(body, position)
        if not match:
            if body[position:].strip(" \t\n,") == "":
                break
            raise NetlistError("cannot read the pin list at: %s" % body[position:position + 60])
        pin = match.group(1)
        position = match.end()
        depth = 1
        start = position
        while depth:
            if position >= len(body):
                raise NetlistError("unclosed pin %s" % pin)
            char = body[position]
            if char == "\\":
                while position < len(body) and not body[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        connections.append((pin, body[start:position - 1].strip()))
    return connections


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise NetlistError("no module %s" % top)
    body = match.group(1)

    masters = {}
    pins = defaultdict(list)
    alias = {}
    statements = body.split(";")
    header = statements.pop(0)
    if not re.match(r"\s*\(.*\)\s*$", header, re.S):
        raise NetlistError("cannot read the port list of %s" % top)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if re.match(r"(input|output|inout|wire|supply0|supply1)\b", statement):
            continue
        assign = re.match(r"assign\s+(%s(?:\s*\[\d+\])?)\s*=\s*(%s(?:\s*\[\d+\])?|\d+'b[01])$"
                          % (IDENTIFIER, IDENTIFIER), statement)
        if assign:
            alias[net_name(assign.group(1)).replace(" ", "")] = net_name(assign.group(2)).replace(" ", "")
            continue
        instance = re.match(r"(%s)\s+(%s)\s*\((.*)\)$" % (IDENTIFIER, IDENTIFIER), statement, re.S)
        if not instance:
            raise NetlistError("cannot read: %s" % statement[:80])
        master, name, connections = instance.groups()
        name = net_name(name)
        if name in masters:
            raise NetlistError("instance %s appears twice" % name)
        masters[name] = master
        for pin, net in split_connections(connections):
            if net.startswith("{") or net == "":
                continue
            pins[net_name(net).replace(" ", "")].append((name, pin))
    return masters, pins, alias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tce")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", required=True, help="bench arguments to write")
    parser.add_argument("--order", help="file to write each chain's flops to, in shift order")
    parser.add_argument("--settings", default=os.path.join(FLOW, "settings.tcl"),
                        help="layout settings, which name the spare cells")
    args = parser.parse_args()

    try:
        masters, pins, alias = read_netlist(args.netlist, args.top)
        settings = read_settings(args.settings)
        spare_prefix = settings["spare_prefix"] if config_value(settings["spare_cells"]) == "1" else None
    except (OSError, NetlistError, KeyError, ValueError) as error:
        print("trace_chains: cannot run: %s" % error)
        return 1

    # One net for each group of names that assign statements join
    def root(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    joined = defaultdict(set)
    for net in set(pins) | set(alias) | set(alias.values()):
        joined[root(net)].add(net)

    def pins_on(net):
        return [pin for name in joined[root(net)] for pin in pins.get(name, [])]

    outputs = {}
    for net, connected in pins.items():
        for inst, pin in connected:
            if pin in ("Y", "QN"):
                outputs[(inst, pin)] = net

    problems = []
    lengths = []
    inversions = []
    orders = []
    stitched = {}
    for chain in range(args.chains):
        net = "scan_in[%d]" % chain
        end = root("scan_out[%d]" % chain)
        flops = []
        inverted = 0
        while True:
            # the repeater tree from this net to the next scan input
            found = []
            end_flips = None
            todo = [(net, 0)]
            while todo:
                current, flips = todo.pop()
                if root(current) == end:
                    end_flips = flips
                for inst, pin in pins_on(current):
                    master = masters[inst]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        found.append((inst, flips))
                    elif pin == "A" and REPEATER.match(master):
                        following = outputs.get((inst, "Y"))
                        if following is None:
                            problems.append("chain %d: %s drives nothing" % (chain, inst))
                        else:
                            todo.append((following, flips + bool(INVERTER.match(master))))
            if not found and end_flips is not None:
                inverted += end_flips
                if not flops:
                    problems.append("chain %d has no flops" % chain)
                break
            if len(found) != 1:
                problems.append("chain %d: net %s after %d flops feeds %d scan inputs%s"
                                % (chain, net, len(flops), len(found), "" if found else ", not scan_out"))
                flops = []
                break
            flop, flips = found[0]
            if flop in stitched:
                problems.append("chain %d: %s is on chain %d already" % (chain, flop, stitched[flop]))
                flops = []
                break
            stitched[flop] = chain
            flops.append(flop)
            inverted += flips + 1
            net = outputs.get((flop, "QN"))
            if net is None:
                problems.append("chain %d: %s has no QN net" % (chain, flop))
                flops = []
                break
        lengths.append(len(flops))
        inversions.append(inverted % 2)
        orders.append(flops)

    # Spare flops stay off the chains, with their scan pins tied.
    scan_flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    spare_flops = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    scan_flops -= spare_flops
    unstitched = sorted(scan_flops - set(stitched))
    if unstitched:
        problems.append("%d scan flops on no chain, such as %s" % (len(unstitched), unstitched[0]))
    for flop in sorted(spare_flops & set(stitched)):
        problems.append("spare flop %s is on chain %d" % (flop, stitched[flop]))
    if not scan_flops:
        problems.append("no scan flops in %s" % args.netlist)

    print("%-6s %6s %-9s %s" % ("chain", "flops", "inverts", "first and last flop"))
    for chain, flops in enumerate(orders):
        if flops:
            print("%-6d %6d %-9s %s ... %s" % (chain, len(flops), "yes" if inversions[chain] else "no", flops[0], flops[-1]))
    print("%d scan flops, %d on chains%s" % (len(scan_flops), len(stitched),
                                              ", %d spare flops apart" % len(spare_flops) if spare_prefix else ""))
    if problems:
        for problem in problems[:20]:
            print("FAIL " + problem)
        return 1

    with open(args.plusargs, "w") as out:
        for chain in range(args.chains):
            out.write("+chain_length_%d=%d +chain_inverts_%d=%d\n" % (chain, lengths[chain], chain, inversions[chain]))
    if args.order:
        with open(args.order, "w") as out:
            for chain, flops in enumerate(orders):
                out.write("chain %d\n" % chain)
                out.write("".join("  %s\n" % flop for flop in flops))
    return 0


if __name__ == "__main__":
    sys.exit(main())
