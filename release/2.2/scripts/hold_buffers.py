#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

# The router's hold repair names its buffers hold<N>. The kit's hold cells count whatever their name.
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"HB[1-4]xp67_")
BUFFER_MASTER = re.compile(r"(BUF|INV|HB\d)x")
FLOP_MASTER = re.compile(r"(SDF|DFF)")
SCAN_FLOP_MASTER = re.compile(r"SDFH")
GATE_MASTER = re.compile(r"ICG")
SRAM_MASTER = re.compile(r"fake(ram|regfile)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SCAN_INPUT = re.compile(r"scan_in(\[\d+\])?$")

SECTION = re.compile(r"(COMPONENTS|PINS|NETS|REGIONS|GROUPS|SPECIALNETS|VIAS|NONDEFAULTRULES|BLOCKAGES|FILLS"
                     r"|PROPERTYDEFINITIONS|SCANCHAINS|STYLES|SLOTS)\s+(\d+)\s*;")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);")
PORT = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REQUIRED = ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS")

ENDPOINT_CLASSES = ("SI of a stitch", "SI from a scan input", "D from a register", "D from a port", "D from logic",
                    "SRAM pins", "other", "mixed", "undecided")
REGISTER_CLASSES = ("SI of a stitch", "D from a register")
RELATIONS = ("same leaf", "same gate, different leaves", "different gates", "free leaf against gate",
             "both free, different leaves", "across the region", "mixed")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# DEF READER
