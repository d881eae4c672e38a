#!/usr/bin/env python3
"""Copy a flat gate netlist with some outputs of its top turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output of the top, by name")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(rf"\bmodule\s+\\?{re.escape(arguments.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    body_end = text.find("endmodule", header.end())

    ports = [name.strip() for name in header[1].split(",")]
    missing = [name for name in arguments.port if name not in ports]
    if missing:
        sys.exit(f"{arguments.netlist}: {arguments.top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in ports if name not in arguments.port)
    body = text[header.end():body_end]

    # Each removed port must be declared as an output, which becomes a wire.
    for name in arguments.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{arguments.netlist}: {name} is not declared as an output of {arguments.top}")

    head = text[:header.start()] + text[header.start():header.start(1)] + kept + text[header.end(1):header.end()]
    open(arguments.copy, "w").write(head + body + text[body_end:])


if __name__ == "__main__":
    main()
