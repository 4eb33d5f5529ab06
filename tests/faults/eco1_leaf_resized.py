import argparse
import pathlib
import re
import sys

# Drive ladder of the kit's buffers, weakest first.
LADDER = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f", "BUFx16f", "BUFx24"]


def drive(name):
    return int(re.match(r"BUFx(\d+)", name).group(1))


parser = argparse.ArgumentParser(description="give one clk_mc leaf buffer the next larger drive, in place")
parser.add_argument("layout", nargs="?", default="build/eco1/layout/final.def")
parser.add_argument("--instance", default="clk_mc_leaf_0_0")
arguments = parser.parse_args()

layout = pathlib.Path(arguments.layout)
if not layout.is_file():
    sys.exit(f"{layout}: no such DEF")
text = layout.read_text()
placed = re.compile(rf"^(    - {re.escape(arguments.instance)} )(BUFx\w+?)_ASAP7_75t_(L|SL|R)( \+ )", re.MULTILINE)
found = placed.findall(text)
if len(found) != 1:
    sys.exit(f"{layout}: {arguments.instance} is not a single kit buffer")
_, master, flavour, _ = found[0]
if master not in LADDER:
    sys.exit(f"{layout}: {arguments.instance} is a {master}, which is not on the drive ladder")
stronger = next((name for name in LADDER if drive(name) > drive(master)), None)
if stronger is None:
    sys.exit(f"{layout}: {arguments.instance} already has the largest drive")

resized = f"{stronger}_ASAP7_75t_{flavour}"
layout.write_text(placed.sub(rf"\g<1>{resized}\g<4>", text, count=1))
print(f"{arguments.instance} is now {resized}, was {master}_ASAP7_75t_{flavour}")
