#!/usr/bin/env python3
"""Port-group slack through the Liberty views against flat timing."""

import argparse
import re
import sys
from pathlib import Path

# (corner, check) columns of the table
COLUMNS = [("SS", "setup"), ("SS", "hold"), ("FF", "hold")]

# The SDC has set_false_path -hold from the reset pins.
UNTIMED = {("resets", "hold")}

LIMIT_PS = 5.0


def read_slacks(path):
    """Group order and {(group, check): slack or None} of one run's file."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    order = []
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("arrival "):
            continue
        match = re.fullmatch(r"slack (\S+) (setup|hold) (none|-?\d+(?:\.\d+)?)", line)
        if not match:
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        group, check, value = match.groups()
        if group not in order:
            order.append(group)
        slacks[(group, check)] = None if value == "none" else float(value)
    if not slacks:
        raise ValueError(f"{path} holds no slack")
    return order, slacks


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of flat_CORNER.txt and liberty_CORNER.txt")
    args = parser.parse_args()

    failures = []
    runs = {}
    order = []
    for corner in sorted({corner for corner, _ in COLUMNS}):
        for kind in ("liberty", "flat"):
            try:
                groups, slacks = read_slacks(args.folder / f"{kind}_{corner}.txt")
            except ValueError as error:
                failures.append(str(error))
                groups, slacks = [], {}
            runs[kind, corner] = slacks
            order += [group for group in groups if group not in order]
    if not order:
        failures.append("no port group was read")

    header = f"{'group':<12}" + "".join(f"{corner + ' ' + check:>24}" for corner, check in COLUMNS)
    subheader = f"{'':<12}" + f"{'Liberty':>10}{'flat':>7}{'diff':>7}" * len(COLUMNS)
    rows = [header, subheader]
    differing = []
    for group in order:
        row = f"{group:<12}"
        for corner, check in COLUMNS:
            liberty = runs["liberty", corner].get((group, check))
            flat = runs["flat", corner].get((group, check))
            untimed = (group, check) in UNTIMED
            if liberty is None or flat is None:
                if not (untimed and liberty is None and flat is None):
                    failures.append(f"{group} {corner} {check}: no figure (Liberty {cell(liberty)}, flat {cell(flat)})")
                row += f"{cell(liberty):>10}{cell(flat):>7}{'':>7}"
                continue
            difference = liberty - flat
            row += f"{liberty:>10.1f}{flat:>7.1f}{difference:>+7.1f}"
            if liberty < 0:
                failures.append(f"{group} {corner} {check}: Liberty slack {liberty:.1f} ps")
            if abs(difference) > LIMIT_PS:
                differing.append(f"  {group} {corner} {check}: Liberty {liberty:.1f}, flat {flat:.1f} ({difference:+.1f})")
        rows.append(row)

    print("Port-group slack in ps, Liberty view against flat timing of the final layout")
    print("\n".join(rows))
    print(f"Differing from flat by more than {LIMIT_PS:.0f} ps: {len(differing)}")
    if differing:
        print("\n".join(differing))
    for failure in failures:
        print(f"FAIL {failure}")
    print("liberty check: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
