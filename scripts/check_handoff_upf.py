#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
import tkinter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

HEADER = re.compile(r"^# Netlist (\S+): top (\S+), (\d+) instances, sha256 ([0-9a-f]{64})$", re.M)
CLAMP = re.compile(r"^(AND|OR|NAND|NOR)2x")
BUFFER = re.compile(r"^(BUF|HB|INV)")
SHOWN = 5
TCL = tkinter.Tcl()

# Options that each command may take, with the number of words each takes.
COMMANDS = {
    "upf_version": {},
    "set_design_top": {},
    "create_supply_port": {},
    "create_supply_net": {},
    "connect_supply_net": {"-ports": 1},
    "create_supply_set": {"-function": 1},
    "add_power_state": {"-state": 2},
    "create_power_domain": {"-include_scope": 0, "-supply": 1, "-elements": 1},
    "set_isolation": {"-domain": 1, "-applies_to": 1, "-elements": 1, "-isolation_supply": 1, "-clamp_value": 1,
                      "-isolation_signal": 1, "-isolation_sense": 1, "-location": 1},
    "use_interface_cell": {"-strategy": 1, "-domain": 1, "-lib_cells": 1, "-inst": 1},
}


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Check:
    def __init__(self):
        self.failures = {}

    def fail(self, group, message):
        count = self.failures.get(group, 0) + 1
        self.failures[group] = count
        if count <= SHOWN:
            print(f"FAIL {message}")

    def passed(self, group):
        return group not in self.failures

    def summary(self):
        for group, count in self.failures.items():
            if count > SHOWN:
                print(f"FAIL {group}: {count} failures, {count - SHOWN} of them not shown")
        return sum(self.failures.values())


# POWER INTENT
# The UPF runs in a safe Tcl interpreter that knows only the commands above,
# so that it is read exactly as a UPF reader reads it. Any other command, or
# an option that a command does not take, stops the check.
def read_upf(path):
    commands = []
    problems = []

    def record(*words):
        name, rest = words[0], list(words[1:])
        options = COMMANDS[name]
        fields = {"": []}
        index = 0
        while index < len(rest):
            word = rest[index]
            if not word.startswith("-") or re.fullmatch(r"-\d+(\.\d+)?", word):
                fields[""].append(word)
                index += 1
                continue
            count = options.get(word)
            if count is None or index + count >= len(rest) and count:
                problems.append(f"{name} {' '.join(words[1:2])}: option {word} is not read or has no value")
                return ""
            fields.setdefault(word, []).append(rest[index + 1] if count == 1 else rest[index + 1:index + 1 + count])
            index += 1 + count
        commands.append((name, fields))
        return ""

    TCL.createcommand("record", record)
    TCL.eval("interp create -safe upf")
    for name in COMMANDS:
        TCL.call("interp", "alias", "upf", name, "", "record", name)
    try:
        TCL.call("interp", "eval", "upf", Path(path).read_text())
    except tkinter.TclError as error:
        trace = TCL.call("interp", "eval", "upf", "set ::errorInfo").splitlines()
        stop(f"{path} does not read as UPF: {error} at {trace[2].strip() if len(trace) > 2 else '?'}")
    if problems:
        stop(f"{path}: {problems[0]}")
    return commands


def words(fields, option):
    """The words of one option's value, from its last use."""
    if option not in fields:
        return []
    return interpreter_list(fields[option][-1])


def interpreter_list(text):
    return list(TCL.splitlist(text)) if text else []


def single(fields, option, what):
    values = words(fields, option)
    if len(values) != 1:
        raise ValueError(f"{what} needs exactly one {option}")
    return values[0]


