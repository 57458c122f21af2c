#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUFFIX = "__switched"
OFF = "power_off_switched"


def reference(instance, *path):
    return ".".join(["dut", gate_netlist.escaped(instance)] + list(path))


def cell_kinds(paths):
    kinds = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            kinds[match.group(1)] = "flop" if "altos_dff" in body else "latch" if "altos_latch" in body else "logic"
    return kinds


def wrapper(cell, pins):
    """A cell that sees X on every input and drives X on every output while power_off is high.
    X on the clock and data of a flop, latch or macro model leaves its state unknown."""
    lines = [f"module {cell}{SUFFIX} ({OFF}, {', '.join(pins)});", f"  input {OFF};"]
    connections = []
    for pin, (direction, width) in pins.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {vector}{pin};")
        if direction == "output":
            lines.append(f"  wire {vector}{pin}_powered;")
            lines.append(f"  assign {pin} = {OFF} ? 'x : {pin}_powered;")
            connections.append(f".{pin}({pin}_powered)")
        else:
            connections.append(f".{pin}({OFF} ? 'x : {pin})")
    lines.append(f"  {cell} powered ({', '.join(connections)});")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--domain-net", default="VDD_DCC")
    parser.add_argument("--domain-instance", default="u_dcc")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.def_file):
        if not Path(path).is_file():
            sys.exit(f"{path} is missing")
    netlist = gate_netlist.Netlist(arguments.netlist)
    models = gate_netlist.read_models(arguments.cells + arguments.macros)
    kinds = cell_kinds(arguments.cells)
    arrays = {}
    for path in arguments.macros:
        arrays.update(gate_netlist.memory_arrays(path))
    for cell in arrays:
        kinds[cell] = "macro"

    missing = sorted({instance.cell for instance in netlist.instances if instance.cell not in models})
    if missing:
        sys.exit(f"no model for cells {', '.join(missing)}")

    # DOMAIN
    # The supply connections of the layout decide which cells lose power, because the resizer's
    # buffers in the fence carry no hierarchy prefix. Fill and decap cells stand in the layout alone.
    powered = gate_netlist.def_supply_instances(arguments.def_file, arguments.domain_net)
    if not powered:
        sys.exit(f"{arguments.def_file} joins no instance to {arguments.domain_net}")
    names = {instance.name for instance in netlist.instances}
    absent = powered - names
    masters = gate_netlist.def_component_masters(arguments.def_file) if absent else {}
    unknown = sorted(name for name in absent if not PHYSICAL.match(masters.get(name, "")))
    if unknown:
        sys.exit(f"{len(unknown)} instances on {arguments.domain_net} are not in the netlist, such as {unknown[0]}")
    powered &= names

    # A cell of the domain instance on the always-on supply would outlive a power-down that it
    # cannot outlive in silicon.
    prefix = arguments.domain_instance + "."
    stray = sorted(instance.name for instance in netlist.instances
                   if instance.name.startswith(prefix) and instance.name not in powered
                   and not PHYSICAL.match(instance.cell))
    if stray:
        sys.exit(f"{len(stray)} cells of {arguments.domain_instance} are not on {arguments.domain_net}, such as {stray[0]}")

    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # SWITCHED NETLIST
    # Each cell on the switched supply becomes a wrapper that drives X while power_off_switched is
    # high. Forces on every cell pin from the testbench would do the same, but the simulator slows
    # with the square of their count.
    switched = [instance for instance in netlist.instances
                if instance.name in powered and any(direction == "output" for direction, _ in models[instance.cell].values())]
    text = netlist.text
    pieces = [text[:netlist.header_end], f"\n wire {OFF};\n assign {OFF} = 1'b0;\n"]
    last = netlist.header_end
    for instance in switched:
        statement = text[instance.start:instance.end]
        name_end = re.match(r"\s*\S+\s+\S+", statement).end()
        opening = statement.index("(", name_end)
        pieces.append(text[last:instance.start])
        pieces.append(statement[:name_end].replace(instance.cell, instance.cell + SUFFIX, 1))
        pieces.append(statement[name_end:opening + 1] + f".{OFF}({OFF}),\n    " + statement[opening + 1:])
        last = instance.end
    pieces.append(text[last:])
    (out_dir / "netlist.v").write_text("".join(pieces))

    with open(out_dir / "switched_cells.v", "w") as stream:
        for cell in sorted({instance.cell for instance in switched}):
            stream.write(wrapper(cell, models[cell]))

    with open(out_dir / "power_domain.svh", "w") as stream:
        stream.write(f"localparam int DOMAIN_CELLS = {len(switched)};\n")
        stream.write(f"task automatic power_off_domain; force dut.{OFF} = 1'b1; endtask\n")
        stream.write(f"task automatic power_on_domain; release dut.{OFF}; endtask\n")

    # ALWAYS-ON FLOPS
    flops = [instance for instance in netlist.instances
             if instance.name not in powered and kinds.get(instance.cell) == "flop"]
    with open(out_dir / "always_on.svh", "w") as stream:
        stream.write(f"localparam int ALWAYS_ON_FLOPS = {len(flops)};\n")
        stream.write("wire [ALWAYS_ON_FLOPS-1:0] always_on_state;\n")
        for index, instance in enumerate(flops):
            pin = next(pin for pin, (direction, _) in models[instance.cell].items() if direction == "output")
            stream.write(f"assign always_on_state[{index}] = {reference(instance.name, pin)};\n")
        stream.write("string always_on_names [ALWAYS_ON_FLOPS] = '{\n")
        stream.write(",\n".join(f'  "{instance.name}"' for instance in flops))
        stream.write("\n};\n")

    # RANDOM START OF THE MACROS
    # Flops start at random from the simulator's option, and the arrays and read ports likewise
    # from this task, so that any unknown value comes from the power-down.
    macros = [instance for instance in netlist.instances if kinds.get(instance.cell) == "macro"]
    with open(out_dir / "macro_start.svh", "w") as stream:
        stream.write("task automatic randomize_macros;\n")
        for instance in macros:
            inside = ["powered"] if instance.name in powered else []
            array, rows = arrays[instance.cell]
            stream.write(f"  for (int row = 0; row < {rows}; row++) {reference(instance.name, *inside, array)}[row] = {{8{{$urandom()}}}};\n")
            for pin, (direction, _) in models[instance.cell].items():
                if direction == "output":
                    stream.write(f"  {reference(instance.name, *inside, pin)} = {{8{{$urandom()}}}};\n")
        stream.write("endtask\n")

    named = sum(instance.name.startswith(prefix) for instance in switched)
    print(f"domain {arguments.domain_net}: {len(switched)} cells switched ({named} under {arguments.domain_instance}, "
          f"{len(switched) - named} added by the layout flow)")
    print(f"always-on flops watched: {len(flops)}; macros started at random: {len(macros)}")


if __name__ == "__main__":
    main()
