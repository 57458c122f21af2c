#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"(\s*)(COMPONENTS|NETS)\s+(\d+)\s*;")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
SCAN_FLOP = re.compile(r"SDFH")
HOLD_NAME = re.compile(r"hold(\d+)$")


# The stitch to lengthen is the first net whose opening line joins a flop's QN straight to the SI of
# a scan flop outside the spare cells.
def find_stitch(path):
    scan_flops = set()
    largest = 0
    section = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = HEADER.match(line)
            if match:
                section = match.group(2)
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    if SCAN_FLOP.match(match.group(2)):
                        scan_flops.add(match.group(1))
                    number = HOLD_NAME.match(match.group(1))
                    if number:
                        largest = max(largest, int(number.group(1)))
            elif section == "NETS" and text.startswith("-") and " QN )" in text:
                for flop in re.findall(r"\(\s*(\S+)\s+SI\s*\)", text):
                    if flop in scan_flops and not flop.startswith("spare"):
                        return flop, largest
    sys.exit(f"no flop QN drives a scan flop's SI directly in {path}")


def add_buffers(source, target, count):
    flop, largest = find_stitch(source)
    names = [f"hold{largest + 1 + i}" for i in range(count)]
    nets = [f"hold_case_net_{i}" for i in range(count)]
    replaced = False
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = HEADER.match(line)
            if match:
                section = match.group(2)
                writer.write(f"{match.group(1)}{section} {int(match.group(3)) + count} ;\n")
                continue
            text = line.strip()
            if text == "END COMPONENTS":
                for name in names:
                    writer.write(f"    - {name} BUFx2_ASAP7_75t_R + SOURCE TIMING + UNPLACED ;\n")
            elif text == "END NETS":
                if not replaced:
                    sys.exit(f"the SI of {flop} was not found in NETS")
                loads = [f"( {name} A )" for name in names[1:]] + [f"( {flop} SI )"]
                for name, net, load in zip(names, nets, loads):
                    writer.write(f"    - {net} ( {name} Y ) {load} + USE SIGNAL ;\n")
            elif section == "NETS" and not replaced and f"( {flop} SI )" in line:
                line = line.replace(f"( {flop} SI )", f"( {names[0]} A )", 1)
                replaced = True
            writer.write(line)
    name = flop.replace("\\", "")
    print(f"added {count} hold buffers in front of {name}/SI")


# The port's net keeps its name and the pin, and drives the new chain. Its loads move to a new net
# behind the last buffer, so that everything the port reached before now follows the chain.
def add_port_buffers(source, target, count, port):
    largest = 0
    section = None
    with open(source) as handle:
        for line in handle:
            match = HEADER.match(line)
            if match:
                section = match.group(2)
                continue
            if line.strip().startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                number = HOLD_NAME.match(match.group(1)) if match else None
                if number:
                    largest = max(largest, int(number.group(1)))
    names = [f"hold{largest + 1 + i}" for i in range(count)]
    pin = f"( PIN {port} )"
    port_net = None
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = HEADER.match(line)
            if match:
                section = match.group(2)
                writer.write(f"{match.group(1)}{section} {int(match.group(3)) + count} ;\n")
                continue
            text = line.strip()
            if text == "END COMPONENTS":
                for name in names:
                    writer.write(f"    - {name} BUFx2_ASAP7_75t_R + SOURCE TIMING + UNPLACED ;\n")
            elif text == "END NETS":
                if port_net is None:
                    sys.exit(f"no net opens with {pin} in NETS")
                writer.write(f"    - {port_net} {pin} ( {names[0]} A ) + USE SIGNAL ;\n")
                for index in range(count - 1):
                    writer.write(f"    - hold_case_port_net_{index} ( {names[index]} Y ) ( {names[index + 1]} A )"
                                 f" + USE SIGNAL ;\n")
            elif section == "NETS" and port_net is None and text.startswith("-") and pin in text:
                port_net = text.split()[1]
                line = line.replace(f"- {port_net} ", f"- hold_case_port_net_{count - 1} ", 1)
                line = line.replace(pin, f"( {names[-1]} Y )", 1)
            writer.write(line)
    print(f"added {count} hold buffers behind port input {port}")


def drop_section(source, target, section):
    inside = found = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if re.match(rf"\s*{section}\s+\d+\s*;", line):
                inside = found = True
            if not inside:
                writer.write(line)
            elif line.strip() == f"END {section}":
                inside = False
    if not found:
        sys.exit(f"{source} has no {section} section to drop")
    print(f"dropped the {section} section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--add", type=int, help="hold buffers to chain in front of one SI pin")
    action.add_argument("--drop", help="section to leave out")
    parser.add_argument("--port", help="port input to chain the added buffers behind, in place of an SI pin")
    arguments = parser.parse_args()
    if arguments.port is not None and arguments.add is None:
        parser.error("--port needs --add")
    if arguments.port is not None:
        add_port_buffers(arguments.source, arguments.target, arguments.add, arguments.port)
    elif arguments.add is not None:
        add_buffers(arguments.source, arguments.target, arguments.add)
    else:
        drop_section(arguments.source, arguments.target, arguments.drop)


if __name__ == "__main__":
    main()
