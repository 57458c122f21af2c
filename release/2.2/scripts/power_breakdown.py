#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

# Macro clock pins and their access enables
MACRO_PORTS = {
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "fakeram7_256x32": {"clk": "ce_in"},
    "fakeram7_64x256": {"clk": "ce_in"},
    "fakeram7_64x28": {"clk": "ce_in"},
}
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
BIT = re.compile(r"\[\d+\]")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
LARGE_GROUP_BITS = 64


def unit_of(name):
    if "." not in name:
        return "top"
    unit = name.split(".")[0]
    return "u_clamp" if unit.startswith("u_clamp_") else unit


def group_of(name):
    return BIT.sub("", name.split("$")[0])


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def clock_energy_pj(liberty, pin):
    with open(liberty) as handle:
        text = handle.read()
    match = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if match is None:
        raise ValueError(f"{liberty}: no pin {pin}")
    energies = []
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", match.group(1), re.S)
        if table is None:
            raise ValueError(f"{liberty}: no {kind} on {pin}")
        values = [float(value) for value in table.group(1).split(",")]
        if max(values) - min(values) > 1e-9:
            raise ValueError(f"{liberty}: {kind} of {pin} depends on slew")
        energies.append(values[0])
    return energies


def read_idle(path):
    figures = {}
    units = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("idle_") and fields[0].endswith("_mw"):
                figures[fields[0]] = float(fields[1])
            elif len(fields) == 6 and fields[0] == "unit":
                units[fields[1]] = float(fields[4])
    if "idle_total_mw" not in figures:
        raise ValueError(f"{path}: no idle_total_mw")
    return figures, units


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{1000 * watts:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of the sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with the [power] macro_mw estimates")
    parser.add_argument("--liberty-dir", required=True, help="folder of the macros' Liberty views")
    parser.add_argument("--idle", help="idle power report of the same layout")
    parser.add_argument("--name", required=True, help="name of the run in the tables' captions")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(f"{args.run}/report.json") as handle:
        figures = {key: value for key, value in json.load(handle)["figures"].items()}
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    if "clk" not in activity:
        sys.exit("no activity of clk")
    clock_toggles = activity["clk"][0]
    frequency = clock_toggles / 2

    # INSTANCES
    units = defaultdict(lambda: defaultdict(float))
    macros = []
    groups = defaultdict(lambda: {"bits": 0, "power": 0.0, "shares": [], "gated": 0})
    total = 0.0
    with open(f"{args.run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"unexpected columns in instances.tsv: {header}")
        for line in handle:
            name, cell, internal, switching, leakage, power = line.rstrip("\n").split("\t")
            power = float(power)
            total += power
            unit = units[unit_of(name)]
            unit["cells"] += 1
            if cell in MACRO_PORTS:
                macros.append((name, cell, float(internal), float(leakage), power))
                unit["macro"] += power
                unit["fixed"] += macro_mw.get(cell, 0.0) / 1000
                continue
            unit["logic"] += power
            if FLOP.match(cell):
                unit["flops"] += 1
                unit["flop_power"] += power
                group = groups[group_of(name)]
                group["bits"] += 1
                group["power"] += power
                clock = activity.get(f"{name}.CLK")
                output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
                if clock is None or output is None:
                    sys.exit(f"no activity of the clock or output of {name}")
                if clock[0] < 0.99 * clock_toggles:
                    group["gated"] += 1
                group["shares"].append(output[0] / frequency)

    fixed_total = sum(macro_mw.get(cell, 0.0) for _, cell, *_ in macros) / 1000
    liberty_total = sum(power for *_, power in macros)
    reported = figures["power_mw"] / 1000
    if abs(total + fixed_total - reported) > 0.001 * reported:
        sys.exit(f"instances ({total * 1000:.2f} mW) and fixed estimates ({fixed_total * 1000:.2f} mW) "
                 f"do not add up to the run's {reported * 1000:.2f} mW")

    out = [f".. Generated by scripts/power_breakdown.py from the {args.name}; do not edit.", ""]

    # BREAKDOWN
    def figure(key):
        return figures[key] / 1000

    rows = [
        ["Clock tree", mw(figure("clock_power_mw"))],
        ["Registers (sequential)", mw(figure("sequential_power_mw"))],
        ["Combinational logic", mw(figure("combinational_power_mw"))],
        ["Macros, Liberty power", mw(liberty_total)],
        ["Macros, fixed estimates of the sign-off configuration", mw(fixed_total)],
        ["Total", mw(reported)],
        ["of which leakage", mw(figure("leakage_power_mw"))],
    ]
    out.append(table(f"Power on the workload, {args.name}", ["Part", "mW"], rows))

    # UNITS
    idle_units = {}
    if args.idle:
        _, idle_units = read_idle(args.idle)
    rows = []
    for name, unit in sorted(units.items(), key=lambda item: -(item[1]["logic"] + item[1]["macro"])):
        row = [name, f"{int(unit['cells'])}", f"{int(unit['flops'])}", mw(unit["flop_power"]),
               mw(unit["logic"] - unit["flop_power"]), mw(unit["macro"]), mw(unit["fixed"]),
               mw(unit["logic"] + unit["macro"] + unit["fixed"])]
        if args.idle:
            row.append(f"{idle_units[name]:.2f}" if name in idle_units else "n/a")
        rows.append(row)
    header = ["Unit", "Cells", "Flops", "Flops mW", "Other cells mW", "Macros (Liberty) mW", "Fixed mW", "Total mW"]
    if args.idle:
        header.append("Idle mW")
    out.append(table(f"Power by unit, {args.name}" + (" and idle run" if args.idle else ""), header, rows))

    # MACRO CLOCK PINS
    rows = []
    pin_total = 0.0
    saving_total = 0.0
    for name, cell, internal, leakage, power in sorted(macros):
        for clock, enable in sorted(MACRO_PORTS[cell].items()):
            rise, fall = clock_energy_pj(f"{args.liberty_dir}/{cell}.lib", clock)
            toggles = activity[f"{name}.{clock}"][0]
            duty = activity[f"{name}.{enable}"][1]
            pin_power = (rise + fall) / 2 * toggles * 1e-12
            saving = pin_power * (1 - duty)
            pin_total += pin_power
            saving_total += saving
            rows.append([f"{name} {clock}", f"{rise:.3f}", f"{toggles / frequency:.3f}", mw(pin_power),
                         f"{enable} {100 * duty:.1f}%", mw(saving)])
    rows.append(["All 20 pins", "", "", mw(pin_total), "", mw(saving_total)])
    out.append(table(f"Macro clock pins and access duty, {args.name}", ["Macro pin", "pJ an edge", "Edges a cycle", "mW", "Access duty", "Saving if gated by access, mW"],
                     rows))

    # REGISTER GROUPS
    rows = []
    flop_power = sum(group["power"] for group in groups.values())
    ungated_power = 0.0
    saving_bound = 0.0
    for name, group in groups.items():
        if group["gated"] == group["bits"]:
            continue
        ungated_power += group["power"]
        saving_bound += group["power"] * (1 - max(group["shares"]))
    large = [item for item in groups.items() if item[1]["bits"] >= LARGE_GROUP_BITS]
    for name, group in sorted(large, key=lambda item: -item[1]["power"]):
        shares = group["shares"]
        gated = group["gated"] == group["bits"]
        saving = 0.0 if gated else group["power"] * (1 - max(shares))
        rows.append([name, f"{group['bits']}", mw(group["power"]), "yes" if gated else "no",
                     f"{100 * sum(shares) / len(shares):.1f}%", f"{100 * max(shares):.1f}%", mw(saving)])
    out.append(table(f"Register groups of {LARGE_GROUP_BITS} bits or more, {args.name}", ["Register group", "Bits", "mW", "Gated in 1.1", "Change share, mean bit", "Change share, busiest bit",
                      "Saving at most, mW"], rows))
    out.append(f"Registers: {sum(group['bits'] for group in groups.values())} flops in {len(groups)} groups, "
               f"{mw(flop_power)} mW, of which {mw(ungated_power)} mW in groups with ungated flops. "
               f"Gating every such group by its busiest bit's change share saves at most {mw(saving_bound)} mW.\n")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"total {mw(reported)} mW: macros {mw(liberty_total)} + {mw(fixed_total)} fixed, macro pins {mw(pin_total)} mW, "
          f"saving by access gates {mw(saving_total)} mW, register gating at most {mw(saving_bound)} mW")


if __name__ == "__main__":
    main()
