import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))
from def_text import read_patches  # noqa: E402

patched_def, changed_list, scratch_def = sys.argv[1:4]
started = time.time()

# KIT
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
tech = Tech()
for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"):
    tech.readLef(f"{lef_dir}/{lef}")
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()
layers = block.getDb().getTech()

with open(changed_list) as stream:
    changed = set(stream.read().split())

patches = read_patches(patched_def)

# HELD NETS
# Every routed net that the change leaves alone becomes a special net without wires, and its wires,
# vias and patches become blockages on their layers, so that the router takes them as fixed. As special
# wires they would be fixed too, but the router's checker skips its corner spacing and end-of-line
# keep-out rules against special wires, and judges blockages as it judges a regular wire. Unrouted
# nets outside the change become special too, or the router would route them.
counts = dict(held=0, unrouted=0, changed=0, segments=0, vias=0, patches=0)


def block_out(layer, x1, y1, x2, y2):
    odb.dbObstruction_create(block, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    wire = net.getWire()
    if name in changed:
        if wire is not None:
            sys.exit(f"hold_wires: changed net {name} still has wires")
        counts["changed"] += 1
        continue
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
                    via = shape.getTechVia() or shape.getVia()
                    for item in via.getBoxes():
                        block_out(item.getTechLayer(), item.xMin() + x, item.yMin() + y,
                                  item.xMax() + x, item.yMax() + y)
                    counts["vias"] += 1
                else:
                    block_out(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    counts["segments"] += 1
        for layer, x1, y1, x2, y2 in patches.pop(name.replace("\\", ""), []):
            block_out(layers.findLayer(layer), x1, y1, x2, y2)
            counts["patches"] += 1
        odb.dbWire_destroy(wire)
        counts["held"] += 1
    else:
        counts["unrouted"] += 1
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()

missing = sorted(name for name in changed if block.findNet(name) is None)
if missing:
    sys.exit(f"hold_wires: changed nets not in the DEF: {' '.join(missing)}")
if patches:
    sys.exit(f"hold_wires: patches of {len(patches)} nets were not placed, first {next(iter(patches))}")

odb.write_def(block, scratch_def)
print("hold_wires: " + ", ".join(f"{count} {key}" for key, count in counts.items())
      + f", {time.time() - started:.0f} s")
