import os
import re
import struct
import sys
import zlib

import numpy as np

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_file, png_file = sys.argv[1], sys.argv[2]
# An optional third argument names an earlier DEF of the same block (an ECO's starting layout):
# cells that it lacks are drawn in magenta, spare cells in cyan, the rest paler.
base_file = sys.argv[3] if len(sys.argv) > 3 else None
# With --used and a metal-only ECO's edit list, the spares that it uses are drawn in magenta and
# the free ones in cyan.
used = None
if len(sys.argv) > 5 and sys.argv[4] == "--used":
    used = set(line.split()[1] for line in open(sys.argv[5]) if line.startswith(("eco2_gate ", "eco2_flop ")))
    if not used:
        sys.exit(f"no used spare read from {sys.argv[5]}")
width = 1200

# CELL SIZES
sizes = {}
for name in os.listdir(platform):
    if not name.endswith(".lef"):
        continue
    macro = None
    for line in open(os.path.join(platform, name)):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)

# COLOURS
# By owner: command path, array, register port, crossings, the PHY-facing clock spine, and
# macros of any owner. Fillers and taps are left out.
colours = [("u_mc.", (70, 110, 200)), ("u_mac.", (230, 140, 50)), ("u_reg.", (60, 170, 80)),
           ("u_read_xfer", (150, 80, 170)), ("u_result_xfer", (150, 80, 170)), ("u_desc_xfer", (150, 80, 170)),
           ("clk_mc_spine", (220, 30, 30)), ("clk_mc_leaf", (220, 30, 30))]
base = None
if base_file:
    base_text = open(base_file).read()
    base_components = base_text[base_text.index("\nCOMPONENTS"):base_text.index("END COMPONENTS")]
    base = set(re.findall(r"\n\s*- (\S+) ", base_components))
    if not base:
        sys.exit(f"no components read from {base_file}")
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = np.full((height, width, 3), 255, dtype=np.uint8)

for name, master, x, y, orient in placed:
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    colour = (200, 200, 200)
    if master.startswith("fake"):
        colour = (40, 40, 40)
    else:
        for prefix, rgb in colours:
            if name.replace("\\", "").startswith(prefix):
                colour = rgb
                break
    spare = "spare_" in name and not name.endswith("_tie")
    if used is not None and spare:
        colour = (210, 0, 160) if name in used else (0, 170, 200)
    elif base is not None:
        if name not in base:
            colour = (0, 170, 200) if "spare_" in name else (210, 0, 160)
        elif not master.startswith("fake"):
            colour = tuple(int(255 - (255 - c) * 0.35) for c in colour)
    x0 = int((float(x) / units - die[0]) * scale)
    y0 = int((float(y) / units - die[1]) * scale)
    grow = 2 if name.startswith("clk_mc_") or (base is not None and name not in base) else 0
    if used is not None and spare:
        grow = 3 if name in used else 2
    x0, y0 = max(0, x0 - grow), max(0, y0 - grow)
    x1 = max(x0 + 1, int(x0 + w * scale) + 2 * grow)
    y1 = max(y0 + 1, int(y0 + h * scale) + 2 * grow)
    image[height - y1:height - y0, x0:x1] = colour

# PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
