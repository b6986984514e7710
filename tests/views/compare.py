import re
import sys
from pathlib import Path

view_dir, out_dir, top_file, report = (Path(arg) for arg in sys.argv[1:5])
design = "masbate_cfo"
problems = []

# A port may read worse over the models than in the block, never better. Each slack is rounded to
# 0.01 ps, so two of them can differ by 0.01 ps from rounding alone.
optimism = 0.015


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
if listing.exists() and sorted(models) != ["FF", "FF_early", "SS", "SS_early", "TT", "TT_early"]:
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
        port = re.match(r"^port (\w+) (max|min) (\S+) (\S+)$", line)
        if group:
            groups[group[1], group[2]] = float(group[3])
        elif port:
            ports[port[3], port[2]] = (port[1], float(port[4]))
        elif line.strip() and not line.startswith("arrival "):
            problems.append(f"{path.name}: unread line {line!r}")
    return groups, ports


# Each port's slack over the models is compared with the block's flat slack. A port that the models
# show better than the block fails, and each group's row gives its worst slacks and its most
# pessimistic port.
rows = []
for corner in ("SS", "FF"):
    flat, flat_ports = slacks(out_dir / f"flat_{corner}.txt")
    model, model_ports = slacks(out_dir / f"top_{corner}.txt")
    if not flat or set(flat) != set(model) or set(flat_ports) != set(model_ports):
        problems.append(f"{corner}: groups or ports differ between the flat block and the top")
    for side, check in (("max", "setup"), ("min", "hold")):
        for group, group_side in flat:
            if group_side != side or (group, side) not in model:
                continue
            differences = []
            for (port, port_side), (port_group, slack) in sorted(flat_ports.items()):
                if port_group != group or port_side != side or (port, side) not in model_ports:
                    continue
                top_slack = model_ports[port, side][1]
                unconstrained = abs(slack) > 1e6, abs(top_slack) > 1e6
                if any(unconstrained):
                    if not all(unconstrained):
                        where = "at the top" if unconstrained[0] else "in the block"
                        problems.append(f"{port} {check} at {corner} is constrained only {where}")
                    continue
                difference = top_slack - slack
                if difference > optimism:
                    problems.append(f"{port} {check} at {corner}: top {top_slack:.2f} ps, flat {slack:.2f} ps")
                differences.append((difference, port))
            if not differences:
                problems.append(f"{group}: no port slacks for {check} at {corner}")
                continue
            most, port = min(differences)
            best, _ = max(differences)
            verdict = "ok" if best <= optimism else "FAIL"
            rows.append(f"{group:<13} {check:<6} {corner:<3} {flat[group, side]:>8.1f} {model[group, side]:>8.1f}  "
                        f"{port:<20} {-most:>7.1f} {max(best, 0.0):>8.1f}  {verdict}")

readback = out_dir / "shift_SS.txt"
notes = readback.read_text().split("\n") if readback.exists() else []
if not any(line.startswith("readback shift setup ") for line in notes):
    problems.append("the shift constraints were not read back on the final netlist")

lines = [f"{'group':<13} {'check':<6} {'at':<3} {'flat':>8} {'top':>8}  {'most pessimistic':<20} {'ps':>7} "
         f"{'optimism':>8}  verdict"]
lines += rows
lines.append("")
lines += [line for line in notes if line.strip()]
lines += [f"FAIL {problem}" for problem in problems[:60]]
if len(problems) > 60:
    lines.append(f"FAIL and {len(problems) - 60} more")
lines.append(f"views check {'FAIL' if problems else 'PASS'}: {len(rows)} groups, {len(problems)} problems")
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
