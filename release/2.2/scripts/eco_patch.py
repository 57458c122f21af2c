#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists of the same block.

Usage: eco_patch.py [--boundary PREFIX] [--avoid PREFIX] OLD.v NEW.v FORCED.jsonl PATCH.json PATCHED.v LIBERTY...

Every register, clock gate, macro and port keeps its name between the two netlists. Each of
their inputs is a compare point, and both netlists are simulated on the same random values at
the points' sources (register outputs, input ports, macro outputs). A point whose value differs
gets the cone that drives it in the new netlist, cut wherever an old net carries the same values,
so that the patch reuses the logic that stands. The patch is a list of cells to add and of
points to reconnect, which flow/functional_eco.tcl applies to the routed layout.

A cone stops at a net driven by a cell with a --boundary prefix (a clamp of a switched domain),
which must be the old net of a cell with that prefix and the same values. Nets driven by cells with
an --avoid prefix (that domain) are never reused. New cells of the default domain thus meet the
switched domain only through its clamps.
"""

import argparse

import gzip
import json
import random
import re
import sys

VECTORS = 1 << 14
MASK = (1 << VECTORS) - 1
SEED = 20261220

# A reused net must not be near constant, because random values could not tell it from another.
MIN_ONES = VECTORS // 256
SMALL = 10

# CELL KINDS
FLOP = re.compile(r"^DFFHQN")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
TIE = {"TIEHIx1_ASAP7_75t_R": MASK, "TIELOx1_ASAP7_75t_R": 0}

# Output pins of every cell and macro, buses by their base name
OUTPUTS = {}
BOUNDARY = []


# LIBERTY
def read_functions(paths):
    functions = {}
    OUTPUTS.clear()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        direction = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                pin = None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin:
                direction = match.group(1)
                if direction == "output":
                    OUTPUTS.setdefault(cell, set()).add(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin and direction == "output":
                functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"unparsed Liberty function '{text}'")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    ports = {"input": [], "output": []}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire"):
            if words[0] == "wire":
                continue
            match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[words[0]].append(f"{name}[{bit}]")
            else:
                ports[words[0]].append(name)
            continue
        if words[0] == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
        master, instance, pin_text = match.groups()
        instance = instance.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pin_text):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        cells[instance] = (master, pins)
    return ports, cells


class Design:
    def __init__(self, path, functions):
        self.ports, self.cells = read_netlist(path)
        self.functions = functions
        self.master_pins = {}
        self.driver = {}
        self.loads = {}
        for port in self.ports["input"]:
            self.driver[port] = ("port", port)
        for instance, (master, pins) in self.cells.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = ("cell", instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def output_pins(self, master):
        if FLOP.match(master):
            return {"QN"}
        if CLOCK_GATE.match(master):
            return {"GCLK"}
        if MACRO.match(master):
            return {pin for pin in self.cells_pins(master) if pin.split("[")[0] in OUTPUTS.get(master, ())}
        if master in TIE:
            return {"H", "L"}
        if master not in self.functions or not self.functions[master]:
            raise ValueError(f"no Liberty function for {master}")
        return set(self.functions[master])

    def cells_pins(self, master):
        if master not in self.master_pins:
            self.master_pins[master] = set()
            for other_master, pins in self.cells.values():
                if other_master == master:
                    self.master_pins[master].update(pins)
        return self.master_pins[master]

    def is_source(self, instance):
        master = self.cells[instance][0]
        return bool(FLOP.match(master) or CLOCK_GATE.match(master) or MACRO.match(master))

    # A source's key is the same in both netlists: port, or instance and pin.
    def source_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        if self.is_source(driver[1]):
            return ("pin", driver[1], driver[2])
        return None

    def simulate(self, sources):
        values = {}
        for net in self.driver:
            key = self.source_key(net)
            if key is not None:
                values[net] = sources(key)
        order = self.topological()
        for instance in order:
            master, pins = self.cells[instance]
            if master in TIE:
                for pin, net in pins.items():
                    values[net] = TIE[master]
                continue
            for output, (names, code) in self.functions[master].items():
                if output not in pins:
                    continue
                scope = {name: values.get(pins.get(name), 0) for name in names}
                scope["MASK"] = MASK
                values[pins[output]] = eval(code, {}, scope)
        for net in self.loads:
            if net not in values:
                values[net] = sources(("undriven", net))
        return values

    def topological(self):
        order = []
        state = {}
        for start in self.cells:
            if self.is_source(start) or start in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    order.append(instance)
                    continue
                if state.get(instance) == 2:
                    continue
                if state.get(instance) == 1:
                    raise ValueError(f"combinational loop through {instance}")
                state[instance] = 1
                stack.append((instance, True))
                master, pins = self.cells[instance]
                outputs = self.output_pins(master)
                for pin, net in pins.items():
                    if pin in outputs:
                        continue
                    driver = self.driver.get(net)
                    if driver and driver[0] == "cell" and not self.is_source(driver[1]) and state.get(driver[1]) != 2:
                        stack.append((driver[1], False))
        return order

    # Sources behind each net, for nets with few of them
    def supports(self, limit):
        support = {}
        for net in self.driver:
            key = self.source_key(net)
            if key is not None:
                support[net] = frozenset([key])
        for instance in self.topological():
            master, pins = self.cells[instance]
            outputs = self.output_pins(master)
            merged = frozenset()
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                inputs = support.get(net, frozenset([("undriven", net)]))
                if merged is None or inputs is None:
                    merged = None
                    continue
                merged = merged | inputs
                if len(merged) > limit:
                    merged = None
            for pin, net in pins.items():
                if pin in outputs:
                    support[net] = merged
        return support

    # Inputs of registers, clock gates and macros, and output ports
    def compare_points(self):
        points = {}
        for instance, (master, pins) in self.cells.items():
            if not self.is_source(instance):
                continue
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                points[("pin", instance, pin)] = net
        for port in self.ports["output"]:
            points[("port", port)] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boundary", action="append", default=[])
    parser.add_argument("--avoid", action="append", default=[])
    parser.add_argument("old_path")
    parser.add_argument("new_path")
    parser.add_argument("forced_path")
    parser.add_argument("patch_path")
    parser.add_argument("patched_path")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    BOUNDARY.extend(arguments.boundary)
    old_path, new_path, forced_path = arguments.old_path, arguments.new_path, arguments.forced_path
    patch_path, patched_path = arguments.patch_path, arguments.patched_path
    functions = read_functions(arguments.liberty)
    forced = {}
    with open(forced_path) as handle:
        for line in handle:
            if line.strip():
                point = tuple(json.loads(line))
                forced[point] = forced.get(point, 0) + 1
    old = Design(old_path, functions)
    new = Design(new_path, functions)

    generator = random.Random(SEED)
    source_values = {}

    def sources(key):
        if key not in source_values:
            source_values[key] = generator.getrandbits(VECTORS)
        return source_values[key]

    # Sources in sorted order, so that both netlists and every run see the same values
    for design in (old, new):
        for net in sorted(design.driver):
            key = design.source_key(net)
            if key is not None:
                sources(key)
    old_values = old.simulate(sources)
    new_values = new.simulate(sources)

    # POINTS
    old_points = old.compare_points()
    new_points = new.compare_points()
    if set(old_points) != set(new_points):
        only = sorted(set(old_points) ^ set(new_points))[:10]
        raise SystemExit(f"FAIL the netlists differ in their registers, clock gates, macros or ports: {only}")
    changed = []
    for point in sorted(new_points):
        old_net = old_points[point]
        new_net = new_points[point]
        if point[-1] in ("CLK",):
            if old.source_key(old_net) != new.source_key(new_net):
                raise SystemExit(f"FAIL clock of {point} changed, which the patch does not handle")
            continue
        if old_values.get(old_net, 0) != new_values.get(new_net, 0) or point in forced:
            changed.append(point)
    unknown = set(forced) - set(new_points)
    if unknown:
        raise SystemExit(f"FAIL forced points that do not exist: {sorted(unknown)[:5]}")
    print(f"points {len(new_points)}, changed {len(changed)}, {len(forced)} of them found by the equivalence check")

    # REUSE
    # Old nets by their values, driven by logic, so that the layout holds them. Nets in the old
    # cones of changed points are left out, since they are the likeliest to differ from a new
    # net in values that random simulation missed.
    old_cones = set()
    pending = [old_points[point] for point in changed]
    while pending:
        net = pending.pop()
        if net in old_cones:
            continue
        old_cones.add(net)
        driver = old.driver.get(net)
        if driver and driver[0] == "cell" and not old.is_source(driver[1]):
            master, pins = old.cells[driver[1]]
            outputs = old.output_pins(master)
            pending.extend(pin_net for pin, pin_net in pins.items() if pin not in outputs)
    # Nets with at most SMALL sources see nearly every combination of them, so they may be reused
    # from the old cones too.
    old_support = old.supports(SMALL)
    new_support = new.supports(SMALL)
    reusable = {}
    clamped = {}
    for net, value in old_values.items():
        driver = old.driver.get(net)
        if driver and driver[0] == "cell" and any(driver[1].startswith(prefix) for prefix in BOUNDARY):
            clamped.setdefault(value, net)
    for net, value in old_values.items():
        driver = old.driver.get(net)
        if driver is None or driver[0] != "cell" or old.is_source(driver[1]):
            continue
        if any(driver[1].startswith(prefix) for prefix in arguments.avoid):
            continue
        if net in old_cones and old_support.get(net) is None:
            continue
        ones = bin(value).count("1")
        if ones < MIN_ONES or ones > VECTORS - MIN_ONES:
            continue
        reusable.setdefault(value, net)

    def small_enough(new_net, old_net):
        if old_net not in old_cones:
            return True
        if new_support.get(new_net) is None or old_support.get(old_net) is None:
            return False
        return len(new_support[new_net] | old_support[old_net]) <= SMALL

    # CONES
    cells = {}
    net_refs = {}

    # A point that the equivalence check has found different twice gets its whole cone, because
    # values alone could not tell which of its old nets still hold.
    def reference(net, reuse):
        if (net, reuse) in net_refs:
            return net_refs[(net, reuse)]
        key = new.source_key(net)
        if key is not None:
            if key[0] == "undriven":
                raise SystemExit(f"FAIL undriven net {net} in a changed cone")
            ref = {"port": key[1]} if key[0] == "port" else {"pin": [key[1], key[2]]}
        elif any(new.driver[net][1].startswith(prefix) for prefix in BOUNDARY):
            if new_values[net] not in clamped:
                raise SystemExit(f"FAIL no old net of a {'/'.join(BOUNDARY)} cell carries the values of {net}")
            ref = {"net": clamped[new_values[net]]}
        elif reuse and new_values[net] in reusable and small_enough(net, reusable[new_values[net]]):
            ref = {"net": reusable[new_values[net]]}
        else:
            ref = {"new": f"eco_net_{len(net_refs)}"}
            net_refs[(net, reuse)] = ref
            _, instance, output = new.driver[net]
            if (instance, reuse) in cells:
                cells[(instance, reuse)]["pins"][output] = ref
                return ref
            master, pins = new.cells[instance]
            cell = {"name": f"eco_{len(cells)}", "master": master, "source": instance, "pins": {output: ref}}
            cells[(instance, reuse)] = cell
            outputs = new.output_pins(master)
            for pin, pin_net in pins.items():
                if pin not in outputs:
                    cell["pins"][pin] = reference(pin_net, reuse)
        net_refs[(net, reuse)] = ref
        return ref

    connections = []
    for point in changed:
        if point[0] != "pin":
            raise SystemExit(f"FAIL output port {point[1]} changed, which the patch does not handle")
        ref = reference(new_points[point], forced.get(point, 0) < 2)
        connections.append({"point": list(point), "old_net": old_points[point], "net": ref})
        print(f"changed {'/'.join(point[1:])}: {'/'.join(map(str, ref.values()))}")

    patch = {
        "generated_by": "scripts/eco_patch.py",
        "old": old_path,
        "new": new_path,
        "vectors": VECTORS,
        "cells": list(cells.values()),
        "connections": connections,
    }
    with open(patch_path, "w") as handle:
        json.dump(patch, handle, indent=1)
    write_plain(patch, patch_path.rsplit(".", 1)[0] + ".txt")
    write_patched(old_path, old, patch, patched_path)
    reused = sum(1 for ref in net_refs.values() if "net" in ref)
    print(f"patch {len(cells)} cells, {len(connections)} points reconnected, {reused} old nets reused")


# One line a cell or connection, for the router's Tcl, with each net as new:NAME, net:NAME,
# port:NAME or pin:INSTANCE|PIN
def write_plain(patch, path):
    def plain(ref):
        if "pin" in ref:
            return "pin:" + "|".join(ref["pin"])
        (kind, name), = ref.items()
        return f"{kind}:{name}"

    with open(path, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py\n")
        for cell in patch["cells"]:
            pins = " ".join(f"{pin} {plain(ref)}" for pin, ref in sorted(cell["pins"].items()))
            handle.write(f"cell {cell['name']} {cell['master']} {pins}\n")
        for connection in patch["connections"]:
            _, instance, pin = connection["point"]
            handle.write(f"connect {instance} {pin} {plain(connection['net'])}\n")


# The old netlist with the patch applied and its dead logic left in, for the equivalence check
def write_patched(old_path, old, patch, patched_path):
    def net_name(ref):
        if "port" in ref:
            return ref["port"]
        if "net" in ref:
            return ref["net"]
        if "new" in ref:
            return ref["new"]
        instance, pin = ref["pin"]
        return old.cells[instance][1][pin]

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "

    with open(old_path) as handle:
        text = handle.read()
    for connection in patch["connections"]:
        _, instance, pin = connection["point"]
        start = text.index(f"\\{instance} ")
        end = text.index(";", start)
        statement = text[start:end]
        old_net = escaped(old.cells[instance][1][pin])
        replaced = re.sub(rf"\.{pin}\(\s*{re.escape(old_net.strip())}\s*\)", lambda _: f".{pin}({escaped(net_name(connection['net']))})", statement)
        if replaced == statement:
            raise SystemExit(f"FAIL pin {instance}/{pin} not found in {old_path}")
        text = text[:start] + replaced + text[end:]
    wires = sorted({pin_ref["new"] for cell in patch["cells"] for pin_ref in cell["pins"].values() if "new" in pin_ref})
    header = text.index(");") + 2
    text = text[:header] + "".join(f"\n  wire {wire};" for wire in wires) + text[header:]
    lines = []
    for cell in patch["cells"]:
        pins = ", ".join(f".{pin}({escaped(net_name(ref))})" for pin, ref in sorted(cell["pins"].items()))
        lines.append(f"  {cell['master']} {cell['name']} ({pins});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(patched_path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
