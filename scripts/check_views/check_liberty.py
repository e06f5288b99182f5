#!/usr/bin/env python3
"""Check the Liberty views of the block against its DEF and the sign-off timer."""
import argparse
import re
import sys

import design_files


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True, help="the functional SDC of the views")
    parser.add_argument("--slow", required=True, nargs=3, metavar=("LIBERTY", "SIGNOFF", "VIEW"),
                        help="SS view, the sign-off timer's report and the report of the view in a wrapper")
    parser.add_argument("--fast", required=True, nargs=3, metavar=("LIBERTY", "SIGNOFF", "VIEW"))
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="allowance for the waveform at the pins, added to each table's interpolation bound")
    parser.add_argument("--pessimism-share", type=float, required=True,
                        help="share of the port clock's period by which a view may be pessimistic beyond the tolerance")
    return parser.parse_args()


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")


# timer report

COLUMNS = ((0, 8), (8, 17), (17, 26), (26, 35))


def report_rows(text):
    """Rows of a report_checks path, as (cap, slew, delay, time, edge, description)."""
    rows = []
    for line in text.splitlines():
        fields = []
        for start, end in COLUMNS:
            word = line[start:end].strip()
            if word and not re.fullmatch(r"-?\d+\.\d+", word):
                break
            fields.append(float(word) if word else None)
        rest = line[35:].strip()
        if len(fields) < len(COLUMNS) or fields[3] is None or not rest:
            continue
        edge = rest[0] if rest[:2] in ("^ ", "v ") else ""
        rows.append((*fields, edge, rest[2:] if edge else rest))
    return rows


def read_timing(path, ports_listed=True):
    """Clocks of every port and the path reports of the sampled ports."""
    ports = {}
    paths = {}
    complete = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    at = 0
    while at < len(lines):
        line = lines[at]
        if line.startswith("port\t"):
            _, name, direction, clocks = (line.split("\t") + [""])[:4]
            ports[name] = {"direction": direction, "clocks": set(clocks.split(",")) - {"none", ""}}
        elif line.startswith("begin\t"):
            _, name, edge, side = line.split("\t")
            end = lines.index("end", at)
            paths[(name, edge, side)] = "\n".join(lines[at + 1:end])
            at = end
        elif line == "complete":
            complete = True
        elif line.strip():
            raise design_files.FormatError(f"{path}: unparsed line: {line[:80]}")
        at += 1
    if not complete or ports_listed and not ports:
        raise design_files.FormatError(f"{path}: the timer's report is incomplete")
    return ports, paths


def path_figure(text, port, direction):
    """Setup or hold time, or delay to an output, counted from the clock's source edge and the
    external arrival, so that the drivers of the clock and data ports count as the chip sees them."""
    if "No paths found" in text:
        return None
    rows = report_rows(text)
    descriptions = [row[5] for row in rows]
    arrival_at = descriptions.index("data arrival time")
    required_at = descriptions.index("data required time")
    launch, capture = rows[:arrival_at + 1], rows[arrival_at + 1:required_at + 1]
    arrival = rows[arrival_at][3]

    def find(section, description):
        found = [row for row in section if row[5] == description]
        if len(found) != 1:
            raise design_files.FormatError(f"path of {port}: {len(found)} rows '{description}'")
        return found[0]

    def clock_pin(section):
        found = [row for row in section if row[5].endswith(" (in)") and row[4]]
        if not found:
            raise design_files.FormatError(f"path of {port}: no clock pin")
        return found[0]

    if direction == "input":
        external = find(launch, "input external delay")[3]
        port_row = find(launch, f"{port} (in)")
        clock = clock_pin(capture)
        source = find(capture, "clock source latency")[3]
        uncertainty = find(capture, "clock uncertainty")[2]
        pessimism = find(capture, "clock reconvergence pessimism")[2]
        through_block = arrival - external
        at_register = capture[-1][3] - uncertainty - pessimism - source
        check = [row for row in capture if row[5].startswith("library ")]
        if len(check) != 1:
            raise design_files.FormatError(f"path of {port}: no library check")
        if "setup" in check[0][5]:
            value, kind = through_block - at_register, "setup"
        else:
            value, kind = at_register - through_block, "hold"
        return {"kind": kind, "value": value, "clock_slew": clock[1], "port_slew": port_row[1], "edge": port_row[4],
                "data_drive": port_row[2], "clock_drive": clock[2]}
    port_row = find(launch, f"{port} (out)")
    external = [row for row in launch if row[5] == "input external delay"]
    if external:
        start_at = launch.index(external[0]) + 1
        start = launch[start_at]
        return {"kind": "combinational", "from": start[5][:-len(" (in)")], "value": port_row[3] - external[0][3],
                "input_slew": start[1], "edge": port_row[4], "data_drive": start[2], "clock_drive": 0.0}
    clock = clock_pin(launch)
    source = find(launch, "clock source latency")[3]
    return {"kind": "output", "value": port_row[3] - source, "clock_slew": clock[1], "edge": port_row[4],
            "data_drive": 0.0, "clock_drive": clock[2]}


