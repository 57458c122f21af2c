#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

# Port registers by group, from the tables of scripts/port_registers.tcl at SS
# and FF and the hold buffer list of scripts/hold_buffers.py.
GROUPS = [
    ("export inputs", lambda port, way: port.startswith("exp_") and way == "in"),
    ("export outputs", lambda port, way: port.startswith("exp_") and way == "out"),
    ("write port inputs", lambda port, way: port.startswith("l2w_") and way == "in"),
    ("write port outputs", lambda port, way: port.startswith("l2w_") and way == "out"),
    ("handshake", lambda port, way: port in ("pwr_dcc_req", "pwr_dcc_ack")),
    ("reset", lambda port, way: port in ("rst_n", "por_n")),
    ("errors", lambda port, way: port.startswith("err_")),
    ("BIST results", lambda port, way: port == "bist_done" or port.startswith("bist_fail")),
    ("test", lambda port, way: True),
]
COLUMNS = ["port", "direction", "register", "clock_pin", "early", "late", "offset", "setup", "hold", "leaf", "levels",
           "gate"]


def group_of(port, way):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, test in GROUPS:
        if test(base, way):
            return name
    raise ValueError(port)


def number(text):
    return None if text in ("none", "") else float(text)


def read_table(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"FAIL {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        sys.exit(f"FAIL {path} has no rows")
    return rows


def read_buffers(path):
    counts = collections.Counter()
    with open(path) as handle:
        header = handle.readline().split()
        if header[:6] != ["buffer", "master", "stage", "class", "relation", "source"]:
            sys.exit(f"FAIL {path} is not a hold buffer list")
        for line in handle:
            fields = line.split()
            if len(fields) >= 6 and fields[3] == "D_from_a_port":
                counts[fields[5]] += 1
    return counts


def span(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:+.1f}" if abs(high - low) < 0.05 else f"{low:+.1f} to {high:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ss")
    parser.add_argument("ff")
    parser.add_argument("buffers")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    tables = {"SS": read_table(args.ss), "FF": read_table(args.ff)}
    buffers = read_buffers(args.buffers)

    # Only rows that reach a register clock pin count: gate enables and macro
    # pins have no offset.
    groups = collections.OrderedDict((name, collections.defaultdict(list)) for name, _ in GROUPS)
    for corner, rows in tables.items():
        for row in rows:
            if number(row["offset"]) is None:
                continue
            entry = groups[group_of(row["port"], row["direction"])]
            entry[corner].append(row)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Group", "Registers", "Clock path", "Offset at SS", "Offset at FF", "OCV at FF", "Setup at SS",
              "Hold at FF", "Hold at SS", "Hold buffers (inputs)"]
    print("   * - " + "\n     - ".join(header))
    for name, entry in groups.items():
        if not entry["SS"]:
            continue
        registers = {row["register"] for row in entry["SS"]}
        paths = collections.Counter("free leaf" if row["gate"] == "free"
                                    else f"gate, {int(row['levels'])} buffers below" for row in entry["SS"])
        path = ", ".join(f"{kind} ({count})" for kind, count in paths.most_common())
        ocv = [number(row["late"]) - number(row["early"]) for row in entry["FF"]]
        ports = {row["port"] for row in entry["SS"] if row["direction"] == "in"}
        held = [buffers[port] for port in ports]
        buffer_text = (f"{sum(held)} ({len(ports)}, at most {max(held)} on one)" if ports else "-")
        cells = [name, str(len(registers)), path,
                 span(number(row["offset"]) for row in entry["SS"]),
                 span(number(row["offset"]) for row in entry["FF"]),
                 span(ocv),
                 f"{min(number(row['setup']) for row in entry['SS'] if number(row['setup']) is not None):+.1f}",
                 f"{min(number(row['hold']) for row in entry['FF'] if number(row['hold']) is not None):+.1f}",
                 f"{min(number(row['hold']) for row in entry['SS'] if number(row['hold']) is not None):+.1f}",
                 buffer_text]
        print("   * - " + "\n     - ".join(cells))


if __name__ == "__main__":
    main()
