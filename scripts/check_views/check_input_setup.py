#!/usr/bin/env python3
"""Hold each input's setup in a timing model to the timer's worst setup at zero slews."""
import argparse
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", help="write each input and its clock, for the timer")
    parser.add_argument("--sdc", required=True, help="the model's constraints: clocks, setup uncertainty and bounded inputs")
    parser.add_argument("--timer", help="the timer's report")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    return parser.parse_args()


def setup_tables(path):
    """First value of each input's setup table, by (port, edge, clock)."""
    text = open(path).read()
    values = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for timing in re.finditer(r'\n      timing\(\) \{(.*?)\n      \}', pin.group(2), re.S):
            body = timing.group(1)
            if not re.search(r'timing_type : setup_rising;', body):
                continue
            clock = re.search(r'related_pin : "([^"]+)";', body)
            if not clock:
                raise ValueError(f"{path}: setup of {pin.group(1)} without a related pin")
            for edge in ("rise", "fall"):
                table = re.search(edge + r'_constraint\([^)]*\) \{\s*values\("\s*(-?[0-9.]+)', body)
                if not table:
                    raise ValueError(f"{path}: setup of {pin.group(1)} without a {edge} table")
                values[(pin.group(1), edge, clock.group(1))] = float(table.group(1))
    return values


def clock_figures(path):
    """Period and setup uncertainty of each clock of the SDC."""
    text = open(path).read()
    periods = {name: float(period) for name, period in
               re.findall(r'^create_clock -name (\S+) -period (\S+)', text, re.M)}
    margins = {name: float(value) for value, name in
               re.findall(r'^set_clock_uncertainty -setup (\S+) \[get_clocks (\S+)\]', text, re.M)}
    if not periods or set(periods) != set(margins):
        raise ValueError(f"{path}: every clock needs a period and a setup uncertainty")
    return periods, margins


def main():
    args = arguments()
    try:
        tables = setup_tables(args.liberty)
        if not tables:
            raise ValueError(f"{args.liberty}: no setup table")
        # An input under set_max_delay has that bound, not a setup, in the
        # timer, so its table is left to the sampled check.
        bounded = set(re.findall(r'^set_max_delay .*-from \[get_ports (\S+)\]', open(args.sdc).read(), re.M))
        tables = {key: value for key, value in tables.items() if key[0] not in bounded}
        if args.ports:
            with open(args.ports, "w") as handle:
                for port, clock in sorted({(port, clock) for port, _, clock in tables}):
                    handle.write(f"{port}\t{clock}\n")
            print(f"input setup: left out under set_max_delay: {' '.join(sorted(bounded)) or 'none'}")
            return 0
        periods, margins = clock_figures(args.sdc)
        lines = open(args.timer).read().splitlines()
        if not lines or lines[-1] != "complete":
            raise ValueError(f"{args.timer}: the timer's report is incomplete")
        failures = 0
        compared = 0
        seen = set()
        for line in lines[:-1]:
            fields = line.split("\t")
            if len(fields) == 4 and fields[3] == "none":
                print(f"FAIL {fields[0]} {fields[1]}: the timer finds no path to {fields[2]}")
                failures += 1
                continue
            if len(fields) != 5:
                raise ValueError(f"{args.timer}: unparsed line: {line[:80]}")
            port, edge, clock, slack, endpoint = fields
            key = (port, edge, clock)
            if key not in tables:
                raise ValueError(f"{args.timer}: {port} {edge} has no setup table for {clock}")
            seen.add(key)
            timer = periods[clock] - margins[clock] - float(slack)
            difference = tables[key] - timer
            compared += 1
            if difference < -args.tolerance_ps:
                print(f"FAIL {port:20} {edge} model {tables[key]:8.2f} timer {timer:8.2f} difference {difference:6.2f} ps"
                      f" (optimistic; worst end {endpoint})")
                failures += 1
            elif difference > args.tolerance_ps:
                print(f"  {port:20} {edge} model {tables[key]:8.2f} timer {timer:8.2f} difference {difference:6.2f} ps"
                      f" (pessimistic)")
        missing = set(tables) - seen
        for port, edge, clock in sorted(missing):
            print(f"FAIL {port} {edge}: not in the timer's report")
            failures += 1
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    print(f"input setup: {compared} of {len(tables)} tables compared, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
