#!/usr/bin/env python3
"""Power of a signed-off layout by group and by macro, and its prediction with gated SRAM clocks."""
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"]
TOLERANCE_MW = 0.005


def fail(message):
    sys.exit(f"FAIL {message}")


def read_config(path):
    # The macro adders sit in the included limits.
    config = tomllib.loads(Path(path).read_text())
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    adders = {}
    for name in included + [path]:
        adders.update(tomllib.loads(Path(name).read_text()).get("power", {}).get("macro_mw", {}))
    if not adders:
        fail(f"{path} gives no macro_mw")
    return adders


def clock_energy_pj(liberty):
    # Energy of one rise and one fall at the macro's clk pin. Every table of
    # the kit's SRAM views holds one value for every slew.
    text = liberty.read_text()
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    if not cell:
        fail(f"{liberty} names no cell")
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
        fail(f"{liberty}: energies are not in pF times V squared")
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"{liberty} has no clk pin")
    energy = {}
    for edge in ("rise_power", "fall_power"):
        table = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", pin.group(1), re.S)
        if not table:
            fail(f"{liberty}: clk has no {edge}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{liberty}: clk {edge} depends on slew: {sorted(values)}")
        energy[edge] = values.pop()
    return cell.group(1), energy["rise_power"] + energy["fall_power"]


def breakdown(signoff_dir, config):
    signoff_dir = Path(signoff_dir)
    report = json.loads((signoff_dir / "report.json").read_text())
    figures = report.get("figures", {})
    needed = [f"{group}_power_mw" for group in GROUPS] + ["power_mw", "workload_ns"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{signoff_dir}/report.json lacks {', '.join(missing)}")
    energies = dict(clock_energy_pj(path) for path in sorted((signoff_dir / "power").glob("macro*.lib")))
    adders = read_config(config)
    macros = []
    gates = []
    for line in (signoff_dir / "power" / "instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv: unparsed line {line!r}")
        name, cell = fields[0], fields[1]
        if cell.startswith("ICG"):
            gates.append((float(fields[5]) * 1e3, cell))
        if cell not in energies:
            continue
        internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        macros.append({"name": name, "cell": cell, "internal": internal, "switching": switching,
                       "leakage": leakage, "total": total, "adder": float(adders[cell])})
    if len(macros) != 18:
        fail(f"{len(macros)} macros in instances.tsv, not 18")
    if not gates:
        fail("instances.tsv holds no clock gate")
    return report, figures, energies, macros, max(gates)


def split(macros, energies, period_ps):
    # The clk pin is charged one rise and one fall every cycle.
    for macro in macros:
        macro["clock"] = energies[macro["cell"]] / period_ps * 1e3
        macro["other"] = macro["internal"] - macro["clock"] + macro["switching"]
        if macro["other"] < -TOLERANCE_MW:
            fail(f"{macro['name']}: clock pin energy {macro['clock']:.4f} mW exceeds its internal power")
        parts = macro["clock"] + macro["other"] + macro["leakage"]
        if abs(parts - macro["total"]) > TOLERANCE_MW:
            fail(f"{macro['name']}: parts {parts:.4f} mW against {macro['total']:.4f} mW")


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines)


def read_duty(path):
    duty = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if not fields or fields[0] in ("", "instance"):
            continue
        if len(fields) != 5:
            fail(f"{path}: unparsed line {line!r}")
        name, cycles, accesses, edges = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
        if edges != accesses:
            fail(f"{path}: {name} has {edges} edges for {accesses} accesses")
        duty[name] = accesses / cycles
    return duty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--signoff", required=True, help="the layout's sign-off folder")
    parser.add_argument("--config", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--duty", help="macro duty table of the revision's workload run")
    parser.add_argument("--gates", type=int, default=16)
    args = parser.parse_args()

    report, figures, energies, macros, largest_gate = breakdown(args.signoff, args.config)
    split(macros, energies, args.period_ps)
    adder_total = sum(macro["adder"] for macro in macros)
    reported = figures["macro_power_mw"]
    parts_total = sum(macro["total"] for macro in macros) + adder_total
    if abs(parts_total - reported) > TOLERANCE_MW * 10:
        fail(f"macros add up to {parts_total:.3f} mW against the reported {reported:.3f} mW")

    print(f"{args.name}\n{'-' * len(args.name)}\n")
    print(f"Sign-off folder ``{args.signoff}``, verdict {report.get('verdict')}, workload "
          f"{figures['workload_ns']:.0f} ns at a clk period of {args.period_ps:g} ps.\n")
    rows = [[f"``{group}_power_mw``", f"{figures[f'{group}_power_mw']:.2f}"] for group in GROUPS]
    rows.insert(0, ["``power_mw``", f"{figures['power_mw']:.2f}"])
    print(table(rows, ["Group", "mW"]) + "\n")

    by_cell = defaultdict(lambda: defaultdict(float))
    for macro in macros:
        entry = by_cell[macro["cell"]]
        entry["count"] += 1
        for key in ("clock", "other", "leakage", "adder", "total"):
            entry[key] += macro[key]
    rows = []
    for cell, entry in sorted(by_cell.items()):
        rows.append([f"``{cell}``", int(entry["count"]), f"{entry['clock']:.2f}", f"{entry['other']:.3f}",
                     f"{entry['leakage']:.2f}", f"{entry['adder']:.2f}", f"{entry['total'] + entry['adder']:.2f}"])
    totals = [sum(macro[key] for macro in macros) for key in ("clock", "other", "leakage")]
    rows.append(["all", len(macros), f"{totals[0]:.2f}", f"{totals[1]:.3f}", f"{totals[2]:.2f}", f"{adder_total:.2f}",
                 f"{parts_total:.2f}"])
    print(table(rows, ["Macro", "Count", "clk pin (mW)", "Other pins (mW)", "Leakage (mW)", "``macro_mw`` (mW)",
                       "Sum (mW)"]) + "\n")
    print(f"The parts add up to {parts_total:.3f} mW against the reported ``macro_power_mw`` of {reported:.3f} mW. "
          f"The clk pin energy is {', '.join(f'{energy:.3f} pJ ({cell})' for cell, energy in sorted(energies.items()))} "
          f"a cycle, one rise and one fall.\n")

    if not args.duty:
        return
    duty = read_duty(args.duty)
    rows = []
    saving = 0.0
    for macro in macros:
        if macro["name"] not in duty:
            fail(f"{args.duty} has no duty for {macro['name']}")
        cut = macro["clock"] * (1.0 - duty[macro["name"]])
        saving += cut
        rows.append([f"``{macro['name']}``", f"{duty[macro['name']]:.5f}", f"{macro['clock']:.3f}",
                     f"{macro['clock'] - cut:.3f}"])
    # Each new gate is allowed the power of the layout's largest clock gate.
    gate_mw, gate_cell = largest_gate
    predicted = figures["power_mw"] - saving + args.gates * gate_mw
    print(table(rows, ["Macro", "Duty", "clk pin now (mW)", "clk pin gated (mW)"]) + "\n")
    print(f"Prediction: {figures['power_mw']:.2f} mW, less {saving:.2f} mW of clk pin energy, plus "
          f"{args.gates} gates at {gate_mw * 1e3:.2f} uW (the layout's largest clock gate, a {gate_cell}) "
          f"gives {predicted:.2f} mW. The goal is at most {predicted * 1.1:.2f} mW.\n")


if __name__ == "__main__":
    main()