# LAYOUT
# Supply nets of every instance, from the supply nets of both sections of
# the DEF. A connection written as ( * PIN ) joins that pin of every cell.
def read_supplies(path, nets):
    text = Path(path).read_text()
    explicit = {net: set() for net in nets}
    everywhere = set()
    for section in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{section}\b.*?^END {section}", text, re.M | re.S)
        if not block:
            stop(f"{path} has no {section} section")
        for net in nets:
            for match in re.finditer(rf"^\s*-\s+{re.escape(net)}\s(.*?);", block[0], re.M | re.S):
                body = match.group(1).split(" + ")[0]
                for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                    if instance == "*":
                        everywhere.add(net)
                    elif instance != "PIN":
                        explicit[net].add(instance.replace("\\", ""))
    return explicit, everywhere


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                directions.setdefault(macro, {})
            elif len(fields) >= 2 and fields[0] == "PIN" and macro:
                pin = fields[1]
                bus = re.sub(r"\[\d+\]$", "", pin)
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and macro and pin:
                directions[macro].setdefault(bus, fields[1].lower())
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] == pin:
                pin = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("upf")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    arguments = parser.parse_args()
    for path in [arguments.upf, arguments.netlist, arguments.def_file] + arguments.lef:
        if not Path(path).is_file():
            stop(f"{path} is missing")
    check = Check()

    commands = read_upf(arguments.upf)
    netlist = gate_netlist.Netlist(arguments.netlist)
    top = re.findall(r"^module\s+(\S+?)\s*\(", netlist.text, re.M)[-1]
    directions = read_directions(arguments.lef)
    instances = {instance.name: instance for instance in netlist.instances}
    print(f"netlist {arguments.netlist}: top {top}, {len(instances)} instances")

    # HEADER
    # The UPF must name the netlist it was written for, and that must be this one.
    header = HEADER.search(Path(arguments.upf).read_text())
    checksum = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()
    if not header:
        check.fail("header", f"{arguments.upf} names no netlist in its header")
    else:
        _, header_top, count, header_checksum = header.groups()
        if header_top != top or int(count) != len(instances):
            check.fail("header", f"{arguments.upf} was written for top {header_top} with {count} instances, "
                       f"the netlist has top {top} with {len(instances)}")
        if header_checksum != checksum:
            check.fail("header", f"{arguments.upf} was written for a netlist of sha256 {header_checksum[:16]}, "
                       f"not for {arguments.netlist} ({checksum[:16]})")

    # UPF CONTENTS
    supply_sets = {}
    domains = {}
    strategies = {}
    interface_cells = {}
    supply_nets = set()
    try:
        for name, fields in commands:
            target = fields[""][0] if fields[""] else ""
            if name == "set_design_top" and target != top:
                check.fail("header", f"the UPF sets top {target}, the netlist's is {top}")
            elif name == "create_supply_net":
                supply_nets.add(target)
            elif name == "create_supply_set":
                functions = dict(interpreter_list(function)[:2] for function in fields.get("-function", []))
                supply_sets[target] = functions
            elif name == "create_power_domain":
                domains[target] = {"scope": "-include_scope" in fields,
                                   "supply": words(fields, "-supply")[1:2],
                                   "elements": words(fields, "-elements")}
            elif name == "set_isolation":
                strategies[target] = {
                    "domain": single(fields, "-domain", target),
                    "applies_to": single(fields, "-applies_to", target),
                    "elements": set(words(fields, "-elements")),
                    "supply": single(fields, "-isolation_supply", target),
                    "clamp_value": single(fields, "-clamp_value", target),
                    "signal": single(fields, "-isolation_signal", target),
                    "sense": single(fields, "-isolation_sense", target)}
            elif name == "use_interface_cell":
                interface_cells[target] = {"strategy": single(fields, "-strategy", target),
                                           "lib_cells": words(fields, "-lib_cells"),
                                           "insts": words(fields, "-inst")}
    except ValueError as error:
        stop(f"{arguments.upf}: {error}")

    for name, functions in supply_sets.items():
        for function in ("power", "ground"):
            if functions.get(function) not in supply_nets:
                stop(f"supply set {name} has no {function} net of the UPF")
    scope = [name for name, domain in domains.items() if domain["scope"]]
    if len(scope) != 1:
        stop(f"the UPF has {len(scope)} domains with -include_scope, not one")
    scope = scope[0]
    for name, domain in domains.items():
        if not domain["supply"] or domain["supply"][0] not in supply_sets:
            stop(f"domain {name} has no primary supply set of the UPF")
        domain["power"] = supply_sets[domain["supply"][0]]["power"]
        domain["ground"] = supply_sets[domain["supply"][0]]["ground"]
    for name, strategy in strategies.items():
        if strategy["domain"] not in domains or strategy["domain"] == scope:
            stop(f"strategy {name} isolates {strategy['domain']}, which is no switched domain of the UPF")
        if strategy["supply"] not in supply_sets:
            stop(f"strategy {name} has no isolation supply set of the UPF")
        if strategy["applies_to"] != "outputs" or strategy["clamp_value"] not in ("0", "1") \
                or strategy["sense"] not in ("low", "high"):
            stop(f"strategy {name}: only outputs, clamp values 0 and 1 and senses low and high are read")
    for name, cells in interface_cells.items():
        if cells["strategy"] not in strategies:
            stop(f"interface cells {name} name no strategy of the UPF")

    # DOMAIN OF EACH INSTANCE
    # Instances that no other domain names belong to the one with -include_scope.
    domain_of = {}
    for name, domain in domains.items():
        if domain["scope"]:
            continue
        if not domain["elements"]:
            check.fail("domains", f"domain {name} names no elements")
        for element in domain["elements"]:
            if element not in instances:
                check.fail("domains", f"{name} element {element} is no instance of the netlist")
            elif element in domain_of:
                check.fail("domains", f"{element} is named by {domain_of[element]} and {name}")
            else:
                domain_of[element] = name
    for name in instances:
        domain_of.setdefault(name, scope)
    counts = {name: 0 for name in domains}
    for name in instances:
        counts[domain_of[name]] += 1
    for name in domains:
        if name != scope and not counts[name]:
            check.fail("domains", f"{name} holds no instance of the netlist")

    # SUPPLIES
    # Every instance of the netlist sits in the layout on the power and ground
    # of its domain's supply set and on no other supply net of the UPF.
    explicit, everywhere = read_supplies(arguments.def_file, sorted(supply_nets))
    for name, instance in instances.items():
        domain = domains[domain_of[name]]
        on = {net for net in supply_nets if name in explicit[net] or net in everywhere}
        powers = {net for net in on if net in {d["power"] for d in domains.values()}}
        grounds = on - powers
        if powers != {domain["power"]} or grounds != {domain["ground"]}:
            found = ", ".join(sorted(on)) or "no supply net"
            check.fail("supplies", f"{name} ({instance.cell}) is on {found} in the layout, but the UPF puts it in "
                       f"{domain_of[name]} on {domain['power']} and {domain['ground']}")
    if check.passed("supplies"):
        print("ok   " + ", ".join(f"{counts[name]} instances of {name} on {domain['power']}"
                                  for name, domain in domains.items()))

    # CONNECTIONS
    drivers = {}
    sinks = {}
    pins = {}
    for name, instance in instances.items():
        if instance.cell not in directions:
            stop(f"no LEF for {instance.cell} of {name}")
        for pin, bits in instance.pins.items():
            direction = directions[instance.cell].get(pin)
            if direction is None:
                stop(f"{instance.cell} has no pin {pin} in the LEF ({name})")
            pins[f"{name}/{pin}"] = (bits, direction)
            for bit in bits:
                if direction == "output":
                    drivers[bit] = f"{name}/{pin}"
                else:
                    sinks.setdefault(bit, []).append(f"{name}/{pin}")
    if netlist.assigns:
        stop(f"{arguments.netlist} joins nets by assign, which this check does not follow")
    port_bits = set()
    for port, (_, msb, lsb) in netlist.ports.items():
        if msb is None:
            port_bits.add(port)
        else:
            step = -1 if msb >= lsb else 1
            port_bits.update(f"{port}[{bit}]" for bit in range(msb, lsb + step, step))
    nets = set(drivers) | set(sinks) | port_bits

    def instance_of(pin):
        return pin.rsplit("/", 1)[0]

    # ISOLATION CELLS
    # Each named cell exists with the lib cell named for it, outside the
    # domain it isolates and on its isolation supply. Its data input comes
    # from one of the strategy's elements, and its other input is the
    # isolation signal through buffers and inverters. The level of that
    # input while the signal isolates must force the clamp value.
    for name, strategy in strategies.items():
        for element in sorted(strategy["elements"]):
            if element not in pins:
                check.fail("strategies", f"{name} element {element} is no pin of the netlist")
            elif pins[element][1] != "output" or domain_of[instance_of(element)] != strategy["domain"]:
                check.fail("strategies", f"{name} element {element} is no output of {strategy['domain']}")
        if strategy["signal"] not in nets:
            check.fail("strategies", f"{name} isolation signal {strategy['signal']} is no net or port of the "
                       "netlist")

    isolation = {}
    for cells_name, cells in interface_cells.items():
        strategy = strategies[cells["strategy"]]
        power = supply_sets[strategy["supply"]]["power"]
        for name in cells["insts"]:
            if name not in instances:
                check.fail("isolation", f"{cells_name} instance {name} is no instance of the netlist")
                continue
            if name in isolation:
                check.fail("isolation", f"{name} is named as an isolation cell twice")
            cell = instances[name].cell
            if cell not in cells["lib_cells"]:
                check.fail("isolation", f"{cells_name} instance {name} is {cell}, "
                           f"not {' or '.join(cells['lib_cells'])}")
            if domain_of[name] != scope:
                check.fail("isolation", f"isolation cell {name} lies in {domain_of[name]}, not in {scope}")
            if name not in explicit.get(power, set()) and power not in everywhere:
                check.fail("isolation", f"isolation cell {name} is not on {power}, the power of "
                           f"{strategy['supply']}")
            function = CLAMP.match(cell)
            if not function:
                check.fail("isolation", f"isolation cell {name} is {cell}, not a two-input AND, OR, NAND or NOR")
                continue
            inputs = [f"{name}/{pin}" for pin in instances[name].pins if directions[cell][pin] == "input"]
            data = [pin for pin in inputs if drivers.get(pins[pin][0][0]) in strategy["elements"]]
            if len(data) != 1 or len(inputs) != 2:
                check.fail("isolation", f"isolation cell {name} reads {len(data)} elements of "
                           f"{cells['strategy']}, not one")
                continue
            isolation[name] = (cells["strategy"], data[0])
            enable = next(pin for pin in inputs if pin != data[0])

            net = pins[enable][0][0]
            inversions = 0
            steps = 0
            while net != strategy["signal"] and net in drivers and steps < 50:
                steps += 1
                source = drivers[net]
                source_cell = instances[instance_of(source)].cell
                if not BUFFER.match(source_cell):
                    break
                inversions += source_cell.startswith("INV")
                net = pins[f"{instance_of(source)}/A"][0][0]
            if net != strategy["signal"]:
                check.fail("isolation", f"isolation cell {name} takes {enable} from {net}, "
                           f"not from {strategy['signal']} through buffers and inverters")
                continue
            active = (strategy["sense"] == "high") ^ (inversions % 2 == 1)
            forcing = function[1] in ("OR", "NOR")
            if active != forcing:
                check.fail("isolation", f"isolation cell {name} ({cell}) is not forced by {enable} "
                           f"while {strategy['signal']} is {strategy['sense']}")
                continue
            clamp_value = "1" if function[1] in ("OR", "NAND") else "0"
            if clamp_value != strategy["clamp_value"]:
                check.fail("isolation", f"isolation cell {name} ({cell}) clamps to {clamp_value}, not to "
                           f"{strategy['clamp_value']} of {cells['strategy']}")
    for name, strategy in strategies.items():
        count = sum(1 for entry in isolation.values() if entry[0] == name)
        used = {drivers[pins[entry[1]][0][0]] for entry in isolation.values() if entry[0] == name}
        for element in sorted(strategy["elements"] & set(pins) - used):
            check.fail("strategies", f"{name} element {element} feeds no isolation cell of {name}")
        if not count:
            check.fail("isolation", f"{name} names no isolation cell of the netlist")
        elif check.passed("isolation"):
            print(f"ok   {name}: {count} isolation cells on {strategy['signal']}, active {strategy['sense']}, "
                  f"clamp {strategy['clamp_value']}, {len(strategy['elements'])} elements")

    # CROSSINGS
    # Every net out of a switched domain reaches other domains only at the
    # data input of an isolation cell that isolates its driver.
    for net, driver in drivers.items():
        source_domain = domain_of[instance_of(driver)]
        if source_domain == scope:
            continue
        if net in port_bits:
            check.fail("crossings", f"{net} from {driver} of {source_domain} is a port, with no isolation cell")
        for sink in sinks.get(net, []):
            instance = instance_of(sink)
            if domain_of[instance] == source_domain:
                continue
            entry = isolation.get(instance)
            if not entry or entry[1] != sink or driver not in strategies[entry[0]]["elements"]:
                check.fail("crossings", f"{net} from {driver} of {source_domain} reaches {sink} of "
                           f"{domain_of[instance]} without a named isolation cell")
    if check.passed("crossings") and check.passed("domains"):
        print(f"ok   every net out of {', '.join(name for name in domains if name != scope)} "
              "passes a named isolation cell")

    failures = check.summary()
    if failures:
        print(f"check_handoff_upf: {failures} failure{'s' if failures > 1 else ''}")
        sys.exit(1)
    print("check_handoff_upf: passed")


main()
