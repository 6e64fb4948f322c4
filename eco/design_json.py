#!/usr/bin/env python3
"""Design description of the patched copy

Reads the design.json of the patched copy and writes it with every RTL and bench file named from the
checkout's root, so that signoff finds the patched sources. Generated into the build folder by eco/eco.mk.
"""

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
