#!/usr/bin/env python3
"""Print a speed grade's core clock period in ps, from its design file or its sign-off configuration."""
import argparse
import fnmatch
import json
import sys
import tomllib
from pathlib import Path


def design_period_ps(path):
    clocks = json.loads(Path(path).read_text())["clocks"]
    if not clocks or clocks[0]["port"] != "clk":
        sys.exit(f"{path}: the first clock is not clk")
    return clocks[0]["period_ns"] * 1000.0


def config_period_ps(path, mode):
    # The limits sit in an included file. The first clock entry whose name
    # matches clk and whose modes hold the mode binds, as in the sign-off.
    config = tomllib.loads(Path(path).read_text())
    modes = [entry["name"] for entry in config.get("mode", [])]
    if modes and mode not in modes:
        sys.exit(f"{path}: no mode {mode}")
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    for name in [path] + included:
        table = tomllib.loads(Path(name).read_text())
        for clock in table.get("timing", {}).get("clock", []):
            if not fnmatch.fnmatchcase("clk", clock.get("name", "")):
                continue
            if "modes" in clock and mode not in clock["modes"]:
                continue
            if "period_ns" not in clock:
                continue
            return clock["period_ns"] * 1000.0
    sys.exit(f"{path}: no limit gives the period of clk in mode {mode}")


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["design", "config"])
parser.add_argument("path")
parser.add_argument("--mode", default="func")
args = parser.parse_args()
period = design_period_ps(args.path) if args.kind == "design" else config_period_ps(args.path, args.mode)
print(f"{period:g}")
