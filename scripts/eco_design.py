#!/usr/bin/env python3
"""Write the design file of a patched tree with paths from the project's root."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py TREE OUTPUT")
    tree, output = sys.argv[1:]
    with open(f"{tree}/design.json") as handle:
        design = json.load(handle)

    # the documents stay those of the project
    rooted = lambda paths: [f"{tree}/{path}" for path in paths]
    design["files"] = rooted(design["files"])
    design["inc"] = rooted(design["inc"])
    design["bench"]["files"] = rooted(design["bench"]["files"])
    design["bench"]["inc"] = rooted(design["bench"]["inc"])
    design["bench"]["data"] = rooted(design["bench"]["data"])
    design["model"] = f"{tree}/{design['model']}"

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
