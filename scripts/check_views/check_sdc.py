#!/usr/bin/env python3
"""Judge the log of check_sdc.tcl: the SDC read without a warning, every endpoint constrained."""
import re
import sys


def main(path, mode):
    failures = []
    bounded = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    region = "netlist"
    for line in lines:
        if line in ("read_sdc begin", "read_sdc end", "check_setup begin", "check_setup end"):
            region = line
        elif line.startswith("bounded "):
            bounded.append(line.split()[1])
        elif line.startswith("unconstrained "):
            failures.append(f"{line.split()[1]} is unconstrained")
        elif re.fullmatch(r"clocks \d+ inputs \d+ outputs \d+", line) or line == "complete":
            print(f"{mode}: {line}")
        elif region == "netlist" and re.match(r"Warning 198: .* module TAPCELL_\S+ not found\. Creating black box", line):
            continue
        elif region == "read_sdc begin":
            failures.append(f"reading the SDC: {line}")
        elif region == "check_setup begin":
            failures.append(f"check_setup: {line}")
        else:
            failures.append(f"unparsed line: {line}")
    if "complete" not in lines:
        failures.append("the timer did not finish")
    for pin in bounded:
        print(f"{mode}: {pin} is bounded by a path delay only")
    for failure in failures:
        print(f"FAIL {mode}: {failure}")
    print(f"check_sdc {mode}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
