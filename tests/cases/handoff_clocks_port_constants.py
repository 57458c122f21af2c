#!/usr/bin/env python3

import re
import sys

source, target = sys.argv[1:3]
pinned = re.compile(r"^set_case_analysis [01] \[get_pins \{[^}]*\}\]$")
disabled = re.compile(r"^set_disable_timing \[get_ports \{([^}]*)\}\]$")
lines = []
ports = []
dropped = 0
with open(source) as text:
    for line in text:
        if pinned.match(line.rstrip("\n")):
            dropped += 1
            continue
        match = disabled.match(line.rstrip("\n"))
        if match:
            ports.append(match[1])
            continue
        lines.append(line)
if dropped == 0 or not ports:
    sys.exit(f"no test port constants on pins found in {source}")
lines += [f"set_case_analysis 1 [get_ports {{{port}}}]\n" for port in ports]
with open(target, "w") as text:
    text.writelines(lines)
print(f"held {' and '.join(ports)} at 1 on the ports in place of {dropped} pins in {target}")