class Layout:
    def __init__(self, path, components_only=False):
        self.path = path
        self.masters = {}
        self.repair = set()
        self.ports = {}
        self.nets = []
        self.pin_net = {}
        self.regions = set()
        self.groups = {}
        self.counts = {}
        self.read(components_only)

    def fail(self, number, text):
        raise DefError(f"{self.path} line {number} does not parse: {text.strip()[:120]}")

    def read(self, components_only):
        try:
            handle = open(self.path, encoding="ascii")
        except OSError as error:
            raise DefError(f"cannot read {self.path}: {error.strerror}")
        with handle:
            section = None
            found = {}
            ended = False
            net = None
            group = None
            try:
                for number, line in enumerate(handle, 1):
                    text = line.strip()
                    if section is None:
                        match = SECTION.match(text)
                        if match:
                            section = match.group(1)
                            if section in found:
                                raise DefError(f"{self.path} has a second {section} section at line {number}")
                            found[section] = 0
                            self.counts[section] = int(match.group(2))
                        elif text == "END DESIGN":
                            ended = True
                            break
                        continue
                    if text == f"END {section}":
                        if net is not None or group is not None:
                            self.fail(number, text)
                        if section in REQUIRED and found[section] != self.counts[section]:
                            raise DefError(f"{self.path}: {section} declares {self.counts[section]} entries "
                                           f"and holds {found[section]}")
                        if section == "COMPONENTS" and components_only:
                            return
                        section = None
                        continue
                    if section == "COMPONENTS":
                        match = COMPONENT.fullmatch(text)
                        if match is None:
                            self.fail(number, text)
                        name, master, options = match.groups()
                        self.masters[name] = master
                        if "+ SOURCE TIMING" in options:
                            self.repair.add(name)
                        region = re.search(r"\+\s+REGION\s+(\S+)", options)
                        if region:
                            self.groups.setdefault(region.group(1), []).append(name)
                        found[section] += 1
                    elif section == "PINS":
                        if text.startswith("-"):
                            match = PORT.fullmatch(text)
                            if match is None:
                                self.fail(number, text)
                            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", match.group(2))
                            self.ports[match.group(1)] = direction.group(1) if direction else "INOUT"
                            found[section] += 1
                        elif not text.startswith("+"):
                            self.fail(number, text)
                    elif section == "NETS":
                        net = self.read_net_line(number, text, net)
                        if net is None:
                            found[section] += 1
                    elif section == "REGIONS":
                        match = re.fullmatch(r"-\s+(\S+)(\s+\(\s*-?\d+\s+-?\d+\s*\))+.*;", text)
                        if match is None:
                            self.fail(number, text)
                        self.regions.add(match.group(1))
                        found[section] += 1
                    elif section == "GROUPS":
                        group = self.read_group_line(number, text, group)
                        if group is None:
                            found[section] += 1
            except UnicodeDecodeError:
                raise DefError(f"{self.path} is not a text DEF")
        missing = [name for name in REQUIRED if name not in found]
        if components_only:
            missing = ["COMPONENTS"] if "COMPONENTS" not in found else []
        if missing:
            raise DefError(f"{self.path} has no {', '.join(missing)} section")
        if section is not None or not ended:
            raise DefError(f"{self.path} ends inside {section or 'the design'}, without END DESIGN")

    # A net is a list of connections followed by options and routes. Power and ground nets are
    # dropped, because every cell sits on them.
    def read_net_line(self, number, text, net):
        ends = text.endswith(";")
        if ends:
            text = text[:-1]
        if net is None:
            if not text.startswith("-"):
                self.fail(number, text)
            fields = text[1:].split(None, 1)
            if not fields:
                self.fail(number, text)
            net = {"connections": [], "options": False, "power": False}
            text = fields[1] if len(fields) > 1 else ""
        if net["options"]:
            if not (text.startswith("NEW") or text.startswith("+")):
                self.fail(number, text)
        else:
            connections, plus, options = text.partition("+")
            found = CONNECTION.findall(connections)
            if CONNECTION.sub("", connections).strip():
                self.fail(number, text)
            net["connections"].extend(found)
            if plus:
                net["options"] = True
                text = plus + options
        if net["options"] and re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
            net["power"] = True
        if not ends:
            return net
        if not net["power"]:
            index = len(self.nets)
            self.nets.append(net["connections"])
            for instance, pin in net["connections"]:
                if instance != "PIN":
                    self.pin_net[(instance, pin)] = index
        return None

    def read_group_line(self, number, text, group):
        ends = text.endswith(";")
        if ends:
            text = text[:-1]
        tokens = text.split()
        if group is None:
            if len(tokens) < 2 or tokens[0] != "-":
                self.fail(number, text)
            group = {"name": tokens[1], "members": [], "options": [], "in_options": False}
            tokens = tokens[2:]
        for token in tokens:
            if token == "+":
                group["in_options"] = True
            elif group["in_options"]:
                group["options"].append(token)
            else:
                group["members"].append(token)
        if not ends:
            return group
        region = group["name"]
        if "REGION" in group["options"]:
            position = group["options"].index("REGION")
            if position + 1 >= len(group["options"]):
                self.fail(number, text)
            region = group["options"][position + 1]
        self.groups.setdefault(region, []).extend(group["members"])
        return None

    def check_connections(self):
        for connections in self.nets:
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise DefError(f"{self.path}: a net connects to port {pin}, which PINS does not hold")
                elif instance not in self.masters:
                    raise DefError(f"{self.path}: a net connects to {plain(instance)}, which COMPONENTS does not hold")

    def region_members(self, region):
        if region not in self.regions:
            raise DefError(f"{self.path} has no region {region}")
        if region not in self.groups:
            raise DefError(f"{self.path} has no group in region {region}")
        members = set()
        patterns = []
        for member in self.groups[region]:
            if "*" in member or "?" in member:
                patterns.append(re.compile(fnmatch.translate(member)))
            else:
                members.add(member)
        if patterns:
            members.update(name for name in self.masters if any(pattern.match(name) for pattern in patterns))
        return members


