#!/usr/bin/env python3

import re
import sys
from pathlib import Path

PITCH = 40.0           # bump array, both ways
PAD = 16.0             # square bump pad, whole on the die
POINT_STEP = 4.0       # spacing of source points along a strap under a pad
LAYER = "M9"
SUPPLY_PARITY = 1      # checkerboard: (column + row) % 2 of the supply sites, so the lower-left site is VSS


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    regions = {}
    if block := re.search(r"^REGIONS\b.*?^END REGIONS", text, re.M | re.S):
        for name, boxes in re.findall(r"^\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", block[0], re.M):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", boxes)]
            regions[name] = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
    straps = {}
    if block := re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.M | re.S):
        for net in re.split(r"^\s*-\s+", block[0], flags=re.M)[1:]:
            name = net.split()[0]
            straps[name] = list(wires(net, units))
    return die, regions, straps


def wires(net, units):
    """Rectangles (x0, y0, x1, y1) in um of the net's wires on LAYER."""
    for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", net)[1:]:
        words = segment.split()
        if not words or words[0] != LAYER:
            continue
        if rect := re.search(r"\+\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", segment):
            x0, y0, x1, y1 = (float(value) / units for value in rect.groups())
            yield min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
            continue
        half = float(words[1]) / units / 2
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            last = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
            points.append(last)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1:
                yield min(x0, x1), y0 - half, max(x0, x1), y0 + half
            else:
                yield x0 - half, min(y0, y1), x0 + half, max(y0, y1)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def array(length):
    """Site count and first site of the array centred on one side of the die, as in flow/setup.tcl."""
    count = int((length - PAD) // PITCH) + 1
    return count, (length - PITCH * (count - 1)) / 2


def sources(die, region, straps):
    found = {"VDD": [], "VDD_DCC": []}
    missed = []
    columns, first_x = array(die[2] - die[0])
    rows, first_y = array(die[3] - die[1])
    for column in range(columns):
        for row in range(rows):
            if (column + row) % 2 != SUPPLY_PARITY:
                continue
            x, y = die[0] + first_x + column * PITCH, die[1] + first_y + row * PITCH
            # A supply site over the DCC region carries VDD_DCC.
            net = "VDD_DCC" if any(inside(x, y, box) for box in region) else "VDD"
            pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
            points = []
            for strap in straps.get(net, []):
                left, low, right, high = max(pad[0], strap[0]), max(pad[1], strap[1]), min(pad[2], strap[2]), min(pad[3], strap[3])
                if left >= right or low >= high:
                    continue
                horizontal = strap[2] - strap[0] >= strap[3] - strap[1]
                start, end = (left, right) if horizontal else (low, high)
                middle = (low + high) / 2 if horizontal else (left + right) / 2
                count = max(1, int((end - start) // POINT_STEP))
                for index in range(count):
                    along = start + (end - start) * (index + 0.5) / count
                    points.append([LAYER, round(along if horizontal else middle, 3), round(middle if horizontal else along, 3)])
            if points:
                found[net] += points
            else:
                missed.append(f"{net} bump at ({x:g}, {y:g}) um covers no {LAYER} strap of its net")
    return found, missed


def rewrite(config, found):
    text = Path(config).read_text()
    head, marker, power = text.partition("\n[power]\n")
    if not marker:
        sys.exit(f"{config} has no [power] table")
    if re.search(r"^\[", power, re.M):
        sys.exit(f"the [power] table must be the last one in {config}")
    kept = re.sub(r"^sources\.\w+\s*=\s*\[.*?^\]\n", "", power, flags=re.M | re.S)
    kept = kept.rstrip("\n") + "\n"
    lines = []
    for net, points in found.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x}, {y}],' for layer, x, y in points]
        lines.append("]")
    Path(config).write_text(head + marker + kept + "\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py LAYOUT.def CONFIG.toml")
    layout, config = sys.argv[1:]
    die, regions, straps = read_def(layout)
    region = [box for name, boxes in regions.items() if "dcc" in name.lower() for box in boxes]
    if not region:
        sys.exit(f"{layout} has no DCC region (regions: {', '.join(regions) or 'none'})")
    found, missed = sources(die, region, straps)
    for line in missed:
        print(line, file=sys.stderr)
    for net, points in found.items():
        if not points:
            sys.exit(f"no {net} bump covers a {LAYER} strap of {net}")
        print(f"{net}: {len(points)} source points")
    rewrite(config, found)


main()
