#!/usr/bin/env python3
"""Point a patched copy's design description at the copy's own sources."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description inside the patched copy, rewritten in place")
parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project root")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Prefix the RTL and bench sources, which the patches change
prefix = args.prefix.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {prefix}")