# NETLIST QUERIES
class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.masters = layout.masters
        self.drivers = [[connection for connection in connections if self.is_source(*connection)]
                        for connections in layout.nets]
        self.clocks = {}
        self.origins = {}

    def is_source(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports[pin] == "INPUT"
        base = pin.split("[")[0]
        if SRAM_MASTER.match(self.masters[instance]):
            return base.endswith("_out")
        return base in OUTPUT_PINS

    def net_of(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    # Back through buffers and inverters to the cell or port that drives the net.
    def source(self, net):
        through = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            kind, driver = self.driver(net)
            if kind != "buffer":
                return kind, driver, through
            through.append(driver)
            net = self.net_of(driver, "A")
        return "undriven", None, through

    def driver(self, net):
        drivers = self.drivers[net]
        if len(drivers) != 1:
            return ("undriven" if not drivers else "several drivers"), None
        instance, pin = drivers[0]
        if instance == "PIN":
            return "port", pin
        master = self.masters[instance]
        if BUFFER_MASTER.match(master):
            return "buffer", instance
        if FLOP_MASTER.match(master):
            return "register", instance
        if SRAM_MASTER.match(master):
            return "macro", instance
        return "logic", instance

    # The same walk for every hold buffer, keeping the result and the first hold buffer on the way for
    # every net passed.
    def origin(self, net, holds):
        walked = []
        while net is not None and net not in self.origins:
            walked.append(net)
            kind, driver = self.driver(net)
            if kind != "buffer":
                self.origins[net] = (kind, driver, None)
                walked.pop()
                break
            self.origins[net] = ("undriven", None, None)
            net = self.net_of(driver, "A")
        kind, driver, first = self.origins.get(net, ("undriven", None, None))
        for passed in reversed(walked):
            buffer = self.driver(passed)[1]
            if first is None and buffer in holds:
                first = buffer
            self.origins[passed] = (kind, driver, first)
        return kind, driver, first

    # The leaf is the cell that drives the flop's clock pin, and the gate the first clock gate
    # behind it. A flop whose tree reaches the clock port without a gate is free.
    def clock(self, flop):
        if flop in self.clocks:
            return self.clocks[flop]
        net = self.net_of(flop, "CLK")
        leaf = gate = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers[net]
            if len(drivers) != 1:
                break
            instance, pin = drivers[0]
            if leaf is None:
                leaf = f"port {pin}" if instance == "PIN" else instance
            if instance == "PIN":
                break
            master = self.masters[instance]
            if GATE_MASTER.match(master):
                gate = instance
                break
            if not BUFFER_MASTER.match(master):
                break
            net = self.net_of(instance, "A")
        self.clocks[flop] = (leaf, gate)
        return leaf, gate

    def relation(self, launch, capture, region):
        if (launch in region) != (capture in region):
            return "across the region"
        launch_leaf, launch_gate = self.clock(launch)
        capture_leaf, capture_gate = self.clock(capture)
        if launch_leaf is not None and launch_leaf == capture_leaf:
            return "same leaf"
        if launch_gate and capture_gate:
            return "same gate, different leaves" if launch_gate == capture_gate else "different gates"
        if launch_gate or capture_gate:
            return "free leaf against gate"
        return "both free, different leaves"


# HOLD BUFFERS
def hold_buffers(layout):
    return sorted(name for name, master in layout.masters.items()
                  if HOLD_NAME.match(name) or HOLD_MASTER.match(master))


# Forward from a buffer through hold buffers and the repair's own buffers and inverters to the pins
# that it finally drives. Each buffer's pins are kept, because a long chain would otherwise be
# walked once for every buffer in it.
class Loads:
    def __init__(self, netlist, holds):
        self.netlist = netlist
        self.holds = holds
        self.found = {}

    def passes(self, instance, pin):
        layout = self.netlist.layout
        if pin != "A" or instance == "PIN":
            return False
        return instance in self.holds or (instance in layout.repair and BUFFER_MASTER.match(layout.masters[instance]))

    def split(self, cell):
        net = self.netlist.net_of(cell, "Y")
        if net is None:
            return [], [(None, cell)]
        following = []
        direct = []
        for instance, pin in self.netlist.layout.nets[net]:
            if instance == cell and pin == "Y":
                continue
            if self.passes(instance, pin):
                following.append(instance)
            else:
                direct.append((instance, pin))
        return following, direct

    def of(self, buffer):
        stack = [buffer]
        open_cells = {}
        while stack:
            cell = stack[-1]
            if cell in self.found:
                stack.pop()
                continue
            if cell not in open_cells:
                open_cells[cell] = self.split(cell)
                # A loop of buffers is cut where it closes.
                stack.extend(following for following in open_cells[cell][0]
                             if following not in self.found and following not in open_cells)
                continue
            stack.pop()
            following, direct = open_cells.pop(cell)
            loads = list(direct)
            for instance in following:
                loads.extend(self.found.get(instance, ()))
            self.found[cell] = loads
        return self.found[buffer]


def endpoint_class(netlist, endpoint, source):
    instance, pin = endpoint
    kind, driver = source
    if instance is None or kind in ("undriven", "several drivers"):
        return "undecided"
    if instance == "PIN":
        return "other"
    master = netlist.masters[instance]
    if SRAM_MASTER.match(master):
        return "SRAM pins"
    if SCAN_FLOP_MASTER.match(master) and pin == "SI":
        if kind == "register":
            return "SI of a stitch"
        if kind == "port" and SCAN_INPUT.match(driver):
            return "SI from a scan input"
        return "other"
    if FLOP_MASTER.match(master) and pin == "D":
        if kind == "register":
            return "D from a register"
        if kind == "port":
            return "D from a port"
        if kind == "logic":
            return "D from logic"
    return "other"


# STAGES
def first_stages(buffers, stages):
    found = {}
    for stage, path in stages:
        names = Layout(path, components_only=True).masters
        for buffer in buffers:
            if buffer not in found and buffer in names:
                found[buffer] = stage
    return found


# REPORT
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    print("\n".join(lines) + "\n")


def stage_argument(text):
    stage, separator, path = text.partition("=")
    if not separator or not stage or not path:
        raise argparse.ArgumentTypeError(f"expected STAGE=PATH, got {text}")
    return stage, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--port-limit", type=int, required=True, help="most hold buffers allowed on one port input")
    parser.add_argument("--stage", type=stage_argument, action="append", default=[],
                        help="STAGE=PATH of an earlier DEF, in flow order")
    parser.add_argument("--region", default="DCC")
    parser.add_argument("--list", help="file for one line per hold buffer")
    parser.add_argument("--ports", help="file for one line per port input with its hold buffers")
    arguments = parser.parse_args()

    try:
        layout = Layout(arguments.def_file)
        layout.check_connections()
        region = layout.region_members(arguments.region)
        netlist = Netlist(layout)
        buffers = hold_buffers(layout)
        holds = set(buffers)
        stages = first_stages(buffers, arguments.stage)
    except DefError as error:
        print(f"FAIL {error}")
        return 1

    # CLASS OF EACH BUFFER
    # Repair often buffers a net that feeds logic beside the pin that needed the delay, so logic
    # loads are left out of the class wherever a register or SRAM pin is among the loads.
    classes = {}
    relations = {}
    chains = collections.defaultdict(set)
    served = collections.defaultdict(set)
    beside_logic = 0
    details = {}
    loads_of = Loads(netlist, holds)
    on_port = collections.Counter()
    for buffer in buffers:
        kind, driver, first = netlist.origin(netlist.net_of(buffer, "A"), holds)
        source = (kind, driver)
        # A hold buffer sits on a port input when the walk back from its input through buffers and
        # inverters ends at that port. Every hold buffer between the port and the first other cell
        # counts, whatever its loads, and none behind logic.
        if kind == "port":
            on_port[driver] += 1
        first = first or buffer
        loads = loads_of.of(buffer)
        load_classes = {load: endpoint_class(netlist, load, source) for load in loads}
        kinds = set(load_classes.values()) or {"undecided"}
        if len(kinds) > 1 and "other" in kinds:
            kinds.discard("other")
            beside_logic += 1
        if "undecided" in kinds:
            kind = "undecided"
        else:
            kind = kinds.pop() if len(kinds) == 1 else "mixed"
        classes[buffer] = kind
        chains[kind].add(first)
        served[kind].update(load for load, value in load_classes.items() if value == kind)
        if kind in REGISTER_CLASSES:
            found = {netlist.relation(source[1], load[0], region)
                     for load, value in load_classes.items() if value == kind}
            relations[buffer] = found.pop() if len(found) == 1 else "mixed"
        details[buffer] = (kind, source, loads)

    # SCAN STITCHES
    stitches = collections.Counter()
    buffered = collections.Counter()
    stitch_buffers = collections.defaultdict(set)
    different_gates = different_leaves = 0
    for flop, master in layout.masters.items():
        if not SCAN_FLOP_MASTER.match(master):
            continue
        kind, launch, through = netlist.source(netlist.net_of(flop, "SI"))
        if kind != "register":
            continue
        relation = netlist.relation(launch, flop, region)
        stitches[relation] += 1
        on_path = [cell for cell in through if cell in holds]
        if on_path:
            buffered[relation] += 1
            stitch_buffers[relation].update(on_path)
        launch_leaf, launch_gate = netlist.clock(launch)
        capture_leaf, capture_gate = netlist.clock(flop)
        different_gates += launch_gate != capture_gate
        different_leaves += launch_leaf != capture_leaf

    # TABLES
    total = len(buffers)
    print(f"{total} hold buffers in {arguments.def_file}, limit {arguments.limit}, "
          f"{arguments.port_limit} on a port input\n")

    masters = collections.Counter(layout.masters[buffer] for buffer in buffers)
    table("BY MASTER", ("master", "buffers"), [(master, count) for master, count in sorted(masters.items())])

    rows = [(kind, sum(1 for value in classes.values() if value == kind), len(chains[kind]), len(served[kind]))
            for kind in ENDPOINT_CLASSES]
    rows.append(("total", total, len(set().union(*chains.values())), ""))
    table("BY ENDPOINT", ("class", "buffers", "chains", "endpoints"), rows)
    print(f"{beside_logic} buffers also drive logic beside the pins of their class\n")

    if arguments.stage:
        counts = collections.Counter(stages.get(buffer, "later") for buffer in buffers)
        rows = [(stage, counts[stage]) for stage, _ in arguments.stage] + [("later", counts["later"])]
        table("BY FIRST STAGE", ("stage", "buffers"), rows)

    rows = []
    for relation in RELATIONS:
        counts = [sum(1 for buffer, value in relations.items() if value == relation and classes[buffer] == kind)
                  for kind in REGISTER_CLASSES]
        if relation != "mixed" or sum(counts):
            rows.append((relation, *counts, sum(counts)))
    table("BY CLOCK RELATION, REGISTER TO REGISTER", ("relation", *REGISTER_CLASSES, "total"), rows)

    rows = [(relation, stitches[relation], buffered[relation], len(stitch_buffers[relation]))
            for relation in RELATIONS if relation != "mixed"]
    rows.append(("total", sum(stitches.values()), sum(buffered.values()),
                 len(set().union(*stitch_buffers.values()))))
    table("SCAN STITCHES", ("relation", "stitches", "with hold buffers", "hold buffers"), rows)
    print(f"stitches behind different gates: {different_gates}, behind different leaves: {different_leaves}\n")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            print("buffer master stage class relation source loads", file=handle)
            for buffer in buffers:
                kind, source, loads = details[buffer]
                names = " ".join(f"{plain(load[0] or '-')}/{load[1]}" for load in loads)
                print(plain(buffer), layout.masters[buffer], stages.get(buffer, "-"), kind.replace(" ", "_"),
                      relations.get(buffer, "-").replace(" ", "_"), plain(source[1] or "-"), names, file=handle)

    # PORT INPUTS
    inputs = sorted(port for port, direction in layout.ports.items() if direction == "INPUT")
    rows = []
    for low, high, label in ((0, 0, "0"), (1, 1, "1"), (2, 2, "2"), (3, None, "3 or more")):
        counts = [on_port[port] for port in inputs if on_port[port] >= low and (high is None or on_port[port] <= high)]
        rows.append((label, len(counts), sum(counts)))
    rows.append(("total", len(inputs), sum(on_port[port] for port in inputs)))
    table("BY PORT INPUT", ("hold buffers", "inputs", "buffers"), rows)
    if arguments.ports:
        with open(arguments.ports, "w") as handle:
            print("port hold_buffers", file=handle)
            for port in inputs:
                print(port, on_port[port], file=handle)

    undecided = [buffer for buffer in buffers if classes[buffer] == "undecided"]
    for buffer in undecided[:10]:
        print(f"undecided: {plain(buffer)}")

    over_ports = sorted((port for port in inputs if on_port[port] > arguments.port_limit),
                        key=lambda port: (-on_port[port], port))
    for port in over_ports[:10]:
        print(f"port input {port}: {on_port[port]} hold buffers")
    print()

    failed = False
    if total > arguments.limit:
        print(f"FAIL {total} hold buffers, over the limit of {arguments.limit}")
        failed = True
    else:
        print(f"PASS {total} hold buffers, within the limit of {arguments.limit}")
    if over_ports:
        print(f"FAIL {len(over_ports)} port inputs with more hold buffers than the limit of {arguments.port_limit}")
        failed = True
    else:
        print(f"PASS no port input with more hold buffers than the limit of {arguments.port_limit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
