#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import re
import sys
from collections import defaultdict

# Macro clock pins and their access enables
MACRO_PORTS = {
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
    "fakeram7_256x32": {"clk": "ce_in"},
    "fakeram7_64x256": {"clk": "ce_in"},
    "fakeram7_64x28": {"clk": "ce_in"},
}

MIN_GATED_SHARE = 0.85

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BIT = re.compile(r"\[\d+\]")
# Synthesis names a flop after its register and its kind, as in 'slot_tag[3]$_DFFE_PP_'. A kind
# ending in E holds under an enable.
FLOP_KIND = re.compile(r"\$_([A-Z]+)_")
KINDS = ("free_gate", "free_running", "every_cycle", "small_enable")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            depth = cell_depth = pin_depth = 0
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match:
                    cell = {"pins": {}, "clock": set(), "kind": "logic", "function": {}}
                    cells[VT_SUFFIX.sub("", match.group(1))] = cell
                    cell_depth = depth
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None:
                    if re.match(r"(ff|ff_bank)\s*\(", text):
                        cell["kind"] = "flop"
                    elif re.match(r"latch\s*\(", text) and cell["kind"] == "logic":
                        cell["kind"] = "latch"
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "gate"
                    if pin is not None:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            cell["pins"][pin] = match.group(1)
                        if re.match(r"clock\s*:\s*true", text):
                            cell["clock"].add(pin)
                        match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                        if match:
                            cell["function"][pin] = match.group(1).replace(" ", "")
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def buffer_kind(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["kind"] != "logic" or inputs != ["A"] or len(outputs) != 1:
        return None
    function = cell["function"].get(outputs[0], "")
    if function in ("A", "(A)"):
        return "buffer"
    if function in ("!A", "(!A)", "A'"):
        return "inverter"
    return None


# NETLIST
def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    instances = {}
    ports = {}
    aliases = {}
    position = 0
    count = len(tokens)

    def expression(start):
        token = tokens[start]
        if token == "{":
            depth = 0
            end = start
            while True:
                if tokens[end] == "{":
                    depth += 1
                elif tokens[end] == "}":
                    depth -= 1
                    if depth == 0:
                        return None, end + 1
                end += 1
        if token == ")":
            return None, start
        net = name_of(token)
        if start + 3 < count and tokens[start + 1] == "[" and tokens[start + 3] == "]":
            return f"{net}[{tokens[start + 2]}]", start + 4
        return net, start + 1

    while position < count:
        token = tokens[position]
        if token in ("module", "endmodule"):
            position += 1
            if token == "module":
                while tokens[position] != ";":
                    position += 1
                position += 1
            continue
        if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            direction = token
            position += 1
            width = None
            while tokens[position] != ";":
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                    continue
                if tokens[position] != ",":
                    if direction in ("input", "output"):
                        name = name_of(tokens[position])
                        if width is None:
                            ports[name] = direction
                        else:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                ports[f"{name}[{bit}]"] = direction
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = expression(position + 1)
            position += 1
            right, position = expression(position)
            if left is not None and right is not None:
                aliases[left] = right
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        # Instance with named pins
        master = name_of(token)
        name = name_of(tokens[position + 1])
        position += 2
        if tokens[position] == "#":
            depth = 0
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
            name = name_of(tokens[position])
            position += 1
        if tokens[position] != "(":
            raise ValueError(f"{path}: cannot read the statement at '{master} {name}'")
        position += 1
        connections = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                net, position = expression(position)
                if net is not None:
                    connections[pin] = net
                while tokens[position] != ")":
                    position += 1
                position += 1
            else:
                position += 1
        position += 1
        if tokens[position] != ";":
            raise ValueError(f"{path}: no ';' after instance {name}")
        position += 1
        instances[name] = (master, connections)
    return instances, ports, aliases


# DESIGN
class Design:
    def __init__(self, instances, ports, aliases, cells):
        self.instances = instances
        self.cells = cells
        self.aliases = aliases
        self.driver = {}
        self.unknown = set()
        for name, (master, connections) in instances.items():
            cell = cells.get(VT_SUFFIX.sub("", master))
            if cell is None:
                # Taps and fill have no signal pins and no Liberty view.
                if connections:
                    self.unknown.add(master)
                continue
            for pin, net in connections.items():
                if cell["pins"].get(pin) == "output":
                    self.driver[net] = (name, pin)
        for port, direction in ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("port", port))

    def cell(self, name):
        return self.cells[VT_SUFFIX.sub("", self.instances[name][0])]

    def trace(self, net, through):
        inversions = 0
        seen = set()
        while True:
            while net in self.aliases:
                net = self.aliases[net]
            if net in seen:
                return ("loop", net), net, inversions
            seen.add(net)
            if net in ("1'b0", "1'b1") or net.startswith(("1'b", "1'h")):
                return ("constant", net), net, inversions
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver or ("undriven", net), net, inversions
            instance, _ = driver
            kind = buffer_kind(self.cell(instance))
            if kind is None or kind not in through:
                return driver, net, inversions
            if kind == "inverter":
                inversions += 1
            net = self.instances[instance][1].get("A")
            if net is None:
                return ("undriven", instance), instance, inversions


