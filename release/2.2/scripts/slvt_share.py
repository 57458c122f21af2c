#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\\\S+|[\w$]+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    if not path.is_file():
        sys.exit(f"FAIL: netlist {path} is missing")

    # Every instance of a standard cell counts once, whatever its size. Tap, fill and decap cells are
    # left out, because they carry no logic and the layout adds them by area. Macros are not cells.
    counts = collections.Counter()
    physical = 0
    for cell, threshold, _ in CELL.findall(path.read_text()):
        if PHYSICAL.match(cell):
            physical += 1
        else:
            counts[threshold] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL: no standard cells found in {path}")

    for threshold in ("R", "L", "SL"):
        print(f"{NAMES[threshold]:5} {counts[threshold]:7} {100.0 * counts[threshold] / total:6.2f}%")
    print(f"total {total:7} standard cells ({physical} tap, fill and decap cells not counted)")

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}: SLVT share {share:.2f}% of {total} cells, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
