#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import gate_netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def replace(netlist, instance, statement):
    return netlist.text[:instance.start] + statement + netlist.text[instance.end:]


def connect(statement, pin, net):
    """The statement with one pin moved to another net, or left open where net is empty."""
    pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\((?:\\\S+\s|[^()])*\)")
    if not pattern.search(statement):
        sys.exit(f"no pin {pin} in: {statement[:120]}")
    target = gate_netlist.escaped(net) if net else ""
    return pattern.sub(lambda match: f".{pin}({target})", statement, count=1)


def cut_scan(netlist, arguments):
    chains = {}
    chain = None
    for line in Path(arguments.chains).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
            chains[chain] = []
        elif words:
            chains[chain].append(words[0].replace("\\", ""))
    name = chains[arguments.chain][arguments.position - 1]
    flop = netlist.find(name)
    print(f"scan input of chain {arguments.chain}, flop {arguments.position} ({name}) left open")
    return replace(netlist, flop, connect(netlist.text[flop.start:flop.end], "SI", ""))


def bypass_clamp(netlist, arguments):
    gates = [instance for instance in netlist.instances if instance.name.startswith("u_clamp_")]
    uses = collections.Counter(net for gate in gates for pin, nets in gate.pins.items() if pin != "Y" for net in nets)
    targets = sorted((instance for instance in gates if instance.name.startswith(arguments.clamp + ".")),
                     key=lambda instance: instance.name)
    if not targets:
        sys.exit(f"no clamp gate {arguments.clamp}.* in {netlist.path}")
    gate = targets[0]
    inputs = sorted((pin for pin in gate.pins if pin != "Y"), key=lambda pin: uses[gate.pins[pin][0]])
    data = gate.pins[inputs[0]][0]
    output = gate.pins["Y"][0]
    print(f"clamp gate {gate.name} ({gate.cell}) replaced by a buffer from {data}, the enable "
          f"{gate.pins[inputs[-1]][0]} dropped")
    statement = (f" BUFx2_ASAP7_75t_R {gate_netlist.escaped(gate.name)} (.A({gate_netlist.escaped(data)}),\n"
                 f"    .Y({gate_netlist.escaped(output)}));")
    return replace(netlist, gate, statement.lstrip())


def drop_reset(netlist, arguments):
    drivers = {}
    for instance in netlist.instances:
        for pin in ("Y", "QN"):
            for net in instance.pins.get(pin, []):
                drivers[net] = instance
    sources = {left: right for lefts, rights in netlist.assigns for left, right in zip(lefts, rights)}
    net = arguments.port
    while net in sources:
        net = sources[net]
    instance = drivers.get(net)
    while instance is not None and PASS_THROUGH.match(instance.cell):
        net = instance.pins["A"][0]
        while net in sources:
            net = sources[net]
        instance = drivers.get(net)
    if instance is None or "D" not in instance.pins or "QN" not in instance.pins:
        sys.exit(f"no flop found behind output {arguments.port}")
    own = instance.pins["QN"][0]
    print(f"flop {instance.name} behind {arguments.port} takes its own QN on D, so no reset reaches it")
    return replace(netlist, instance, connect(netlist.text[instance.start:instance.end], "D", own))


def force_gate(netlist, arguments):
    drivers = {}
    for instance in netlist.instances:
        for pin in ("Y", "QN", "GCLK"):
            for net in instance.pins.get(pin, []):
                drivers[net] = instance
    sources = {left: right for lefts, rights in netlist.assigns for left, right in zip(lefts, rights)}

    def driver(net):
        while net in sources:
            net = sources[net]
        return drivers.get(net)

    if arguments.flop:
        # Synthesis appends the flop's kind to the register's name.
        found = [instance for instance in netlist.instances
                 if instance.name == arguments.flop or instance.name.startswith(arguments.flop + "$")]
        if len(found) != 1:
            sys.exit(f"{len(found)} flops named {arguments.flop} in {netlist.path}, not one")
        flop = found[0]
        where = f"flop {flop.name}"
    else:
        flop = driver(arguments.port)
        while flop is not None and PASS_THROUGH.match(flop.cell):
            flop = driver(flop.pins["A"][0])
        if flop is None or "CLK" not in flop.pins or "QN" not in flop.pins:
            sys.exit(f"no flop found behind output {arguments.port}")
        where = f"flop {flop.name} behind {arguments.port}"

    # Clock buffers of the tree may sit between the gate and the flop.
    gate = driver(flop.pins["CLK"][0])
    while gate is not None and PASS_THROUGH.match(gate.cell):
        gate = driver(gate.pins["A"][0])
    if gate is None or not gate.cell.startswith("ICG"):
        sys.exit(f"{where} is not clocked through a clock gate")
    effect = "loads in every cycle" if arguments.enable else "never loads"
    print(f"clock gate {gate.name} of {where} has its enable {gate.pins['ENA'][0]} tied to "
          f"{arguments.enable}, so it {effect}")
    statement = netlist.text[gate.start:gate.end]
    pattern = re.compile(r"\.\s*ENA\s*\((?:\\\S+\s|[^()])*\)")
    if not pattern.search(statement):
        sys.exit(f"no pin ENA in: {statement[:120]}")
    return replace(netlist, gate, pattern.sub(f".ENA(1'b{arguments.enable})", statement, count=1))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("cut-scan")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--chain", type=int, default=3)
    scan.add_argument("--position", type=int, default=1000)
    clamp = commands.add_parser("bypass-clamp")
    clamp.add_argument("--clamp", default="u_clamp_dcc_valid")
    reset = commands.add_parser("drop-reset")
    reset.add_argument("--port", default="err_ecc_double")
    gate = commands.add_parser("force-gate")
    gate_target = gate.add_mutually_exclusive_group(required=True)
    gate_target.add_argument("--port")
    gate_target.add_argument("--flop")
    gate.add_argument("--enable", type=int, choices=(0, 1), default=1)
    for command in (scan, clamp, reset, gate):
        command.add_argument("netlist")
        command.add_argument("out")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        sys.exit(f"{arguments.netlist} is missing")
    netlist = gate_netlist.Netlist(arguments.netlist)
    make = {"cut-scan": cut_scan, "bypass-clamp": bypass_clamp, "drop-reset": drop_reset,
            "force-gate": force_gate}[arguments.command]
    text = make(netlist, arguments)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
