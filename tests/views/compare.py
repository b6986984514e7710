import re
import sys
from pathlib import Path

view_dir, out_dir, top_file, report = (Path(arg) for arg in sys.argv[1:5])
design = "masbate_cfo"
problems = []

# Slack at the top over the model may differ from the block's flat timing as follows. The model's
# setup and hold arcs carry no derate, since the writer cannot split the block's data path from its
# capture clock, so a top reads an input up to 5% of that internal path better. The longest here is
# about 600 ps at SS (a grant input's 500 ps and the mac tree), hence 30 ps. A path between the
# forwarded clock and the AXI4-Lite ports loses the common clock path pessimism removal at the top
# (38.5 ps at SS), and the clock ports' driving cell sees the model's pin capacitance in place of the
# port's wire, hence 40 ps the other way.
tolerance = {"optimistic": 30.0, "pessimistic": 40.0}


def module_ports(path, module):
    text = path.read_text()
    start = text.index(f"module {module} ")
    end = text.index("endmodule", start)
    body = text[start:end]
    ports = {}
    for kind, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    return ports


def lef_pins(path):
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["DIRECTION"] and name:
            pins[name] = words[1].lower()
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            if name not in pins:
                problems.append(f"LEF pin {name} has no direction")
            name = None
    return pins


# PORTS
netlist = module_ports(view_dir / f"{design}.v", design)
supplied = module_ports(view_dir / f"{design}_power.v", design)
supplies = {name for name in supplied if name not in netlist}
if not netlist or supplies != {"VDD", "VSS"}:
    problems.append(f"netlists: {len(netlist)} signal ports, supplies {sorted(supplies)}")

pins = lef_pins(view_dir / f"{design}.lef")
for name in sorted(set(supplied) | set(pins)):
    if name not in pins:
        problems.append(f"LEF has no pin {name}")
    elif name not in supplied:
        problems.append(f"LEF pin {name} is no port of the netlist")
    elif pins[name] != supplied[name]:
        problems.append(f"LEF pin {name} is {pins[name]}, the netlist's port {supplied[name]}")

models = {}
listing = out_dir / "liberty_pins.txt"
if not listing.exists():
    problems.append("no liberty_pins.txt: the models were not read")
for line in listing.read_text().split("\n") if listing.exists() else []:
    if line.strip():
        corner, name, direction = line.split()
        models.setdefault(corner, {})[name] = direction
for corner in models:
    model = {name: direction for name, direction in models[corner].items()
             if not any(other.startswith(name + "[") for other in models[corner])}
    for name in sorted(set(supplied) | set(model)):
        if name not in model:
            problems.append(f"{corner} model has no pin {name}")
        elif name not in supplied:
            problems.append(f"{corner} model pin {name} is no port of the netlist")
        elif name in netlist and model[name] != netlist[name]:
            problems.append(f"{corner} model pin {name} is {model[name]}, the netlist's port {netlist[name]}")
if listing.exists() and sorted(models) != ["FF", "SS", "TT"]:
    problems.append(f"models read: {sorted(models)}")

top = module_ports(top_file, "masbate_top")
if top != netlist:
    problems.append("the test top's ports differ from the block's")


# BOUNDARY SLACKS
def slacks(path):
    groups, ports = {}, {}
    if not path.exists():
        problems.append(f"no {path.name}: its session failed")
        return groups, ports
    for line in path.read_text().split("\n"):
        group = re.match(r"^slack (\w+) (max|min) (\S+)$", line)
        port = re.match(r"^port (\w+) (\S+) (\S+)$", line)
        if group:
            groups[group[1]] = float(group[3])
        elif port:
            ports[port[2]] = (port[1], float(port[3]))
        elif line.strip() and not line.startswith("arrival "):
            problems.append(f"{path.name}: unread line {line!r}")
    return groups, ports


# Each port's slack is compared, and a group's row shows its worst slacks and its port furthest out.
rows = []
for corner, side, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
    flat, flat_ports = slacks(out_dir / f"flat_{corner}.txt")
    model, model_ports = slacks(out_dir / f"top_{corner}.txt")
    if not flat or set(flat) != set(model) or set(flat_ports) != set(model_ports):
        problems.append(f"{corner}: groups or ports differ between the flat block and the top")
    for group in flat:
        if group not in model:
            continue
        furthest = None
        for port, (port_group, slack) in sorted(flat_ports.items()):
            if port_group != group or port not in model_ports:
                continue
            unconstrained = abs(slack) > 1e6, abs(model_ports[port][1]) > 1e6
            if any(unconstrained):
                if not all(unconstrained):
                    problems.append(f"{port} is constrained only {'at the top' if unconstrained[0] else 'in the block'}")
                continue
            difference = model_ports[port][1] - slack
            limit = tolerance["optimistic" if difference > 0 else "pessimistic"]
            if abs(difference) > limit:
                problems.append(f"{port} {check} at {corner}: top {model_ports[port][1]:.1f} ps, flat {slack:.1f} ps")
            if furthest is None or abs(difference) / limit > abs(furthest[1]) / furthest[2]:
                furthest = (port, difference, limit)
        if furthest is None:
            problems.append(f"{group}: no port slacks at {corner}")
            continue
        port, difference, limit = furthest
        verdict = "ok" if abs(difference) <= limit else "FAIL"
        rows.append(f"{group:<13} {check:<6} {corner:<3} {flat[group]:>8.1f} {model[group]:>8.1f}  "
                    f"{port:<20} {difference:>7.1f} {limit:>6.1f}  {verdict}")

readback = out_dir / "shift_SS.txt"
notes = readback.read_text().split("\n") if readback.exists() else []
if not any(line.startswith("readback shift setup ") for line in notes):
    problems.append("the shift constraints were not read back on the final netlist")

lines = [f"{'group':<13} {'check':<6} {'at':<3} {'flat':>8} {'top':>8}  {'furthest port':<20} {'diff':>7} "
         f"{'limit':>6}  verdict"]
lines += rows
lines.append("")
lines += [line for line in notes if line.strip()]
lines += [f"FAIL {problem}" for problem in problems]
lines.append(f"views check {'FAIL' if problems else 'PASS'}: {len(rows)} groups, {len(problems)} problems")
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