# view lookup

def derates(path):
    """Early and late derates of the SDC that apply to every cell."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+(\S+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise design_files.FormatError(f"{path}: no design-wide early and late derates")
    return found


def view_figure(pins, port, figure, side, load, factors):
    """The view's value of the figure, and the interpolation bound of its table."""
    table_kind = {"^": "rise", "v": "fall"}[figure["edge"]]
    if figure["kind"] in ("setup", "hold"):
        timings = [timing for timing in pins[port]["timings"] if timing["type"] == f"{figure['kind']}_rising"]
        if len(timings) != 1:
            return None
        table = timings[0]["tables"].get(f"{table_kind}_constraint")
        return table.lookup(related_pin_transition=figure["clock_slew"], constrained_pin_transition=figure["port_slew"])
    early = side == "min"
    if figure["kind"] == "combinational":
        timings = [timing for timing in pins[port]["timings"]
                   if timing["type"] == "combinational" and timing["related_pin"] == figure["from"] and timing["early"] == early]
        slew = figure["input_slew"]
    else:
        timings = [timing for timing in pins[port]["timings"] if timing["type"] == "rising_edge" and timing["early"] == early]
        slew = figure["clock_slew"]
    if len(timings) != 1:
        return None
    table = timings[0]["tables"].get(f"cell_{table_kind}")
    value, error = table.lookup(input_net_transition=slew, total_output_net_capacitance=load)
    # The model's delays are not derated, so that the chip's own derates apply to them.
    factor = factors["early" if early else "late"]
    return value * factor, error * factor


