#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path, help="folder of the kit's R-flavour models")
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--clock-to-q", type=float, default=0.0, metavar="NS",
                    help="output delay of flops and latches")
args = parser.parse_args()

# The empty models stand for taps, fillers and decaps, in case a netlist keeps them.
paths = sorted(args.source.glob("asap7sc7p5t_*.v")) + [args.source / "empty.v"]
if len(paths) < 2:
    sys.exit(f"cell_library: no cell models in {args.source}")

# READ MODELS
# Each file carries its own copy of the primitives, so only the first copy of each is kept.
primitives = {}
modules = []
for path in paths:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)

# CLOCK TO Q
# Without specify blocks every gate is zero delay, so a flop behind a deeper clock tree would
# see its neighbour's new value in the same time step. A small output delay on the storage
# cells keeps every capture ahead of every launch, whatever the depth of the tree.
if args.clock_to_q > 0:
    delayed = []
    for module in modules:
        name = re.match(r"module\s+(\w+)", module).group(1)
        if SEQUENTIAL.match(name):
            module, count = re.subn(r"^(\s*)buf\s*\((QN?),", rf"\1buf #({args.clock_to_q}) (\2,",
                                    module, flags=re.M)
            if count != 1:
                sys.exit(f"cell_library: {name} has {count} output buffers, expected one")
        delayed.append(module)
    modules = delayed

# WRITE LIBRARY
# Only R-flavour models exist, and L and SL share their function.
with open(args.output, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.write("\n".join(primitives.values()) + "\n")
    for flavour in FLAVOURS:
        for module in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, module) + "\n")

print(f"cell_library: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")
