import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))
from def_text import read_patches  # noqa: E402

eco_def, changed_list, report = sys.argv[1:4]

# KIT
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
tech = Tech()
for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"):
    tech.readLef(f"{lef_dir}/{lef}")
design = Design(tech)
design.readDef(eco_def)
block = design.getBlock()
layers = block.getDb().getTech()
with open(changed_list) as stream:
    changed = [block.findNet(name) for name in stream.read().split()]
patches = read_patches(eco_def)


def box(layer, x1, y1, x2, y2):
    return (layer.getName(), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def via_boxes(via, x, y):
    return [box(item.getTechLayer(), item.xMin() + x, item.yMin() + y, item.xMax() + x, item.yMax() + y)
            for item in via.getBoxes()]


def wire_shapes(net):
    """The net's wiring as groups of boxes: one group for each segment, via or patch."""
    groups = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    groups.append(via_boxes(shape.getTechVia() or shape.getVia(), x, y))
                else:
                    groups.append([box(shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                       shape.xMax(), shape.yMax())])
    for layer, x1, y1, x2, y2 in patches.get(net.getName().replace("\\", ""), []):
        groups.append([box(layers.findLayer(layer), x1, y1, x2, y2)])
    return groups


def placed(inst, item):
    """A box of the cell's master in the block, for the orientations of standard-cell rows."""
    bbox = inst.getBBox()
    x, y = bbox.xMin(), bbox.yMin()
    width, height = bbox.getDX(), bbox.getDY()
    x1, y1, x2, y2 = item.xMin(), item.yMin(), item.xMax(), item.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"check_routes: orientation {orient} of {inst.getName()} not handled")
    return box(item.getTechLayer(), x + x1, y + y1, x + x2, y + y2)


def pin_shapes(iterm):
    return [placed(iterm.getInst(), geometry) for pin in iterm.getMTerm().getMPins()
            for geometry in pin.getGeometry() if geometry.getTechLayer() is not None]


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def overlap(a, b):
    return a[0] == b[0] and a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


failures = []
lines = []
shapes_of = {net.getName(): [shape for group in wire_shapes(net) for shape in group] for net in changed}

# OPENS
# Each pin, segment, via and patch of a changed net is a node, joined where shapes on one layer touch.
# Every node must end in one piece.
regions = []
for net in changed:
    groups = [(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()}", pin_shapes(iterm))
              for iterm in net.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
    groups += [("wire", group) for group in wire_shapes(net)]
    parent = list(range(len(groups)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first in range(len(groups)):
        for second in range(first + 1, len(groups)):
            if any(touch(a, b) for a in groups[first][1] for b in groups[second][1]):
                parent[root(first)] = root(second)
    pieces = {root(node) for node in range(len(groups))}
    pins = sum(1 for label, _ in groups if label.startswith("pin"))
    lines.append(f"{net.getName()}: {pins} pins, {len(groups) - pins} shapes, {len(pieces)} piece(s)")
    if len(pieces) != 1 or pins < 2:
        failures.append(f"open on {net.getName()}: {len(pieces)} pieces, {pins} pins")
    boxes = [shape for _, group in groups for shape in group]
    regions.append((min(b[1] for b in boxes) - 1000, min(b[2] for b in boxes) - 1000,
                    max(b[3] for b in boxes) + 1000, max(b[4] for b in boxes) + 1000))


# SHORTS
# No shape of another net, supply wire, pin or cell obstruction near a changed net may overlap its
# shapes on the same layer.
def near(x1, y1, x2, y2):
    return any(x1 <= region[2] and region[0] <= x2 and y1 <= region[3] and region[1] <= y2 for region in regions)


others = []
for net in block.getNets():
    others += [(net.getName(), shape) for group in wire_shapes(net) for shape in group if near(*shape[1:])]
    for special_wire in net.getSWires():
        for item in special_wire.getWires():
            if not near(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                continue
            if item.isVia():
                x, y = item.getViaXY()
                shapes = via_boxes(item.getTechVia() or item.getBlockVia(), x, y)
            else:
                shapes = [box(item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax())]
            others += [(net.getName(), shape) for shape in shapes]
for inst in block.getInsts():
    bbox = inst.getBBox()
    if not near(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()):
        continue
    for iterm in inst.getITerms():
        owner = iterm.getNet().getName() if iterm.getNet() is not None else f"open pin {inst.getName()}"
        others += [(owner, shape) for shape in pin_shapes(iterm)]
    for obstruction in inst.getMaster().getObstructions():
        if obstruction.getTechLayer() is not None:
            others.append((f"obstruction of {inst.getName()}", placed(inst, obstruction)))
shorts = 0
for name, shapes in shapes_of.items():
    for shape in shapes:
        for owner, other in others:
            if owner != name and overlap(shape, other):
                shorts += 1
                failures.append(f"short: {name} {shape} with {owner} {other}")
lines.append(f"{len(others)} shapes of nets, pins and obstructions near the changed nets, {shorts} shorts")

with open(report, "w") as stream:
    stream.write("\n".join(lines + failures) + "\n")
print("\n".join(lines + failures[:20]))
if failures:
    sys.exit("check_routes: opens or shorts on the changed nets")