def group_of(instance):
    return BIT.sub("", instance.split("$")[0])


def has_enable(instance):
    match = FLOP_KIND.search(instance)
    return None if match is None else match.group(1).endswith("E")


def read_reasons(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in KINDS or not fields[2].strip():
                raise ValueError(f"{path}:{number}: expected '{'|'.join(KINDS)}<TAB>pattern<TAB>reason'")
            rows.append((fields[0], fields[1], fields[2].strip()))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (globs)")
    parser.add_argument("--reasons", required=True, help="table of ungated groups and free-running gates")
    parser.add_argument("--report", help="file for the list of register groups")
    args = parser.parse_args()

    paths = sorted({path for pattern in args.liberty for path in glob.glob(pattern)})
    if not paths:
        print(f"FAIL: no Liberty file matches {args.liberty}")
        return 1
    cells = read_liberty(paths)
    for master, pins in MACRO_PORTS.items():
        if master not in cells:
            print(f"FAIL: no Liberty view of {master}")
            return 1
        if cells[master]["clock"] != set(pins):
            print(f"FAIL: {master} has clock pins {sorted(cells[master]['clock'])}, the table {sorted(pins)}")
            return 1
        for enable in pins.values():
            if cells[master]["pins"].get(enable) != "input":
                print(f"FAIL: {master} has no input pin {enable}")
                return 1
    reasons = read_reasons(args.reasons)
    free_gates = [pattern for kind, pattern, _ in reasons if kind == "free_gate"]

    instances, ports, aliases = read_netlist(args.netlist)
    design = Design(instances, ports, aliases, cells)
    if design.unknown:
        print(f"FAIL: no Liberty view of {', '.join(sorted(design.unknown)[:5])}")
        return 1
    failures = []

    # MACRO CLOCK PINS
    clock_path = ("buffer", "inverter")
    macro_pins = 0
    gated_pins = 0
    for name, (master, connections) in sorted(instances.items()):
        pins = MACRO_PORTS.get(master)
        if pins is None:
            continue
        for clock, enable in sorted(pins.items()):
            macro_pins += 1
            where = f"{name}/{clock}"
            if clock not in connections or enable not in connections:
                failures.append(f"macro pin {where}: {clock} or {enable} is not connected")
                continue
            driver, _, _ = design.trace(connections[clock], clock_path)
            if driver[0] not in instances or design.cell(driver[0])["kind"] != "gate":
                failures.append(f"macro pin {where}: driven by {driver[0]}, not by a clock gate")
                continue
            gate = driver[0]
            gate_pins = instances[gate][1]
            gate_enable = next((pin for pin in ("ENA", "E", "EN", "GATE") if pin in gate_pins), None)
            if gate_enable is None:
                failures.append(f"macro pin {where}: gate {gate} has no enable connected")
                continue
            _, gate_root, gate_inversions = design.trace(gate_pins[gate_enable], ("buffer",))
            _, enable_root, enable_inversions = design.trace(connections[enable], ("buffer",))
            if gate_root != enable_root:
                failures.append(f"macro pin {where}: gate {gate} is enabled by {gate_root}, the macro's {enable} is {enable_root}")
                continue
            if gate_root.startswith("1'b"):
                failures.append(f"macro pin {where}: gate {gate} is enabled by the constant {gate_root}")
                continue
            gated_pins += 1
    if macro_pins == 0:
        failures.append("no macro clock pin found")

    # REGISTERS
    groups = defaultdict(lambda: [0, 0, set()])
    branches = defaultdict(lambda: [0, 0])
    registers = 0
    gated = 0
    for name, (master, connections) in instances.items():
        if VT_SUFFIX.sub("", master) not in cells:
            continue
        cell = design.cell(name)
        if cell["kind"] != "flop":
            continue
        registers += 1
        clock = next(iter(cell["clock"] & set(connections)), None)
        behind_gate = False
        branch = "clock root"
        net = connections.get(clock) if clock else None
        while net is not None:
            driver, _, _ = design.trace(net, clock_path)
            if driver[0] not in instances or design.cell(driver[0])["kind"] != "gate":
                break
            if any(fnmatch.fnmatchcase(driver[0], pattern) for pattern in free_gates):
                branch = driver[0]
            else:
                behind_gate = True
            net = instances[driver[0]][1].get("CLK")
        branches[branch][0] += 1
        branches[branch][1] += behind_gate
        group = groups[group_of(name)]
        group[0] += 1
        if behind_gate:
            gated += 1
            group[1] += 1
        else:
            group[2].add(has_enable(name))
    if registers == 0:
        failures.append("no register found")
        share = 0.0
    else:
        share = gated / registers
        if share < MIN_GATED_SHARE:
            failures.append(f"{gated} of {registers} registers ({100 * share:.1f}%) behind a clock gate, under {100 * MIN_GATED_SHARE:.0f}%")

    # UNGATED GROUPS
    # A group that loads in every cycle must have no enable, one listed with a small enable must hold
    # under one, and a group that must run free is taken at its reason.
    ungated_rows = [(kind, pattern, reason) for kind, pattern, reason in reasons if kind != "free_gate"]
    lines = []
    unexplained = 0
    used = set()
    for group, (size, behind, enables) in sorted(groups.items()):
        if behind == size:
            continue
        row = next((row for row in ungated_rows if fnmatch.fnmatchcase(group, row[1])), None)
        count = f"{size - behind:6d} of {size:6d}  {group}"
        if row is None:
            unexplained += 1
            lines.append(f"{count}  NO REASON")
            failures.append(f"ungated group {group} ({size - behind} registers) has no reason")
            continue
        used.add(row[1])
        if row[0] == "every_cycle" and enables != {False}:
            unexplained += 1
            held = "holds under an enable" if True in enables else "has flops whose names do not tell"
            lines.append(f"{count}  NOT EVERY CYCLE: {held}")
            failures.append(f"ungated group {group} is listed as loading in every cycle, but {held}")
            continue
        if row[0] == "small_enable" and enables != {True}:
            unexplained += 1
            held = "loads in every cycle" if False in enables else "has flops whose names do not tell"
            lines.append(f"{count}  NO SMALL ENABLE: {held}")
            failures.append(f"ungated group {group} is listed as holding under a small enable, but {held}")
            continue
        lines.append(f"{count}  {row[2]}")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    for _, pattern, _ in ungated_rows:
        if pattern not in used:
            print(f"note: no ungated group matches '{pattern}'")
    print(f"macro clock pins gated by their own access enable: {gated_pins} of {macro_pins}")
    print(f"registers behind a clock gate: {gated} of {registers} ({100 * share:.1f}%)")
    for branch, (size, behind) in sorted(branches.items()):
        print(f"  under {branch}: {behind} of {size} ({100 * behind / size:.1f}%)")
    print(f"ungated groups: {len(lines)}, {unexplained} without a reason")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} faults, the first: {failures[0]}")
        return 1
    print(f"PASS: {gated_pins} of {macro_pins} macro clock pins gated, {100 * share:.1f}% of {registers} registers gated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
