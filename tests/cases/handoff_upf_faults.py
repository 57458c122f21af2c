#!/usr/bin/env python3

import re
import sys
from pathlib import Path

source, folder = sys.argv[1], Path(sys.argv[2])
lines = Path(source).read_text().splitlines(keepends=True)


def block_after(pattern):
    """Line numbers of the names in the braced block that opens on the first line matching pattern."""
    start = next((index for index, line in enumerate(lines) if re.match(pattern, line)), None)
    if start is None:
        sys.exit(f"no line matching {pattern} in {source}")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "}")
    return start, list(range(start + 1, end))


# DROPPED ELEMENT
# The switched domain loses its first cell that the flow added, which carries no hierarchy.
_, names = block_after(r"create_power_domain \S+ .*-elements \{$")
dropped = next((index for index in names if "." not in lines[index]), None)
if dropped is None:
    sys.exit(f"no element without hierarchy in {source}")
element = lines[dropped].strip()
(folder / "dropped_element.upf").write_text("".join(lines[:dropped] + lines[dropped + 1:]))
print(f"dropped_element {element}")

# RENAMED CLAMP
# The first isolation cell under an RTL clamp goes back to the RTL instance name.
_, names = block_after(r"use_interface_cell ")
renamed = next((index for index in names if "." in lines[index]), None)
if renamed is None:
    sys.exit(f"no isolation cell with hierarchy in {source}")
old = lines[renamed].strip()
new = old.split(".")[0]
changed = list(lines)
changed[renamed] = lines[renamed].replace(old, new)
(folder / "renamed_clamp.upf").write_text("".join(changed))
print(f"renamed_clamp {old} {new}")

# RESIZED CLAMP
# The first isolation cells that repair resized are named with the RTL's x2 size again.
commands = [index for index, line in enumerate(lines) if line.startswith("use_interface_cell ")]
resized = next((index for index in commands if not re.search(r"-lib_cells \{\w+2x2_", lines[index])), None)
if resized is None:
    sys.exit(f"no isolation cells resized from x2 in {source}")
actual = re.search(r"-lib_cells \{(\S+)\}", lines[resized])[1]
named = re.sub(r"^(\w+2)x\w+?_", r"\1x2_", actual)
changed = list(lines)
changed[resized] = lines[resized].replace(f"{{{actual}}}", f"{{{named}}}")
(folder / "resized_clamp.upf").write_text("".join(changed))
print(f"resized_clamp {lines[resized + 1].strip()} {actual} {named}")
