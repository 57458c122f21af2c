#!/usr/bin/env python3

import re
import sys

source, target, pin = sys.argv[1:4]
pattern = re.compile(r"(-reference_pin \[get_pins \{)[^}]*(\}\])")
with open(source) as text:
    lines = text.readlines()
changed = 0
with open(target, "w") as text:
    for line in lines:
        line, count = pattern.subn(lambda match: match[1] + pin + match[2], line)
        changed += count
        text.write(line)
if changed == 0:
    sys.exit(f"no reference pin found in {source}")
print(f"moved {changed} port delays onto {pin} in {target}")
