#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
GATE = re.compile(r"^(\s*)(ICG\w*)\s+(\S+)\s*\((.*?)\);", re.S | re.M)


def pin(body, name):
    match = re.search(r"\." + name + r"\s*\(\s*(\S+?)\s*\)", body)
    return match.group(1) if match else None


def bypass_macro_gate(text, macro, clock):
    instance = re.search(r"^\s*\w+\s+\\?" + re.escape(macro) + r"\s*\((.*?)\);", text, re.S | re.M)
    if instance is None:
        sys.exit(f"no instance {macro}")
    net = pin(instance.group(1), clock)
    if net is None:
        sys.exit(f"{macro} has no pin {clock}")
    # Clock buffers may sit between the gate and the pin, so the net is followed back through them.
    drivers = {}
    for cell in INSTANCE.finditer(text):
        for output in ("Y", "GCLK"):
            driven = pin(cell.group(3), output)
            if driven is not None:
                drivers[driven] = (cell.group(1), cell.group(3))
    source = None
    trace = net
    while trace in drivers:
        master, body = drivers[trace]
        if master.startswith("ICG"):
            source = pin(body, "CLK")
            break
        if not re.match(r"(BUF|INV|HB|CKINV)", master):
            break
        trace = pin(body, "A")
    if source is None:
        sys.exit(f"no clock gate drives {net} through buffers")
    start, end = instance.span(1)
    body = re.sub(r"(\." + clock + r"\s*\()\s*\S+?\s*\)", lambda m: m.group(1) + source + " )", instance.group(1), count=1)
    print(f"{macro}/{clock}: {net} replaced by {source}")
    return text[:start] + body + text[end:]


def strip_gates(text, pattern):
    count = 0

    def replace(match):
        nonlocal count
        if not re.search(pattern, match.group(3)):
            return match.group(0)
        count += 1
        body = match.group(4)
        return f"{match.group(1)}BUFx2_ASAP7_75t_R {match.group(3)} (.A({pin(body, 'CLK')} ), .Y({pin(body, 'GCLK')} ));"

    text = GATE.sub(replace, text)
    if count == 0:
        sys.exit(f"no clock gate matches {pattern}")
    print(f"{count} clock gates replaced by buffers")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["bypass-macro-gate", "strip-gates"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", default="u_tile.u_bank3.u_macro")
    parser.add_argument("--pin", default="wclk")
    parser.add_argument("--pattern", default=r"clockgate\$")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    if args.case == "bypass-macro-gate":
        text = bypass_macro_gate(text, args.macro, args.pin)
    else:
        text = strip_gates(text, args.pattern)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
