#!/usr/bin/env python3
"""Setup and hold slack by mode and corner from two sign-off reports, as an RST table.

Usage: slack_table.py BEFORE/report.json AFTER/report.json

Slack is read from the items of the slack check (setup/MODE/CORNER and hold/MODE/CORNER), in ps.
A missing item fails, so that a partial run is never taken for a whole one.
"""

import json
import re
import sys

MODES = ["func", "dcc_off", "shift"]
CORNERS = ["SS", "FF"]


def slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["slack"]["items"]
    found = {}
    for item in items:
        match = re.match(r"^(setup|hold)/(\w+)/(SS|TT|FF)$", item["name"])
        if match:
            value = re.match(r"(-?[0-9.]+) ns", item["text"])
            if not value:
                sys.exit(f"FAIL {path}: unparsed slack item {item['name']}: {item['text']}")
            found[match.groups()] = float(value.group(1)) * 1000
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slack_table.py BEFORE/report.json AFTER/report.json")
    before, after = slacks(sys.argv[1]), slacks(sys.argv[2])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mode")
    print("     - Corner")
    print("     - Setup before (ps)")
    print("     - Setup after (ps)")
    print("     - Hold before (ps)")
    print("     - Hold after (ps)")
    for mode in MODES:
        for corner in CORNERS:
            row = []
            for check in ("setup", "hold"):
                for table, path in ((before, sys.argv[1]), (after, sys.argv[2])):
                    if (check, mode, corner) not in table:
                        sys.exit(f"FAIL {path} has no {check}/{mode}/{corner} item")
                    row.append(f"{table[(check, mode, corner)]:+.1f}")
            print(f"   * - {mode}")
            print(f"     - {corner}")
            for value in row:
                print(f"     - {value}")


if __name__ == "__main__":
    main()
