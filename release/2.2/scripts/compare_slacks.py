#!/usr/bin/env python3
import sys

TOLERANCE = 1.0  # ps


def read_slacks(path):
    worst = {}
    ports = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
                worst[words[1]] = words[2]
            elif len(words) == 4 and words[0] == "port":
                ports[words[1]] = (words[2], words[3])
            else:
                raise SystemExit(f"FAIL {path}:{number}: cannot read '{line.rstrip()}'")
    if set(worst) != {"setup", "hold"} or "none" in worst.values():
        raise SystemExit(f"FAIL {path} lacks a worst slack")
    if all(slacks == ("none", "none") for slacks in ports.values()):
        raise SystemExit(f"FAIL {path} has no port with a timed path")
    return worst, ports


def differs(reference, candidate):
    if reference == "none" or candidate == "none":
        return reference != candidate
    return abs(float(reference) - float(candidate)) > TOLERANCE


def shown(value):
    return value if value == "none" else f"{float(value):+.1f}"


def difference(reference, candidate):
    if "none" in (reference, candidate):
        return "n/a"
    return f"{float(candidate) - float(reference):+.2f}"


def main():
    label, reference_path, candidate_path = sys.argv[1:4]
    reference_worst, reference_ports = read_slacks(reference_path)
    candidate_worst, candidate_ports = read_slacks(candidate_path)
    failures = []

    # Worst slacks
    for check in ("setup", "hold"):
        reference = reference_worst[check]
        candidate = candidate_worst[check]
        print(f"{label} {check}: constraints {shown(reference)} ps, hand-off {shown(candidate)} ps, "
              f"difference {difference(reference, candidate)} ps")
        if differs(reference, candidate):
            failures.append(f"worst {check} slack {shown(candidate)} ps against {shown(reference)} ps")

    # Slack through each port
    if set(reference_ports) != set(candidate_ports):
        failures.append("the two runs list different ports")
    for port in sorted(set(reference_ports) & set(candidate_ports)):
        for index, check in enumerate(("setup", "hold")):
            reference = reference_ports[port][index]
            candidate = candidate_ports[port][index]
            if differs(reference, candidate):
                failures.append(f"port {port} {check} slack {shown(candidate)} ps against {shown(reference)} ps")

    for failure in failures[:20]:
        print(f"FAIL {label}: {failure}")
    if failures:
        print(f"FAIL {label}: {len(failures)} differences over {TOLERANCE} ps")
        return 1
    timed = sum(1 for slacks in reference_ports.values() if slacks != ("none", "none"))
    print(f"PASS {label}: worst slacks and {timed} timed ports within {TOLERANCE} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
