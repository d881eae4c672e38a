#!/usr/bin/env python3
"""SRAM clock arrival windows from revision 2's paths before hold repair."""

import argparse
import csv
import sys

# Margins of the hold edge, in ps. The slacks already hold the library's
# hold time and the clock uncertainty.
REPAIR_MARGIN = 10.0
FINAL_MARGIN = 3.0
SETUP_MARGIN = 5.0
DERATE = 0.05
# The SRAM branch beyond its common point with a launch register is taken
# as half the registers' mean insertion.
BRANCH_SHARE = 0.5

GROUPS = ("address", "write_data", "enables")


def read_table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit("sram_window: %s" % error)
    if not rows:
        sys.exit("sram_window: %s has no rows" % path)
    return rows


def number(row, field, path):
    try:
        return float(row[field])
    except (KeyError, TypeError, ValueError):
        sys.exit("sram_window: %s: no number in %s of %s" % (path, field, row))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--paths", required=True, help="sram_paths.tsv of the tree stage before hold repair")
    parser.add_argument("--bound", required=True, help="arrivals.tsv of the routed layout, tracks empty and bound")
    parser.add_argument("--table", required=True, help="reStructuredText table of the arithmetic")
    args = parser.parse_args()

    paths = {}
    for row in read_table(args.paths):
        paths[(row["sram"], row["corner"], row["group"])] = row
    bound = {}
    for row in read_table(args.bound):
        bound[(row["parasitics"], row["corner"], row["pin"])] = number(row, "late", args.bound)

    srams = sorted({key[0] for key in paths})
    if len(srams) != 18:
        sys.exit("sram_window: %s holds %d SRAMs, not 18" % (args.paths, len(srams)))

    lines = []
    table = []
    for sram in srams:
        for corner in ("ss", "ff"):
            def get(group, field):
                key = (sram, corner, group)
                if key not in paths:
                    sys.exit("sram_window: %s has no %s row for %s at %s" % (args.paths, group, sram, corner))
                return number(paths[key], field, args.paths)

            arrival = get("address", "clk_arrival")
            mean = get("address", "register_mean")
            now = arrival - mean
            hold_in = min(get(group, "hold_slack") for group in GROUPS)
            setup_in = min(get(group, "setup_slack") for group in GROUPS)
            hold_read = get("read", "hold_slack")
            setup_read = get("read", "setup_slack")
            setup_gate = get("gate_enable", "setup_slack")
            derate = DERATE * BRANCH_SHARE * mean
            pin = sram + "/clk"
            for key in (("empty", corner, pin), ("bound", corner, pin), ("empty", corner, "registers"),
                        ("bound", corner, "registers")):
                if key not in bound:
                    sys.exit("sram_window: %s has no %s arrival of %s at %s" % (args.bound, key[0], key[2], corner))
            coupling = (bound[("bound", corner, pin)] - bound[("empty", corner, pin)]) \
                - (bound[("bound", corner, "registers")] - bound[("empty", corner, "registers")])
            coupling = max(coupling, 0.0)

            late = now + min(hold_in - REPAIR_MARGIN - FINAL_MARGIN - derate - coupling,
                             setup_read - SETUP_MARGIN - derate)
            early = now - min(setup_in - SETUP_MARGIN - derate, setup_gate - SETUP_MARGIN - derate,
                              hold_read - REPAIR_MARGIN - FINAL_MARGIN - derate)
            if early > late:
                sys.exit("sram_window: %s has no window at %s (%.1f to %.1f ps)" % (sram, corner, early, late))
            lines.append("%s\t%s\t%s\t%.1f\t%.1f" % (args.config, sram, corner, early, late))
            table.append((sram, corner, now, hold_in, derate, coupling, setup_in, setup_gate, hold_read, setup_read,
                          early, late))

    with open(args.table, "w") as out:
        out.write(".. list-table:: %s, ps against the registers' mean clock arrival\n" % args.config)
        out.write("   :header-rows: 1\n\n")
        header = ("SRAM", "Corner", "Arrival now", "Hold in", "Derate", "Coupling", "Setup in", "Gate setup",
                  "Read hold", "Read setup", "Window early", "Window late")
        out.write("   * - " + "\n     - ".join(header) + "\n")
        for row in table:
            cells = [row[0], row[1]] + ["%.1f" % value for value in row[2:]]
            out.write("   * - " + "\n     - ".join(cells) + "\n")

    print("\n".join(lines))


if __name__ == "__main__":
    main()
