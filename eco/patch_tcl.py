#!/usr/bin/env python3
"""Write an ECO patch (JSON) as a Tcl dict for the layout stage."""
import json
import sys


def quote(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{quote(key)} {quote(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(quote(item) for item in value) + "}"
    text = str(value)
    if any(mark in text for mark in "{}\\\"") or not text.isprintable():
        raise ValueError(f"cannot quote {text!r} for Tcl")
    return "{" + text + "}"


patch = json.load(open(sys.argv[1]))
for key in ("remove", "nets", "add", "connect", "scan"):
    if key not in patch:
        sys.exit(f"{sys.argv[1]}: no {key} list")
print(f"set patch {quote(patch)}")
