#!/usr/bin/env python3
"""Print a speed grade's core clock period in ps, from its design file or its sign-off configuration."""
import argparse
import json
import sys
import tomllib
from pathlib import Path


def design_period_ps(path):
    clocks = json.loads(Path(path).read_text())["clocks"]
    if not clocks or clocks[0]["port"] != "clk":
        sys.exit(f"{path}: the first clock is not clk")
    return clocks[0]["period_ns"] * 1000.0


def config_period_ps(path):
    # The limits sit in an included file, which names the clock periods.
    config = tomllib.loads(Path(path).read_text())
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    for name in [path] + included:
        table = tomllib.loads(Path(name).read_text())
        for clock in table.get("timing", {}).get("clock", []):
            if clock.get("name") == "clk":
                return clock["period_ns"] * 1000.0
    sys.exit(f"{path}: no limit names the clock clk")


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["design", "config"])
parser.add_argument("path")
args = parser.parse_args()
period = design_period_ps(args.path) if args.kind == "design" else config_period_ps(args.path)
print(f"{period:g}")
