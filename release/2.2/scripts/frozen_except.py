#!/usr/bin/env python3
"""Writes the except list of [frozen] in the sign-off configuration from the ECO's reports.

Usage: frozen_except.py REMOVED.txt CONFIG.toml

The ECO removes the logic that fed only the reconnected inputs. Its report holds one cell a line,
its name first. An empty or missing report fails, since every ECO of this kind removes some. Fill
and decap cells are not listed, because the frozen-layout check does not compare them.
"""

import re
import sys


def read_names(path):
    with open(path) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    if not names:
        sys.exit(f"FAIL {path} lists no cell")
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_except.py REMOVED.txt CONFIG.toml")
    removed_path, config_path = sys.argv[1:]
    names = sorted(set(read_names(removed_path)))

    with open(config_path) as handle:
        config = handle.read()
    section = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", config, re.M | re.S)
    if not section:
        sys.exit(f"FAIL {config_path} has no [frozen] table")
    body = section[1]
    if not re.search(r"^except\s*=\s*\[.*?^\]\n", body, re.M | re.S):
        sys.exit(f"FAIL the [frozen] table of {config_path} has no except list to replace")
    listed = "".join(f'  "{name}",\n' for name in names)
    body = re.sub(r"^except\s*=\s*\[.*?^\]\n", lambda _: f"except = [\n{listed}]\n", body, count=1, flags=re.M | re.S)
    config = config[:section.start(1)] + body + config[section.end(1):]
    with open(config_path, "w") as handle:
        handle.write(config)
    print(f"frozen except: {len(names)} cells")


if __name__ == "__main__":
    main()
