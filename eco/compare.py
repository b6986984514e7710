import os
import re
import sys
from collections import Counter

from def_text import net_entries

HELD_SECTIONS = ("DIEAREA", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")


def sections(path):
    """The sections of a DEF outside NETS, by keyword, as lists of lines."""
    found = {}
    with open(path) as stream:
        name = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if name is None and words[0] in HELD_SECTIONS + ("VIAS", "NETS"):
                name = words[0]
                found[name] = []
            if name is not None:
                found[name].append(line)
                if line.startswith("END ") or name == "DIEAREA":
                    name = None
    return found


def normal_entry(lines):
    """A net's entry with its connections sorted, since reading a DEF may reverse the order of pins."""
    if not lines:
        return None
    text = " ".join(line.strip() for line in lines)
    head, plus, rest = text.partition(" + ")
    connections = sorted(re.findall(r"\( [^()]* \)", head))
    return head.split(" (")[0], connections, plus + rest


def via_layers(def_sections):
    """The layers of each via, from the technology LEF and the DEF's own vias."""
    layers = {}
    lef = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/asap7_tech_1x_201209.lef"
    via = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                layers[via] = []
            elif via and len(words) >= 2 and words[0] == "LAYER":
                layers[via].append(words[1])
            elif via and words[:2] == ["END", via]:
                via = None
    for line in def_sections.get("VIAS", []):
        words = line.split()
        if len(words) > 1 and words[0] == "-":
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            layers[words[1]] = list(found.groups()) if found else sorted(set(re.findall(r"RECT (\S+)", line)))
    return layers


def wiring_items(lines, vias):
    """The shapes of a net's regular wiring as (layer, item) pairs, with '*' coordinates resolved."""
    text = " ".join(line.strip() for line in lines)
    if "+ ROUTED" not in text:
        return []
    text = text.split("+ ROUTED", 1)[1].rstrip(" ;")
    items = []
    for statement in text.split(" NEW "):
        words = statement.split()
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = values[0] if values[0] != "*" else points[-1][0]
                y = values[1] if values[1] != "*" else points[-1][1]
                points.append((x, y, *values[2:]))
                index = end + 1
            elif words[index] == "RECT":
                items.append((layer, ("rect", points[-1][:2], tuple(words[index + 2:index + 6]))))
                index += 7
            elif words[index] == "VIRTUAL":
                index += 1
            else:
                via = words[index]
                for via_layer in vias.get(via, [via]):
                    items.append((via_layer, ("via", via, points[-1][:2])))
                index += 1
        for first, second in zip(points, points[1:]):
            items.append((layer, ("wire", tuple(sorted([first, second])))))
    return items


if __name__ == "__main__":
    base_def, eco_def, changed_list, report = sys.argv[1:5]
    with open(changed_list) as stream:
        changed = {name.replace("\\", "") for name in stream.read().split()}
    failures = []
    lines = []

    # PLACEMENT, PINS AND SUPPLY WIRES
    base_sections = sections(base_def)
    eco_sections = sections(eco_def)
    differing = [name for name in HELD_SECTIONS if base_sections.get(name) != eco_sections.get(name)]
    failures += [f"section {name} differs" for name in differing]
    lines.append("sections identical " + " ".join(name for name in HELD_SECTIONS if name not in differing))

    # SIGNAL WIRES
    base_nets = net_entries(base_def)
    eco_nets = net_entries(eco_def)
    base_names = {name.replace("\\", ""): name for name in base_nets}
    eco_names = {name.replace("\\", ""): name for name in eco_nets}
    held = [name for name in base_names if name not in changed]
    differ = [name for name in held
              if normal_entry(base_nets[base_names[name]]) != normal_entry(eco_nets.get(eco_names.get(name)))]
    extra = sorted(set(eco_names) - set(base_names) - changed)
    for name in differ[:20]:
        failures.append(f"held net {name} differs")
    if extra:
        failures.append(f"nets outside the change added: {' '.join(extra[:20])}")
    lines.append(f"held nets {len(held)}, identical {len(held) - len(differ)}, differing {len(differ)}")

    # CHANGED LAYERS
    vias = via_layers(base_sections) | via_layers(eco_sections)
    base_items = Counter()
    eco_items = Counter()
    rerouted = []
    for name in sorted(changed):
        before = base_nets.get(base_names.get(name), [])
        after = eco_nets.get(eco_names.get(name), [])
        base_items.update(wiring_items(before, vias))
        eco_items.update(wiring_items(after, vias))
        state = "added" if not before else "removed" if not after else "rerouted"
        if before and after and wiring_items(before, vias) == wiring_items(after, vias):
            state = "unchanged"
        rerouted.append(f"{name} {state}")
    layers = sorted({layer for layer, _ in (base_items - eco_items) + (eco_items - base_items)},
                    key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 0))
    lines.append("changed nets " + ", ".join(rerouted))
    lines.append("changed layers " + " ".join(layers))

    with open(report, "w") as stream:
        stream.write("\n".join(lines + failures) + "\n")
    print("\n".join(lines))
    if failures:
        print("\n".join(failures))
        sys.exit("compare: the ECO changed more than its nets")
