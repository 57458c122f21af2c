#!/usr/bin/env python3

import collections
import gzip
import os
import re
import sys
from pathlib import Path

MACROS = {"fakeregfile_128x64", "fakeram7_256x32", "fakeram7_64x256", "fakeram7_64x28"}
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def cell_kinds():
    """{cell: kind}, kind being flop, latch, buffer, tie or logic. Inverters are logic."""
    found = {}
    for path in sorted(LIBRARY.glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        cell = None
        for line in read(path).splitlines():
            words = line.split()
            if not words or words[0] not in ("cell", "cell(", "direction", "function", "ff", "ff(", "latch", "latch("):
                continue
            if words[0].startswith("cell"):
                name = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)[1]
                cell = None if name in found else found.setdefault(name, {"directions": [], "functions": [], "state": None})
            elif cell is None:
                continue
            elif words[0] == "direction":
                cell["directions"].append(line.split(":")[1].strip(' ";'))
            elif words[0] == "function":
                cell["functions"].append(line.split(":")[1].strip(' ";'))
            else:
                cell["state"] = words[0].rstrip("(")
    if not found:
        sys.exit(f"no Liberty files found in {LIBRARY}")
    kinds = {}
    for name, cell in found.items():
        directions = cell["directions"]
        if cell["state"]:
            kinds[name] = "flop" if cell["state"] == "ff" else "latch"
        elif "input" not in directions:
            kinds[name] = "tie"
        elif directions.count("input") == 1 and directions.count("output") == 1 and "!" not in "".join(cell["functions"]):
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"
    return kinds


def instances(netlist):
    """(cell, instance name) for each instance of the netlist's last module."""
    text = Path(netlist).read_text()
    top = text[text.rfind("\nmodule "):]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.M)
    for match in pattern.finditer(top):
        if match[1] not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match[1], match[2].lstrip("\\")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: cell_counts.py NETLIST [DEPTH]")
    depth = int(sys.argv[2]) if len(sys.argv) == 3 else 1
    kinds = cell_kinds()
    counts = collections.defaultdict(collections.Counter)
    threshold = collections.Counter()
    unknown = set()
    for cell, name in instances(sys.argv[1]):
        unit = ".".join(name.split(".")[:-1][:depth]) or "(top)"
        if cell in MACROS:
            counts[unit]["macros"] += 1
            continue
        if cell not in kinds:
            unknown.add(cell)
            continue
        kind = kinds[cell]
        counts[unit][kind] += 1
        threshold[cell.rsplit("_", 1)[-1]] += 1
    if unknown:
        sys.exit(f"cells without Liberty: {' '.join(sorted(unknown))}")

    # Logic cells as the size check counts them: buffers and ties aside, inverters in, macros apart.
    columns = ["logic cells", "flops", "buffers and ties", "macros"]
    rows = []
    for unit in sorted(counts):
        found = counts[unit]
        logic = found["logic"] + found["flop"] + found["latch"]
        rows.append([unit, logic, found["flop"] + found["latch"], found["buffer"] + found["tie"], found["macros"]])
    total = ["total"] + [sum(row[index] for row in rows) for index in range(1, 5)]
    width = max(len(row[0]) for row in rows + [total])
    print(f"{'unit':<{width}}  " + "  ".join(f"{column:>16}" for column in columns))
    for row in rows + [total]:
        print(f"{row[0]:<{width}}  " + "  ".join(f"{value:>16,}" for value in row[1:]))
    cells = sum(threshold.values())
    print()
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<5} {threshold[flavour]:>8,} cells  {100 * threshold[flavour] / max(cells, 1):5.1f}%")


main()
