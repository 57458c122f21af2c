#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=1000)
arguments = parser.parse_args()

# Flops at POSITION and the one after it, counted from 1 at scan_in, trade places.
lines = Path(arguments.chains).read_text().splitlines(keepends=True)
header = next((index for index, line in enumerate(lines) if re.match(rf"chain {arguments.chain} ", line)), None)
if header is None:
    sys.exit(f"no chain {arguments.chain} in {arguments.chains}")
length = int(lines[header].split()[3])
if not 1 < arguments.position < length - 1:
    sys.exit(f"chain {arguments.chain} has {length} flops, so flop {arguments.position} is at or next to an end")
first = header + arguments.position
lines[first], lines[first + 1] = lines[first + 1], lines[first]
Path(arguments.output).write_text("".join(lines))
print(f"chain {arguments.chain}: flops {arguments.position} and {arguments.position + 1} "
      f"({lines[first + 1].strip()} and {lines[first].strip()}) swapped")
