#!/usr/bin/env python3
"""Fail on a routed design with unrouted nets, router violations or negative
slack, unless signoff/pending lists the miss."""
import fnmatch
import sys


def items(level):
    return {
        "unrouted_nets": (f"{level}:routing:opens", lambda value: value > 0),
        "router_violations": (f"{level}:routing:rules/*", lambda value: value > 0),
        "setup_slack_ps": ("flow_setup_slack", lambda value: value < 0),
        "hold_slack_ps": ("flow_hold_slack", lambda value: value < 0),
    }


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(item_key, keys):
    return any(fnmatch.fnmatchcase(item_key, key) or fnmatch.fnmatchcase(key, item_key) for key in keys)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_route.py REPORT PENDING LEVEL")
    report_path, pending_path, level = sys.argv[1:]
    checks = items(level)
    figures = {}
    with open(report_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in checks:
                sys.exit(f"check_route: unreadable line in {report_path}: {line.rstrip()}")
            figures[fields[0]] = float(fields[1])
    missing = sorted(set(checks) - set(figures))
    if missing:
        sys.exit(f"check_route: {report_path} lacks {', '.join(missing)}")
    keys = pending_keys(pending_path)
    failures = 0
    for name, (item_key, misses) in checks.items():
        value = figures[name]
        if not misses(value):
            status = "PASS"
        elif listed(item_key, keys):
            status = "OPEN"
        else:
            status = "FAIL"
            failures += 1
        print(f"{status:4} {name:18} {value:g}")
    if failures:
        print(f"route check: {failures} failed")
        sys.exit(1)
    print("route check: passed")


if __name__ == "__main__":
    main()
