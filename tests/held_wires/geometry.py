import collections
import os
import sys

import odb

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_64x28.lef",
    "fakeram7_128x64.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef",
]


def load(path):
    db = odb.dbDatabase.create()
    for name in LEFS:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", name))
    chip = odb.read_def(db.getTech(), path)
    if chip is None:
        sys.exit(f"cannot read {path}")
    return chip.getBlock()


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def via_name(shape):
    via = shape.getTechVia() or shape.getVia()
    return via.getName()


def via_point(shape):
    point = shape.getViaXY()
    return (point.x(), point.y()) if hasattr(point, "x") else tuple(point)


def placed_via_boxes(shape):
    x, y = via_point(shape)
    via = shape.getTechVia() or shape.getVia()
    return [(part.getTechLayer().getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
            for part in via.getBoxes()]


# REGULAR WIRING
# Wire boxes, vias at their points and the vias' own boxes, as odb draws them from the paths.
def regular_metal(net):
    if net.getSWires():
        raise ValueError("has special wiring in the original")
    wire = net.getWire()
    if wire is None:
        raise ValueError("has no wiring in the original")
    wires, vias, cuts = collections.Counter(), collections.Counter(), collections.Counter()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                vias[(via_name(shape),) + via_point(shape)] += 1
                cuts.update(placed_via_boxes(shape))
            else:
                wires[(shape.getTechLayer().getName(),) + box(shape)] += 1
    wires.update(patches(wire))
    return wires, vias, cuts


# RECT PATCHES
# The path iterator leaves out the patches and the decoder's getRect cannot be called from
# Python, so each patch's offsets are read from the wire's own operands at the decoder's index.
def patches(wire):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        if op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            if [wire.getOpcode(index + k) & 0x1F for k in range(4)] != [14, 11, 11, 11]:
                raise ValueError(f"unexpected patch encoding at {index}")
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            x, y = point
            found.append((decoder.getLayer().getName(), x + min(dx1, dx2), y + min(dy1, dy2),
                          x + max(dx1, dx2), y + max(dy1, dy2)))


# SPECIAL WIRING
def special_metal(net):
    if not net.isSpecial():
        raise ValueError("is not special in the special DEF")
    if net.getWire() is not None:
        raise ValueError("keeps regular wiring in the special DEF")
    wires, vias, cuts = collections.Counter(), collections.Counter(), collections.Counter()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                vias[(via_name(sbox),) + via_point(sbox)] += 1
                cuts.update(placed_via_boxes(sbox))
            else:
                wires[(sbox.getTechLayer().getName(),) + box(sbox)] += 1
    return wires, vias, cuts


def main():
    original_def, special_def, names_file = sys.argv[1:4]
    names = [line.strip() for line in open(names_file) if line.strip()]
    original = load(original_def)
    special = load(special_def)

    totals = collections.Counter()
    failed = 0
    for name in names:
        try:
            before = regular_metal(original.findNet(name))
            after = special_metal(special.findNet(name))
        except (AttributeError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        for kind, one, other in zip(("wires", "vias", "via boxes"), before, after):
            if one != other:
                failed += 1
                print(f"FAIL  {name}: {kind} differ, only regular {sorted((one - other).elements())[:3]},"
                      f" only special {sorted((other - one).elements())[:3]}")
            totals[kind] += sum(one.values())
    print(f"{len(names)} nets, {totals['wires']} wire boxes, {totals['vias']} vias,"
          f" {totals['via boxes']} via boxes compared")
    print("PASS  held geometry" if not failed else f"FAIL  held geometry: {failed} differences")
    sys.exit(1 if failed else 0)


main()
