import argparse
import os
import re
import shutil


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def scale_arc(text, pin, timing_type, factor):
    start = text.index(f'pin("{pin}") {{')
    start = text.index(f"timing_type : {timing_type};", start)
    table = re.compile(r"values\((.*?)\);", re.S).search(text, start)
    scaled = re.sub(r"-?[0-9]+(?:\.[0-9]+)?", lambda match: number(float(match.group(0)) * factor), table.group(1))
    return text[:table.start(1)] + scaled + text[table.end(1):]


parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/layout/views")
parser.add_argument("--out", required=True)
parser.add_argument("--damage", choices=["scale", "garble", "missing"], default="scale")
parser.add_argument("--lib", default="hoki_nda_func_slow.lib")
parser.add_argument("--pin", default="rank0_rd_valid")
parser.add_argument("--timing-type", default="setup_rising")
parser.add_argument("--factor", type=float, default=1.1)
args = parser.parse_args()

# COPY
# Every view is linked, and only the damaged model is a real copy.
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(os.path.join(args.out, "constraints"))
for folder in ("", "constraints"):
    source = os.path.join(args.views, folder)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.isfile(path) and name != args.lib:
            os.symlink(os.path.abspath(path), os.path.join(args.out, folder, name))

# DAMAGE
with open(os.path.join(args.views, args.lib)) as handle:
    text = handle.read()
if args.damage == "scale":
    text = scale_arc(text, args.pin, args.timing_type, args.factor)
elif args.damage == "garble":
    text = text.replace(f'pin("{args.pin}") {{', f'pin("{args.pin}") {{\n      direction input;', 1)
if args.damage != "missing":
    with open(os.path.join(args.out, args.lib), "w") as handle:
        handle.write(text)
print(f"{args.out}/{args.lib}: {args.damage} {args.pin} {args.timing_type if args.damage == 'scale' else ''}")
