#!/usr/bin/env python3
"""Cell counts, area and SLVT share of a synthesized netlist, from the synthesis cell report."""

import argparse
import re
import sys
from collections import defaultdict

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_usage(path):
    """{cell: (count, area)} from the report's rows of count, area and cell name."""
    usage = {}
    for line in open(path):
        match = re.fullmatch(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*", line)
        if match and match[3] != "cells":
            usage[match[3]] = (int(match[1]), float(match[2]))
    if not usage:
        sys.exit(f"{path}: no cell rows")
    return usage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this share of standard cells")
    arguments = parser.parse_args()

    usage = read_usage(arguments.report)
    by_type, by_flavour, macros = defaultdict(lambda: defaultdict(int)), defaultdict(int), {}
    flops = gates = 0
    for cell, (count, area) in usage.items():
        match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", cell)
        if not match:
            macros[cell] = (count, area)
            continue
        kind, flavour = match[1], FLAVOURS[match[2]]
        by_type[kind][flavour] += count
        by_flavour[flavour] += count
        flops += count * bool(re.match(r"(DFF|SDF)", kind))
        gates += count * kind.startswith("ICG")

    cells = sum(by_flavour.values())
    cell_area = sum(area for cell, (count, area) in usage.items() if cell not in macros)
    macro_area = sum(area for count, area in macros.values())
    slvt_pct = 100.0 * by_flavour["SLVT"] / cells

    print(f"standard cells    {cells}")
    print(f"macros            {sum(count for count, area in macros.values())}")
    print(f"cell area um2     {cell_area:.1f}")
    print(f"macro area um2    {macro_area:.1f}")
    print(f"flip-flops        {flops}")
    print(f"clock gates       {gates}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<5} cells       {by_flavour[flavour]:<8} {100.0 * by_flavour[flavour] / cells:5.1f}%")
    print()
    print(f"{'type':<16}{'LVT':>8}{'RVT':>8}{'SLVT':>8}{'all':>8}")
    for kind in sorted(by_type, key=lambda kind: -sum(by_type[kind].values())):
        counts = by_type[kind]
        print(f"{kind:<16}" + "".join(f"{counts[flavour]:>8}" for flavour in FLAVOURS.values()) + f"{sum(counts.values()):>8}")
    for cell, (count, area) in sorted(macros.items()):
        print(f"{cell:<16}{'':>24}{count:>8}")

    if arguments.max_slvt_pct is not None and slvt_pct > arguments.max_slvt_pct:
        print(f"SLVT share {slvt_pct:.1f}% is over {arguments.max_slvt_pct:g}%", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
