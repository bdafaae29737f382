import json
import sys

import odb

# Orientation as a map of a master's point, before the instance's offset is added. The Python
# binding of dbTransform.apply() takes no Rect, so the transform is written out here.
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MYR90": lambda x, y: (-y, -x),
    "MXR90": lambda x, y: (y, x),
}


def placed_box(box, orient, offset):
    corners = [orient(box.xMin(), box.yMin()), orient(box.xMax(), box.yMax())]
    xs = [x + offset[0] for x, _ in corners]
    ys = [y + offset[1] for _, y in corners]
    return [min(xs), min(ys), max(xs), max(ys)]


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    raise SystemExit("FAIL database: %s holds no block" % sys.argv[1])
block = chip.getBlock()
die = block.getDieArea()

# TERMINALS
terminals = {}
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            shapes.append([layer.getName() if layer else None, box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    net = bterm.getNet()
    terminals[bterm.getName()] = {
        "direction": bterm.getIoType(),
        "use": bterm.getSigType(),
        "cell_pins": len(net.getITerms()) if net else 0,
        "shapes": shapes,
    }

# MACRO GEOMETRY
# The SRAMs have no layout in the GDS, so their LEF shapes are placed here for the check.
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    transform = inst.getTransform()
    orient = ORIENTATIONS[transform.getOrient()]
    offset = transform.getOffset()
    shapes = []
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None:
            continue
        shapes.append([layer.getName()] + placed_box(box, orient, offset))
    macros.append({"instance": inst.getName(), "master": master.getName(), "shapes": shapes})

with open(sys.argv[2], "w") as output:
    json.dump({
        "block": block.getName(),
        "dbu_per_micron": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "terminals": terminals,
        "macros": macros,
    }, output)
