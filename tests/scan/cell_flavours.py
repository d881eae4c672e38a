#!/usr/bin/env python3
"""Writes LVT and SLVT cell modules that wrap the kit's RVT simulation models."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="RVT cell models")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The LVT and SLVT cells share the RVT cells' function and pins, and the
    # kit ships models of the RVT cells only.
    cells = {}
    for path in args.models:
        text = open(path).read()
        for name, ports, body in re.findall(r"^module (\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule",
                                            text, re.S | re.M):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports = [p.strip() for p in ports.split(",") if p.strip()]
            if set(ports) != set(directions):
                print("cell_flavours: cannot read the ports of %s" % name, file=sys.stderr)
                return 1
            cells[name] = [(port, directions[port]) for port in ports]
    if not cells:
        print("cell_flavours: no cell models found", file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        for flavour in ("L", "SL"):
            for name, ports in sorted(cells.items()):
                if ports:
                    out.write("module %s_ASAP7_75t_%s (%s);\n" % (name, flavour, ", ".join(p for p, d in ports)))
                else:
                    out.write("module %s_ASAP7_75t_%s;\n" % (name, flavour))
                for port, direction in ports:
                    out.write("  %s %s;\n" % (direction, port))
                connections = ", ".join(".%s(%s)" % (p, p) for p, d in ports)
                out.write("  %s_ASAP7_75t_R base (%s);\nendmodule\n\n" % (name, connections))
    print("%d cells in two flavours" % len(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
