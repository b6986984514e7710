import re
import sys

import odb
from openroad import Design, Tech

# The router's checker, run again on the ECO's own database, in which the held nets are regular wires
# and not the blockages of the scratch session.
eco_dir = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(f"{eco_dir}/final.odb")
block = design.getBlock()
with open(f"{eco_dir}/changed.txt") as stream:
    changed = stream.read().split()

# BOXES
# One box for each changed net, around its wires and pins, with room for the checker's window.
margin = 3 * block.getDbUnitsPerMicron()
boxes = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"check_drc: changed net {name} not in the ECO's database")
    corners = [(iterm.getBBox().xMin(), iterm.getBBox().yMin(), iterm.getBBox().xMax(), iterm.getBBox().yMax())
               for iterm in net.getITerms()]
    wire = net.getWire()
    if wire is None:
        sys.exit(f"check_drc: changed net {name} has no wires")
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            corners.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    boxes.append((name, min(c[0] for c in corners) - margin, min(c[1] for c in corners) - margin,
                  max(c[2] for c in corners) + margin, max(c[3] for c in corners) + margin))

# CHECK
# A marker that names no changed net lies between shapes that the base holds too, and the base's
# sign-off judges those, so only markers that name a changed net count. Every line of the checker's
# report must parse.
TYPE = re.compile(r"violation type: (.+)$")
SOURCES = re.compile(r"\s+srcs:(.*)$")
BOX = re.compile(r"\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")
markers = set()
unchanged = 0
for name, x1, y1, x2, y2 in boxes:
    report = f"{eco_dir}/reports/check_drc_{name}.rpt"
    design.evalTclString(f"file delete {report}")
    design.evalTclString(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {report}")
    try:
        with open(report) as stream:
            lines = stream.read().splitlines()
    except OSError:
        sys.exit(f"check_drc: the checker wrote no report for {name}")
    kind = None
    nets = []
    for line in lines:
        if match := TYPE.match(line):
            kind, nets = match.group(1), []
        elif match := SOURCES.match(line):
            nets = [source[4:] for source in match.group(1).split() if source.startswith("net:")]
        elif match := BOX.match(line):
            if kind is None:
                sys.exit(f"check_drc: marker without a type in {report}: {line}")
            if any(net in changed for net in nets):
                markers.add((kind, match.group(5), *match.group(1, 2, 3, 4), " and ".join(sorted(set(nets)))))
            else:
                unchanged += 1
            kind = None
        elif line.strip():
            sys.exit(f"check_drc: unparsed line in {report}: {line}")

# RESULT
summary = f"{len(markers)} markers on changed nets, {unchanged} that name no changed net, in {len(boxes)} boxes"
with open(f"{eco_dir}/reports/check_drc.txt", "w") as stream:
    for kind, layer, left, bottom, right, top, nets in sorted(markers):
        stream.write(f"marker: {kind} on {layer} at {left} {bottom} {right} {top} um: {nets}\n")
    stream.write(f"router's checker: {summary}\n")
print(f"check_drc: {summary}")
if markers:
    sys.exit("check_drc: markers on the changed nets")
