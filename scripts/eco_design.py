#!/usr/bin/env python3
import json
import sys

# The patched copy's design.json, with its files named from the project's root.
source, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(source))
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design.get("inc", [])]
bench = design.get("bench")
if bench:
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["inc"] = [prefix + name for name in bench.get("inc", [])]
    bench["data"] = [prefix + name for name in bench.get("data", [])]
json.dump(design, sys.stdout, indent=2)
print()
