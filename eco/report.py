# Readable report of a netlist patch, in reStructuredText

from collections import Counter


def code(text):
    return "``%s``" % text


def table(header, rows):
    if not rows:
        return ["None.", ""]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def endpoint_text(key):
    return "port %s" % code(key[1]) if key[0] == "PIN" else code("%s/%s" % key)


def write_report(patch):
    args = patch.args
    synth, start = patch.synth, patch.start
    lines = heading("Netlist patch %s" % patch.eco, "=")
    held = ", ".join("%s = %s" % tuple(item.split("=")) for item in args.hold) or "none"
    lines += [
        "The patch takes the released layout's netlist to the function of the",
        "synthesized netlist of the patched RTL. Both were simulated with the same",
        "%d random patterns (seed %d) at their registers, macros and ports, with" % (args.patterns, args.seed),
        "the test inputs held as in functional use (%s)." % held,
    ]
    if args.inserted_output:
        lines.append("Outputs that scan insertion drives (%s) are not compared." % ", ".join(
            code(p) for p in args.inserted_output))
    lines.append("")
    lines += table(["Input", "File"], [
        ["released layout's netlist", code(args.start)],
        ["released layout's DEF", code(args.start_def)],
        ["synthesized netlist of the patched RTL", code(args.synth)],
        ["released synthesized netlist", code(args.released_synth)],
    ])

    # endpoints
    lines += heading("Changed endpoints", "-")
    copies = Counter(key for cell in patch.copied for key in patch.served[cell])
    cut_counts = Counter(key for net in patch.cuts for key in patch.cuts[net])
    rows = []
    for key in patch.changed:
        kind = "new register" if key[0] in patch.new_registers else "changed"
        rows.append([endpoint_text(key), kind, copies[key], cut_counts[key], len(patch.old_cone[key][1])])
    lines += table(["Endpoint", "Kind", "Gates in new cone", "Cut nets", "Gates in old cone"], rows)
    if patch.weak:
        lines += [
            "%d unchanged endpoints have near-constant signatures in both netlists" % len(patch.weak),
            "(fewer than 1 in 128 patterns in the minority), so the simulation",
            "compares them on little evidence. The first few are %s." % ", ".join(
                endpoint_text(key) for key in patch.weak[:3]),
            "",
        ]

    lines += heading("New registers", "-")
    lines += [
        "A new register becomes the scan flop of equal drive and keeps its",
        "synthesized name, so that later patches and the equivalence check pair",
        "it with the RTL register. SI and SE are left for the layout stage. The",
        "clock pin takes the leaf net of the nearest released register on the",
        "same clock, measured from the place assumed for the new one.",
        "",
    ]
    rows = []
    for name in patch.new_registers:
        choice = patch.clock_choice[name]
        master = next(item["master"] for item in patch.added if item["name"] == name)
        place = patch.register_place[name]
        rows.append([code(name), code(master), code(choice["net"]), code(choice["register"]),
                     "%.1f" % choice["distance"], "(%.1f, %.1f), %s" % (place[0], place[1], patch.register_basis[name])])
    lines += table(["Register", "Master", "Clock net", "Taken from", "Distance (um)", "Assumed place (um)"], rows)

    lines += heading("Cut nets", "-")
    lines += [
        "Each net of the patched netlist below has an equal in the released",
        "netlist, which the new cone uses in its place. The distance is from the",
        "nearest pin of the released net to the endpoints that it serves.",
        "",
    ]
    rows = []
    for net in sorted(patch.chosen, key=lambda n: synth.net_names[n]):
        candidate = patch.chosen[net]
        keys = sorted(patch.cuts[net])
        in_cone = any(candidate in patch.old_cone[key][0] for key in keys)
        rows.append([code(synth.net_names[net]), code(start.net_names[candidate]), len(patch.candidates[net]),
                     "yes" if in_cone else "no", "%.1f" % patch.reach(candidate, keys)])
    lines += table(["Patched net", "Released net", "Equal nets", "In old cone", "Distance (um)"], rows)

    lines += heading("Cells added", "-")
    rows = [[code(item["name"]), code(item["master"]), code(item["copies"]), ", ".join(code(s) for s in item["serves"])]
            for item in patch.added]
    lines += table(["Name", "Master", "Copies", "Serves"], rows)
    lines += table(["Master", "Added"], [[code(m), n] for m, n in sorted(Counter(a["master"] for a in patch.added).items())])

    lines += heading("Cells removed", "-")
    rows = [[code(item["name"]), code(item["master"]), item["from"], code(item["endpoint"])] for item in patch.remove]
    lines += table(["Name", "Master", "From", "Old cone of"], rows)

    lines += heading("Pins reconnected", "-")
    rows = [[code(item["inst"]), code(item["pin"]), code(item["net"])] for item in patch.connect]
    lines += table(["Instance", "Pin", "Net"], rows)

    lines += heading("Nets created", "-")
    names = sorted(patch.new_nets.values(), key=lambda n: int(n.rsplit("_", 1)[1]))
    lines += [", ".join(code(n) for n in names) + "." if names else "None.", ""]

    lines += heading("Long wires", "-")
    lines += [
        "Wires over %.0f um that the patch would need, with each new cell taken" % patch.wire_limit,
        "to sit at the endpoints that it serves.",
        "",
    ]
    rows = [[code(net), "%.1f" % length, what] for net, length, what in sorted(patch.long_wires())]
    lines += table(["Net", "Length (um)", "For"], rows)

    if patch.refused:
        lines += heading("Refused", "-")
        lines += [
            "The patch would remove these buffers that the flow added, although",
            "their input has an equal in the patched netlist. No patch was written.",
            "",
        ]
        lines += table(["Name", "Master", "Input net"], [[code(r[0]), code(r[1]), code(r[2])] for r in patch.refused])

    lines += heading("Confirmation", "-")
    lines += [
        "The patch was applied to the released netlist and the result simulated",
        "again with the same patterns. All its %d endpoints equal those of the" % patch.confirmed,
        "synthesized netlist of the patched RTL.",
        "",
    ]

    lines += heading("Counts", "-")
    lines += ["The views were read in %.0f s and the patch found in %.0f s." % (
        patch.read_time, patch.elapsed - patch.read_time), ""]
    lines += ["| %s: %d" % (label, value) for label, value in patch.counts]
    return "\n".join(lines) + "\n"
