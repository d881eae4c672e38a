#!/usr/bin/env python3
"""Worst setup and hold slack of each path class, from a sign-off run's timing tables."""
import argparse
import re
import sys
from pathlib import Path

UNITS = [
    ("ray multipliers", r"u_tri\.u_ray\."),
    ("reciprocal multipliers", r"u_tri\.u_recip\."),
    ("dot product multipliers", r"u_tri\.u_dot\."),
    ("scale multipliers", r"u_tri\.u_scale\."),
    ("plane fetch", r"u_tri\.u_(fetch|plane)\."),
    ("grid interpolation", r"u_tri\.(u_cell|gen_grid)"),
    ("other triangulation", r"u_tri\."),
    ("accumulate", r"u_accum\."),
    ("ridge detectors", r"u_ridge"),
    ("peak queue", r"u_queue\."),
    ("ingest", r"u_ingest\."),
    ("AXI4-Lite and tables", r"u_(axil|cfg)"),
    ("resets", r"u_(core|axil)_reset\."),
]
MACRO_PIN = re.compile(r"/(rd_out|addr_in|wd_in|we_in|ce_in|w_mask_in)(\[|$)")


def read_table(path):
    if not path.is_file():
        sys.exit(f"FAIL {path} is missing")
    clocks = {}
    slacks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            if len(fields) < 7:
                sys.exit(f"FAIL {path}: cannot read '{line}'")
            slacks.append((fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not slacks:
        sys.exit(f"FAIL {path} holds no slack")
    return clocks, slacks


def classify(kind, end, start, clocks):
    if kind.startswith("output") or "/" not in start:
        return "ports"
    start_cell = start.rsplit("/", 1)[0]
    end_cell = end.rsplit("/", 1)[0]
    if start_cell in clocks and end_cell in clocks and clocks[start_cell] != clocks[end_cell]:
        return "crossings between clk and axil_clk"
    if MACRO_PIN.search(start):
        return "SRAM read return"
    if MACRO_PIN.search(end):
        return "plane fetch" if "u_plane" in end else "bank and table buses into the SRAMs"
    for name, pattern in UNITS:
        if re.match(pattern, end):
            return name
    return "other"


parser = argparse.ArgumentParser()
parser.add_argument("timing", type=Path, help="the timing folder of a sign-off run")
parser.add_argument("--mode", default="func")
args = parser.parse_args()

worst = {}
for corner, check in (("SS", "setup"), ("FF", "hold")):
    clocks, slacks = read_table(args.timing / args.mode / corner / "sta.tsv")
    for kind, slack, end, start in slacks:
        if not kind.endswith(check):
            continue
        name = classify(kind, end, start, clocks)
        entry = worst.setdefault(name, {})
        if check not in entry or slack < entry[check][0]:
            entry[check] = (slack, end, start)

print(f"{'class':40s} {'setup SS':>9s} {'hold FF':>9s}  worst setup endpoint")
for name, entry in sorted(worst.items(), key=lambda item: item[1].get("setup", (1e9,))[0]):
    setup = entry.get("setup")
    hold = entry.get("hold")
    print(f"{name:40s} {setup[0] if setup else float('nan'):9.1f} {hold[0] if hold else float('nan'):9.1f}  "
          f"{setup[1] if setup else '-'}")
