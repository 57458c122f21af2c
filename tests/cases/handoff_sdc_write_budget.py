#!/usr/bin/env python3

import re
import sys

RAISE = 10.0  # ps

source, target = sys.argv[1:3]
pattern = re.compile(r"^(set_output_delay )([0-9.]+)( .*-max .*\[get_ports \{l2w_[^}]*\}\])$")
changed = 0
lines = []
with open(source) as text:
    for line in text:
        match = pattern.match(line.rstrip("\n"))
        if match:
            line = f"{match[1]}{float(match[2]) + RAISE:.4f}{match[3]}\n"
            changed += 1
        lines.append(line)
if changed == 0:
    sys.exit(f"no write-port output budget found in {source}")
with open(target, "w") as text:
    text.writelines(lines)
print(f"raised {changed} write-port output budgets by {RAISE:.0f} ps in {target}")
