#!/usr/bin/env python3
"""usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS OUT_PNG [--ground]"""
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 5
LIMIT_PCT = 2.4


# Blue at no drop, red at the specification's 2.4% of the supply, in 2 um bins
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.5, (60, 200, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(pixels[y * width:(y + 1) * width], ())) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    voltage_file, supply, out = argv[1], float(argv[2]), argv[3]
    ground = "--ground" in argv[4:]

    nodes = []
    with open(voltage_file) as stream:
        for number, row in enumerate(csv.DictReader(stream), start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{voltage_file}:{number}: row not understood: {row}")
            drop = volts if ground else supply - volts
            nodes.append((x, y, drop))
    if not nodes:
        sys.exit(f"{voltage_file}: no nodes")

    width = int(max(x for x, _, _ in nodes) / BIN_UM) + 1
    height = int(max(y for _, y, _ in nodes) / BIN_UM) + 1
    worst = {}
    for x, y, drop in nodes:
        key = (int(x / BIN_UM), height - 1 - int(y / BIN_UM))
        worst[key] = max(worst.get(key, drop), drop)

    limit = supply * LIMIT_PCT / 100
    pixels = [(255, 255, 255)] * (width * height * SCALE * SCALE)
    for (column, row), drop in worst.items():
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[(row * SCALE + dy) * width * SCALE + column * SCALE + dx] = colour(drop / limit)
    write_png(out, width * SCALE, height * SCALE, pixels)

    peak = max(drop for _, _, drop in nodes)
    print(f"{voltage_file}: {len(nodes)} nodes, worst drop {peak * 1e3:.2f} mV "
          f"({100 * peak / supply:.2f}% of {supply} V), map {width * SCALE} x {height * SCALE} px in {out}")


if __name__ == "__main__":
    main(sys.argv)
