#!/usr/bin/env python3
"""Holds a speed grade's abstract and feed points to those of the base release."""

import argparse
import sys
import tomllib
from collections import Counter

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class Unreadable(Exception):
    pass


def nm(word):
    return round(float(word) * 1000)


def normal(words):
    """Words of a statement with every number in nm, so 239.76 and 239.760 agree."""
    result = []
    for word in words:
        try:
            result.append(nm(word))
        except ValueError:
            result.append(word)
    return tuple(result)


def rectangle(words, where):
    if len(words) != 5:
        raise Unreadable("%s: RECT is not four numbers" % where)
    try:
        x1, y1, x2, y2 = (nm(word) for word in words[1:])
    except ValueError:
        raise Unreadable("%s: RECT is not four numbers" % where)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_abstract(path):
    """The macro's statements, its pins and its obstruction rectangles by layer.

    Every statement must be one the script knows, so a LEF that the chip
    would read differently can't pass unseen.
    """
    macro = {}
    pins = {}
    obstructions = {}
    context = []
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = "%s:%d" % (path, number)
        top = context[-1] if context else None
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword not in ("PORT", "OBS", "END", "UNITS", "MACRO", "PIN") and not line.endswith(";"):
            raise Unreadable("%s: cannot read '%s'" % (where, line))

        if keyword == "END":
            if top is None and words[1:] == ["LIBRARY"]:
                break
            if top is None:
                raise Unreadable("%s: END with nothing open" % where)
            context.pop()
            if (top == "PIN" and words[1:] != [pin["name"]]) or (top == "MACRO" and words[1:] != list(macro["MACRO"])):
                raise Unreadable("%s: '%s' does not close the open %s" % (where, line, top))
            layer = None
            continue

        if top is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            macro[keyword] = normal(words[1:])
            continue
        if top is None and keyword == "UNITS" and len(words) == 1:
            context.append("UNITS")
            continue
        if top == "UNITS" and words[:2] == ["DATABASE", "MICRONS"]:
            macro["DATABASE MICRONS"] = normal(words[2:])
            continue
        if top is None and keyword == "MACRO" and len(words) == 2 and "MACRO" not in macro:
            macro["MACRO"] = (words[1],)
            context.append("MACRO")
            continue
        if top == "MACRO" and keyword == "SIZE" and [type(item) for item in normal(words[1:])] != [int, str, int]:
            raise Unreadable("%s: cannot read '%s'" % (where, line))
        if top == "MACRO" and keyword in MACRO_STATEMENTS:
            macro[keyword] = normal(words[1:])
            continue
        if top == "MACRO" and keyword == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise Unreadable("%s: pin %s twice" % (where, words[1]))
            pin = {"name": words[1], "DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
            pins[pin["name"]] = pin
            context.append("PIN")
            continue
        if top == "MACRO" and keyword == "OBS" and len(words) == 1:
            context.append("OBS")
            continue
        if top == "PIN" and keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[keyword] = words[1]
            continue
        if top == "PIN" and keyword == "PORT" and len(words) == 1:
            pin["ports"].append([])
            context.append("PORT")
            continue
        if top in ("PORT", "OBS") and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
            if top == "OBS":
                obstructions.setdefault(layer, [])
            continue
        if top in ("PORT", "OBS") and keyword == "RECT" and layer:
            shape = rectangle(words, where)
            if top == "PORT":
                pin["ports"][-1].append((layer,) + shape)
            else:
                obstructions[layer].append(shape)
            continue
        raise Unreadable("%s: cannot read '%s'" % (where, line))

    if context:
        raise Unreadable("%s: %s is never closed" % (path, context[-1]))
    if "SIZE" not in macro:
        raise Unreadable("%s: no macro with a SIZE" % path)
    for item in pins.values():
        if not any(item["ports"]):
            raise Unreadable("%s: pin %s has no shape" % (path, item["name"]))
    return macro, pins, obstructions


def read_feed_points(path):
    """Each supply's feed points as a Counter of (layer, x, y) in nm."""
    with open(path, "rb") as handle:
        try:
            config = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Unreadable("%s: %s" % (path, error))
    sources = config.get("power", {}).get("sources")
    if not sources or not all(sources.get(net) for net in ("VDD", "VSS")):
        raise Unreadable("%s: no [power] sources for VDD and VSS" % path)
    points = {}
    for net, entries in sources.items():
        points[net] = Counter()
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise Unreadable("%s: feed point %s of %s is not [layer, x, y]" % (path, entry, net))
            points[net][(entry[0], nm(entry[1]), nm(entry[2]))] += 1
    return points


def text(shape):
    return " ".join(str(item) if isinstance(item, str) else "%.3f" % (item / 1000) for item in shape)


def only(base, grade):
    """Items of two Counters that only one side holds, as (side, item)."""
    return ([("base", item) for item in sorted((base - grade).elements())]
            + [("grade", item) for item in sorted((grade - base).elements())])


def compare_abstracts(base, grade):
    base_macro, base_pins, base_obstructions = base
    grade_macro, grade_pins, grade_obstructions = grade
    failures = []

    # header and die
    for keyword in sorted(set(base_macro) | set(grade_macro)):
        if base_macro.get(keyword) != grade_macro.get(keyword):
            failures.append("macro %s: base %s, grade %s" % (keyword, text(base_macro.get(keyword, ("none",))),
                                                             text(grade_macro.get(keyword, ("none",)))))

    # pins
    for name in sorted(set(base_pins) - set(grade_pins)):
        failures.append("pin %s: in base only" % name)
    for name in sorted(set(grade_pins) - set(base_pins)):
        failures.append("pin %s: in grade only" % name)
    for name in sorted(set(base_pins) & set(grade_pins)):
        first, second = base_pins[name], grade_pins[name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if first[keyword] != second[keyword]:
                failures.append("pin %s: %s base %s, grade %s" % (name, keyword, first[keyword], second[keyword]))
        if len(first["ports"]) != len(second["ports"]):
            failures.append("pin %s: base has %d ports, grade %d" % (name, len(first["ports"]), len(second["ports"])))
        shapes = only(Counter(shape for port in first["ports"] for shape in port),
                      Counter(shape for port in second["ports"] for shape in port))
        if shapes:
            failures.append("pin %s: shapes differ, %s" % (name, ", ".join("%s %s" % (side, text(shape))
                                                                            for side, shape in shapes)))

    # Obstructions are drawn from the die and the track plan alone, never
    # from the placement, so none of them may differ between grades.
    for layer in sorted(set(base_obstructions) | set(grade_obstructions)):
        if layer not in grade_obstructions or layer not in base_obstructions:
            failures.append("obstruction %s: in %s only" % (layer, "base" if layer in base_obstructions else "grade"))
            continue
        for side, shape in only(Counter(base_obstructions[layer]), Counter(grade_obstructions[layer])):
            failures.append("obstruction %s: %s only, %s" % (layer, side, text(shape)))
    return failures


def compare_feed_points(base, grade):
    failures = []
    for net in sorted(set(base) | set(grade)):
        for side, point in only(base.get(net, Counter()), grade.get(net, Counter())):
            failures.append("feed point %s %s: %s only" % (net, text(point), side))
    return failures


def describe(abstract):
    macro, pins, obstructions = abstract
    supplies = [pin for pin in pins.values() if pin["USE"] in ("POWER", "GROUND")]
    pin_shapes = sum(len(port) for pin in pins.values() for port in pin["ports"])
    supply_shapes = sum(len(port) for pin in supplies for port in pin["ports"])
    layers = ", ".join("%s %d" % (layer, len(shapes)) for layer, shapes in obstructions.items())
    width, _, height = macro["SIZE"]
    return ("die %.3f x %.3f um, %d pins (%d supply) with %d rectangles (%d supply), obstructions %s"
            % (width / 1000, height / 1000, len(pins), len(supplies), pin_shapes, supply_shapes, layers))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--grade-lef", required=True)
    parser.add_argument("--base-config", required=True)
    parser.add_argument("--grade-config", required=True)
    args = parser.parse_args()

    failures = []
    inputs = {}
    for name, path, reader in (("base abstract", args.base_lef, read_abstract),
                               ("grade abstract", args.grade_lef, read_abstract),
                               ("base feed points", args.base_config, read_feed_points),
                               ("grade feed points", args.grade_config, read_feed_points)):
        try:
            inputs[name] = reader(path)
        except (OSError, Unreadable, ValueError, TypeError, AttributeError, IndexError) as error:
            failures.append("cannot read the %s: %s" % (name, error))

    if "base abstract" in inputs and "grade abstract" in inputs:
        print("base  %s: %s" % (args.base_lef, describe(inputs["base abstract"])))
        print("grade %s: %s" % (args.grade_lef, describe(inputs["grade abstract"])))
        failures += compare_abstracts(inputs["base abstract"], inputs["grade abstract"])
    if "base feed points" in inputs and "grade feed points" in inputs:
        for side, path in (("base", args.base_config), ("grade", args.grade_config)):
            counts = ", ".join("%s %d" % (net, sum(points.values()))
                               for net, points in sorted(inputs[side + " feed points"].items()))
            print("%-5s %s: feed points %s" % (side, path, counts))
        failures += compare_feed_points(inputs["base feed points"], inputs["grade feed points"])

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("drop-in: fail, %d findings" % len(failures))
        return 1
    print("drop-in: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
