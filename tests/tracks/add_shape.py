#!/usr/bin/env python3
"""Copies a GDS with one more M7 wire, for a test of the reserved-track check."""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from check_tracks import gds_layers  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--x-nm", type=int, required=True, help="centre of the wire")
    parser.add_argument("--width-nm", type=int, default=32)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    layer, datatype = gds_layers(args.layer_properties)["drawing"]
    nm = 1 / (layout.dbu * 1000)
    box = db.Box(round((args.x_nm - args.width_nm / 2) * nm), round(10000 * nm),
                 round((args.x_nm + args.width_nm / 2) * nm), round(20000 * nm))
    layout.top_cell().shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