def main():
    args = arguments()
    report = Report()
    try:
        _, _, def_pins = design_files.read_def_header(args.def_file)
        signal_pins = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        factors = derates(args.sdc)
        loads = design_files.sdc_loads(args.sdc)
        periods = design_files.sdc_periods(args.sdc)
        port_clocks = design_files.sdc_port_clocks(args.sdc)
        clocks = set(periods)
        corners = {}
        for corner, (liberty, signoff, view) in (("ss", args.slow), ("ff", args.fast)):
            corners[corner] = (design_files.liberty_cell(liberty, args.top), *read_timing(signoff),
                               read_timing(view, ports_listed=False)[1])
    except (OSError, design_files.FormatError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    for corner, (pins, timer_ports, paths, view_paths) in corners.items():
        # ports and directions
        missing = sorted(set(signal_pins) - set(pins))
        extra = sorted(set(pins) - set(signal_pins))
        if missing or extra:
            report.fail(f"{corner}: ports missing {missing[:5]}, not in the DEF {extra[:5]}")
        for name in sorted(set(signal_pins) & set(pins)):
            if pins[name]["direction"] != signal_pins[name]["direction"].lower():
                report.fail(f"{corner}: {name} is {pins[name]['direction']}, the DEF has {signal_pins[name]['direction']}")
        view_clocks = {name for name, pin in pins.items() if pin["clock"]}
        if view_clocks != clocks:
            report.fail(f"{corner}: clock pins {sorted(view_clocks)}, the SDC clocks {sorted(clocks)}")

        # related clocks
        related = {}
        for name, pin in pins.items():
            related[name] = {timing["related_pin"] for timing in pin["timings"]
                             if timing["related_pin"] in clocks and timing["type"] not in
                             ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")}
        for name, pin in pins.items():
            for timing in pin["timings"]:
                if timing["type"] == "combinational":
                    related[name] |= related.get(timing["related_pin"], set())
        compared = 0
        for name in sorted(set(pins) & set(timer_ports)):
            compared += 1
            if related[name] != timer_ports[name]["clocks"]:
                report.fail(f"{corner}: {name} has related clocks {sorted(related[name])}, "
                            f"the timer {sorted(timer_ports[name]['clocks'])}")
        if set(timer_ports) != set(pins):
            report.fail(f"{corner}: the timer's ports differ from the view's")
        print(f"{corner}: {len(pins)} ports, {len(view_clocks)} clock pins, related clocks of {compared} ports compared")

        # sampled figures
        sampled = sorted({key[0] for key in paths})
        worst = None
        largest = 0.0
        for item in sampled:
            port = item.split(">")[-1]
            if port not in pins:
                report.fail(f"{corner}: sampled port {port} is not in the view")
                continue
            direction = pins[port]["direction"]
            for edge in ("rise", "fall"):
                for side in ("max", "min"):
                    try:
                        signoff = path_figure(paths[(item, edge, side)], port, direction)
                        view = path_figure(view_paths[(item, edge, side)], port, direction)
                    except (design_files.FormatError, KeyError, ValueError, IndexError) as error:
                        report.fail(f"{corner}: cannot read the path of {item} {edge} {side}: {error}")
                        continue
                    if signoff is None or view is None or signoff["kind"] != view["kind"]:
                        report.fail(f"{corner}: {item} {edge} {side} is {signoff and signoff['kind']} at sign-off, "
                                    f"{view and view['kind']} in the view")
                        continue
                    # An output's table counts the whole net, the pin's own capacitance too.
                    load = pins[port]["capacitance"] + loads.get(port, 0.0)
                    looked_up = view_figure(pins, port, view, side, load, factors)
                    if looked_up is None:
                        report.fail(f"{corner}: the view has no {view['kind']} arc of {port}")
                        continue
                    # The chip's timer sees each port net as the view's lumped pin capacitance, where
                    # sign-off sees its resistance too, so the drivers' delays differ by what the net's
                    # resistance shields, and so does the delay behind the pin.
                    shielding = abs(view["data_drive"] - signoff["data_drive"]) + abs(view["clock_drive"] - signoff["clock_drive"])
                    allowed = looked_up[1] + shielding + args.tolerance_ps
                    difference = view["value"] - signoff["value"]
                    later = difference > 0
                    pessimistic = later if view["kind"] in ("setup", "hold") or side == "max" else not later
                    line = (f"{corner} {item:18} {view['kind']:13} {side} {view['edge']} view {view['value']:8.1f} "
                            f"sign-off {signoff['value']:8.1f} difference {difference:6.1f} allowed {allowed:4.1f} ps")
                    if abs(difference) > allowed and pessimistic:
                        allowed += args.pessimism_share * periods[port_clocks[port]]
                        line += f", pessimistic up to {allowed:.1f} ps"
                    margin = allowed - abs(difference)
                    worst = margin if worst is None else min(worst, margin)
                    largest = max(largest, abs(difference))
                    if margin >= 0:
                        print(f"  {line}")
                    else:
                        report.fail(line)
        if worst is None:
            report.fail(f"{corner}: no sampled figure was compared")
            continue
        print(f"{corner}: {len(sampled)} sampled items, largest difference {largest:.1f} ps, "
              f"least margin to the tolerance {worst:.1f} ps")

    # corners
    # A setup or hold time is a data delay less a clock latency, both slower at SS, so only
    # the delays are held to SS above FF.
    slow_pins, fast_pins = corners["ss"][0], corners["ff"][0]
    compared = 0
    for name in sorted(set(slow_pins) & set(fast_pins)):
        slow_timings, fast_timings = slow_pins[name]["timings"], fast_pins[name]["timings"]
        if [(timing["type"], timing["related_pin"], timing["early"]) for timing in slow_timings] != \
                [(timing["type"], timing["related_pin"], timing["early"]) for timing in fast_timings]:
            report.fail(f"{name}: the SS and FF views have different arcs")
            continue
        for slow, fast in zip(slow_timings, fast_timings):
            if slow["type"] not in ("rising_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"):
                continue
            for kind in ("cell_rise", "cell_fall"):
                if kind not in slow["tables"] or kind not in fast["tables"]:
                    continue
                table = slow["tables"][kind]
                point = {variable: index[0] for variable, index in zip(table.variables, table.indexes)}
                slow_value = table.lookup(**point)[0]
                fast_value = fast["tables"][kind].lookup(**point)[0]
                compared += 1
                if slow_value <= fast_value:
                    report.fail(f"{name} {slow['type']} {kind}: SS {slow_value:.1f} ps is not above FF {fast_value:.1f} ps")
    print(f"SS against FF: {compared} delays compared at the first point of each SS table")

    if report.failures:
        print(f"check_liberty: FAIL, {len(report.failures)} failures")
        return 1
    print("check_liberty: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
