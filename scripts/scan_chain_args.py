#!/usr/bin/env python3
"""Write the plusargs of the scan shift testbench from the chain order of the
scan stitch."""
import csv
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chain_args.py SCAN_CHAINS_TSV PLUSARGS_FILE")
    chains_path, output_path = sys.argv[1:]

    inversions = {}
    with open(chains_path, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chain = inversions.setdefault(int(row["chain"]), {})
            chain[int(row["position"])] = int(row["inversions_from_scan_in"])

    if sorted(inversions) != list(range(len(inversions))):
        sys.exit(f"{chains_path}: chains are not numbered 0 to {len(inversions) - 1}")

    lines = [f"+chain_count={len(inversions)}"]
    for chain, positions in sorted(inversions.items()):
        length = len(positions)
        if sorted(positions) != list(range(length)):
            sys.exit(f"{chains_path}: chain {chain} has gaps in its positions")

        # the last flop's own QN inverts once more
        parity = (positions[length - 1] + 1) % 2
        lines.append(f"+chain_length_{chain}={length}")
        lines.append(f"+chain_inverted_{chain}={parity}")

    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
