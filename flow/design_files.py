#!/usr/bin/env python3
"""Print one list of a design file, the RTL's or its bench's, as words for make."""
import argparse
import json
import sys
from pathlib import Path

LISTS = {
    "files": ("files",),
    "inc": ("inc",),
    "defines": ("defines",),
    "bench-files": ("bench", "files"),
    "bench-inc": ("bench", "inc"),
    "bench-defines": ("bench", "defines"),
}


def defines_of(value):
    # The design file may give defines as a table or as NAME=VALUE words.
    if value is None:
        return []
    if isinstance(value, dict):
        return [f"{name}={item}" for name, item in value.items()]
    if isinstance(value, list):
        return [str(item) for item in value]
    raise ValueError(f"defines must be a table or a list, not {value!r}")


def read_list(design, name):
    value = design
    for key in LISTS[name]:
        value = value.get(key) if isinstance(value, dict) else None
    if name.endswith("defines"):
        return defines_of(value)
    if value is None:
        return []
    if not isinstance(value, list):
        raise ValueError(f"{name} is not a list")
    return [str(item) for item in value]


parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("list", choices=sorted(LISTS))
args = parser.parse_args()

try:
    words = read_list(json.loads(Path(args.design).read_text()), args.list)
except (OSError, ValueError) as error:
    sys.exit(f"{args.design}: {error}")
for word in words:
    if not word or any(character.isspace() for character in word):
        sys.exit(f"{args.design}: '{word}' in {args.list} is empty or holds a space")
    if not args.list.endswith("defines") and not Path(word).exists():
        sys.exit(f"{args.design}: {word} in {args.list} does not exist")
if args.list in ("files", "bench-files") and not words:
    sys.exit(f"{args.design}: {args.list} is empty")
print(" ".join(words))
