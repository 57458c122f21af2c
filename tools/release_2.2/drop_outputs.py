#!/usr/bin/env python3

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# The top module is the last one in a netlist written flat.
start = text.rfind("\nmodule ") + 1
header_end = text.index(";", start)
header = text[start:header_end]
open_paren = header.index("(")
ports = [port.strip() for port in header[open_paren + 1:header.rindex(")")].split(",")]
kept = [port for port in ports if port not in names]
if len(kept) == len(ports):
    sys.exit(f"none of {sorted(names)} is a port of the top module")
header = header[:open_paren + 1] + ", ".join(kept) + ")"

body = text[header_end:]
for name in names:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(name) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match[1]}wire{match[2]}{name};", body)
    if count != 1:
        sys.exit(f"found {count} output declarations of {name}")
    duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?" + re.escape(name) + r"\s*;\n", re.M)
    if len(duplicate.findall(body)) > 1:
        body = duplicate.sub("", body, count=1)

sys.stdout.write(text[:start] + header + body)
