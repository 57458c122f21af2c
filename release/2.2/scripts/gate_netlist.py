import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "tri", "supply0", "supply1")
QUALIFIERS = {"wire", "reg", "logic", "signed", "unsigned", "tri"}


def plain(name):
    """Name without the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """Name as a Verilog reference, escaped where it is not a simple identifier."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins  # pin name: list of bit nets, most significant first
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.ports = {}  # port name: (direction, msb, lsb)
        self.widths = {}  # vector name: (msb, lsb)
        self.instances = []
        self.assigns = []  # (left bits, right bits)
        self._parse()

    def _parse(self):
        tops = [match.start() for match in re.finditer(r"^module\s", self.text, re.M)]
        if not tops:
            raise ValueError(f"{self.path}: no module")
        top = tops[-1]
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text, top)]
        position = 0
        while tokens[position][0] != ";":
            position += 1
        self.header_end = tokens[position][1] + 1
        position += 1

        while position < len(tokens):
            word, start = tokens[position]
            if word == "endmodule":
                return
            end = position
            while tokens[end][0] != ";":
                end += 1
            statement = [token for token, _ in tokens[position:end]]
            if word in DECLARATIONS:
                self._declare(statement)
            elif word == "assign":
                equals = statement.index("=")
                self.assigns.append((self._bits(statement[1:equals]), self._bits(statement[equals + 1:])))
            else:
                self._instance(statement, start, tokens[end][1] + 1)
            position = end + 1
        raise ValueError(f"{self.path}: no endmodule")

    def _declare(self, statement):
        kind = statement[0]
        rest = [token for token in statement[1:] if token not in QUALIFIERS]
        msb = lsb = None
        if rest and rest[0] == "[":
            colon = rest.index(":")
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[colon + 1])
            rest = rest[close + 1:]
        for name in (plain(token) for token in rest if token != ","):
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind in DIRECTIONS:
                self.ports[name] = (kind, msb, lsb)

    def _instance(self, statement, start, end):
        cell, name = statement[0], plain(statement[1])
        if statement[2] == "#":
            raise ValueError(f"{self.path}: parameters on instance {name} are not read")
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = plain(statement[index + 1])
            depth = 0
            close = index + 2
            while True:
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            pins[pin] = self._bits(statement[index + 3:close])
            index = close + 1
        self.instances.append(Instance(cell, name, pins, start, end))

    def _bits(self, expression):
        """Bit nets of a connection, most significant first. Constants stay as written."""
        bits = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in "{},":
                index += 1
                continue
            name = plain(token)
            if index + 1 < len(expression) and expression[index + 1] == "[":
                close = expression.index("]", index)
                part = expression[index + 2:close]
                if ":" in part:
                    msb, lsb = int(part[0]), int(part[2])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                else:
                    bits.append(f"{name}[{part[0]}]")
                index = close + 1
            elif name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                index += 1
            else:
                bits.append(name)
                index += 1
        return bits

    def find(self, name):
        for instance in self.instances:
            if instance.name == name:
                return instance
        raise KeyError(f"{self.path}: no instance {name}")


def read_models(paths):
    """{module: {pin: (direction, width)}} from Verilog models, in either port style."""
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            direction = None
            width = 1
            tokens = TOKEN.findall(match.group(2))
            for index, token in enumerate(tokens):
                if token in DIRECTIONS:
                    direction = token
                    width = 1
                elif token in (";", ")"):
                    direction = None
                elif direction and token == "[":
                    width = abs(int(tokens[index + 1]) - int(tokens[index + 3])) + 1
                elif direction and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in QUALIFIERS \
                        and tokens[index - 1] != "[" and tokens[index - 1] != ":":
                    pins[token] = (direction, width)
            models[match.group(1)] = pins
    return models


def memory_arrays(path):
    """{module: (array name, rows)} for the word arrays of behavioural macro models."""
    arrays = {}
    text = Path(path).read_text()
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        array = re.search(r"\breg\s*\[[^\]]*\]\s*(\w+)\s*\[\s*0\s*:\s*(\d+)\s*\]", match.group(2))
        if array:
            arrays[match.group(1)] = (array.group(1), int(array.group(2)) + 1)
    return arrays


def def_supply_instances(path, net):
    """Instances whose pins the DEF joins to a supply net, from SPECIALNETS and NETS alike."""
    text = Path(path).read_text()
    found = set()
    for section in ("\nSPECIALNETS", "\nNETS"):
        start = text.find(section)
        if start < 0:
            continue
        match = re.compile(r"\n\s*-\s+" + re.escape(net) + r"\s").search(text, start, text.find("\nEND ", start))
        if not match:
            continue
        body = text[match.end():text.index(";", match.end())].split(" + ")[0]
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if instance != "PIN" and instance != "*":
                found.add(instance.replace("\\", ""))
    return found


def def_component_masters(path):
    """{instance: master} from the COMPONENTS section of a DEF."""
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    return {name.replace("\\", ""): master
            for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)}
