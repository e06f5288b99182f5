#!/usr/bin/env python3
"""Hold the clock tree to the specification's insertion delay and skew."""
import sys

INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0


def main():
    path = sys.argv[1]
    late = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["pin", "kind", "early_ps", "late_ps"]:
            sys.exit(f"check_clock: unexpected header in {path}")
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"check_clock: unreadable line in {path}: {line.rstrip()}")
            late.setdefault(fields[1], []).append(float(fields[3]))
    if not late.get("register") or not late.get("sram"):
        sys.exit(f"check_clock: {path} lacks register or SRAM clock pins")

    # skew as the spread of late arrivals over register and SRAM clock pins
    arrivals = late["register"] + late["sram"]
    insertion = max(arrivals)
    skew = max(arrivals) - min(arrivals)
    failures = 0
    for name, value, limit in (("insertion_ps", insertion, INSERTION_LIMIT_PS), ("skew_ps", skew, SKEW_LIMIT_PS)):
        status = "PASS" if value <= limit else "FAIL"
        failures += status == "FAIL"
        print(f"{status:4} {name:13} {value:.1f} (at most {limit:.0f}) over {len(arrivals)} clock pins")
    if failures:
        print(f"clock check: {failures} failed")
        sys.exit(1)
    print("clock check: passed")


if __name__ == "__main__":
    main()
