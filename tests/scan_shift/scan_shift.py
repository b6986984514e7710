import argparse
import json
import pathlib
import random
import re
import sys

TOP = "masbate_cfo"
CHAINS = 16
SCAN_PORTS = ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out")
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
FLUSH_MARGIN = 16


class BenchError(Exception):
    pass


def canonical(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name.strip())


def reference(name):
    return "dut.\\" + name + " "


def element_kind(master):
    if master.startswith("SDF"):
        return "flop"
    if master.startswith("DLL") or master.startswith("DHL"):
        return "latch"
    raise BenchError(f"no scan element kind for master {master}")


# NETLIST
def read_netlist(path):
    ports = []
    instances = {}
    lines = []
    in_top = False
    found = False
    with open(path) as netlist:
        for number, line in enumerate(netlist):
            lines.append(line)
            stripped = line.strip()
            if stripped.startswith("module "):
                in_top = re.match(r"module\s+([A-Za-z_][A-Za-z0-9_$]*)", stripped).group(1) == TOP
                found = found or in_top
                continue
            if stripped.startswith("endmodule"):
                in_top = False
                continue
            if not in_top:
                continue
            port = PORT.match(line)
            if port:
                direction, msb, lsb, name = port.groups()
                ports.append({"direction": direction, "name": name,
                              "msb": None if msb is None else int(msb),
                              "lsb": None if lsb is None else int(lsb)})
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                instances[canonical(instance.group(2))] = (instance.group(1), number)
    if not found:
        raise BenchError(f"{path}: no module {TOP}")
    return ports, instances, lines


def check_ports(ports):
    by_name = {port["name"]: port for port in ports}
    for name in SCAN_PORTS:
        if name not in by_name:
            raise BenchError(f"netlist has no port {name}")
    for name in ("scan_in", "scan_out"):
        port = by_name[name]
        if port["msb"] is None or abs(port["msb"] - port["lsb"]) + 1 != CHAINS:
            raise BenchError(f"port {name} is not {CHAINS} bits wide")
    for name in ("scan_clk", "scan_en", "test_mode"):
        if by_name[name]["msb"] is not None:
            raise BenchError(f"port {name} is not one bit")


# CHAIN FILE
def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise BenchError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, position, name, master = int(fields[0]), int(fields[1]), canonical(fields[2]), fields[3]
            chains.setdefault(chain, []).append((position, name, master))
    if not chains:
        raise BenchError(f"{path}: no chain elements")
    beyond = sorted(chain for chain in chains if chain >= CHAINS)
    if beyond:
        raise BenchError(f"{path}: chain {beyond[0]} does not exist, the block has {CHAINS} chains")
    result = {}
    for chain, elements in sorted(chains.items()):
        elements.sort()
        positions = [position for position, _, _ in elements]
        if positions != list(range(len(elements))):
            raise BenchError(f"chain {chain}: positions are not 0 to {len(elements) - 1} once each")
        result[chain] = [{"name": name, "master": master, "kind": element_kind(master)}
                         for _, name, master in elements]
    return result


def number_elements(elements):
    flop = -1
    for element in elements:
        if element["kind"] == "flop":
            flop += 1
            element["flop"] = flop
        else:
            element["after"] = flop
    return flop + 1


# STIMULUS
# Each pass leaves every flop of a chain holding one bit of its position, then its complement, so the
# word a flop collects over the passes names its position. The stream is written so that the stored QN
# carries the code, which keeps codes unique after the inversion of every other flop.
def code(pass_index, position, bits):
    bit = (position >> (pass_index % bits)) & 1
    return bit if pass_index < bits else 1 - bit


def plan_stream(chain, longest, bits, passes):
    flush = longest + FLUSH_MARGIN
    total = flush + (passes + 1) * longest + FLUSH_MARGIN
    noise = random.Random(7919 * (chain + 1))
    stream = [noise.randint(0, 1) for _ in range(total)]
    for pass_index in range(passes):
        end = flush + (pass_index + 1) * longest
        for position in range(longest):
            stream[end - 1 - position] = code(pass_index, position, bits) ^ ((position + 1) & 1)
    snapshots = [flush + (pass_index + 1) * longest for pass_index in range(passes)]
    return stream, snapshots


def expected_values(elements, stream, snapshot, pass_index, bits):
    values = []
    for element in elements:
        if element["kind"] == "flop":
            values.append(code(pass_index, element["flop"], bits))
        elif element["after"] < 0:
            values.append(stream[snapshot])
        else:
            values.append(code(pass_index, element["after"], bits))
    return "".join(str(value) for value in values)


# TESTBENCH
def port_declaration(port, kind, value=None):
    width = "" if port["msb"] is None else f"[{port['msb']}:{port['lsb']}] "
    if kind == "reg":
        return f"  reg {width}{port['name']} = {value};"
    return f"  wire {width}{port['name']};"


def write_bench(ports, chains, plan, work):
    lines = [f"// Generated by tests/scan_shift/scan_shift.py from {plan['netlist']} and {plan['chains']}.",
             "`timescale 1ns / 1ps", "", "module scan_shift_tb;", "", "  // DESIGN"]
    for port in ports:
        if port["direction"] == "output":
            lines.append(port_declaration(port, "wire"))
        else:
            lines.append(port_declaration(port, "reg", SHIFT_INPUTS.get(port["name"], 0)))
    lines.append("")
    lines.append(f"  {TOP} dut (")
    lines.append(",\n".join(f"      .{port['name']}({port['name']})" for port in ports))
    lines.append("  );")
    lines.append("")

    lines.append("  // SNAPSHOT")
    lines.append("  integer observations;")
    lines.append("")
    lines.append("  task snapshot(input integer pass_index);")
    lines.append("    begin")
    for chain, elements in chains.items():
        pins = [reference(element["name"]) + (".QN" if element["kind"] == "flop" else ".Q")
                for element in elements]
        lines.append(f'      $fwrite(observations, "SNAP %0d {chain} %b\\n", pass_index, {{')
        lines.append(",\n".join("          " + pin for pin in pins))
        lines.append("      });")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    total = plan["cycles"]
    snapshots = plan["snapshots"]
    lines.append("  // SHIFT")
    lines.append(f"  reg [{CHAINS - 1}:0] stimulus [0:{total - 1}];")
    lines.append(f"  integer snapshot_cycle [0:{len(snapshots)}];")
    lines.append("  integer cycle;")
    lines.append("  integer pass_index = 0;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{work / "stimulus.mem"}", stimulus);')
    for pass_index, snapshot in enumerate(snapshots):
        lines.append(f"    snapshot_cycle[{pass_index}] = {snapshot};")
    lines.append(f"    snapshot_cycle[{len(snapshots)}] = -1;")
    lines.append(f'    observations = $fopen("{work / "observations.txt"}", "w");')
    lines.append(f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #2;")
    lines.append('      $fwrite(observations, "OUT %0d %b\\n", cycle, scan_out);')
    lines.append("      if (cycle == snapshot_cycle[pass_index]) begin")
    lines.append("        snapshot(pass_index);")
    lines.append("        pass_index = pass_index + 1;")
    lines.append("      end")
    lines.append("      #3 scan_clk = 1'b1;")
    lines.append("      #5 scan_clk = 1'b0;")
    lines.append("    end")
    lines.append(f'    $fwrite(observations, "DONE %0d\\n", {total});')
    lines.append("    $fclose(observations);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


def bench(arguments):
    work = pathlib.Path(arguments.work).resolve()
    ports, instances, _ = read_netlist(arguments.netlist)
    check_ports(ports)
    chains = read_chains(arguments.chains)

    missing = []
    for chain, elements in chains.items():
        for element in elements:
            found = instances.get(element["name"])
            if found is None:
                missing.append(f"{element['name']} (chain {chain}) is not in the netlist")
            elif not found[0].startswith(("SDF", "DLL", "DHL")) or element_kind(found[0]) != element["kind"]:
                # The resizer may change an element's drive strength or flavour, never its kind.
                missing.append(f"{element['name']} (chain {chain}) is a {found[0]} in the netlist, "
                               f"{element['master']} in the chain file")
    if missing:
        raise BenchError(f"{len(missing)} chain elements do not match the netlist, first: {missing[0]}")

    lengths = {chain: number_elements(elements) for chain, elements in chains.items()}
    longest = max(lengths.values())
    if longest == 0:
        raise BenchError("the chains hold no flops")
    bits = max(1, (longest - 1).bit_length())
    passes = 2 * bits

    stream_bits = {}
    snapshots = None
    for chain in range(CHAINS):
        stream_bits[chain], snapshots = plan_stream(chain, longest, bits, passes)
    total = len(stream_bits[0])

    on_chains = {element["name"] for elements in chains.values() for element in elements}
    # Spare flops for a later metal fix are scan flops that the flow keeps off the chains.
    scan_flops = [name for name, (master, _) in instances.items()
                  if master.startswith("SDF") and not name.startswith("spare_")]
    plan = {
        "netlist": str(pathlib.Path(arguments.netlist).resolve()),
        "chains": str(pathlib.Path(arguments.chains).resolve()),
        "cycles": total,
        "longest": longest,
        "snapshots": snapshots,
        "scan_flops": len(scan_flops),
        "scan_flops_off_chains": sorted(set(scan_flops) - on_chains)[:5],
        "scan_flops_off_count": len(set(scan_flops) - on_chains),
        "elements_on_chains": sum(len(elements) for elements in chains.values()),
        "distinct_on_chains": len(on_chains),
        "chain": {},
    }
    for chain, elements in chains.items():
        stream = stream_bits[chain]
        plan["chain"][str(chain)] = {
            "length": lengths[chain],
            "latches": sum(1 for element in elements if element["kind"] == "latch"),
            "names": [element["name"] for element in elements],
            "stream": "".join(str(bit) for bit in stream),
            "expected": [expected_values(elements, stream, snapshot, pass_index, bits)
                         for pass_index, snapshot in enumerate(snapshots)],
        }

    work.mkdir(parents=True, exist_ok=True)
    with open(work / "stimulus.mem", "w") as stimulus:
        for cycle in range(total):
            bits = (str(stream_bits[chain][cycle]) for chain in reversed(range(CHAINS)))
            stimulus.write("".join(bits) + "\n")
    (work / "plan.json").write_text(json.dumps(plan))
    write_bench(ports, {chain: chains[chain] for chain in sorted(chains)}, plan, work)
    print(f"bench: {len(chains)} chains, {sum(lengths.values())} flops, longest {longest}, "
          f"{passes} passes, {total} cycles")


# JUDGEMENT
def read_observations(path, plan):
    outputs = []
    snaps = {}
    done = None
    with open(path) as observations:
        for number, line in enumerate(observations, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "OUT" and fields[1] == str(len(outputs)) \
                    and len(fields[2]) == CHAINS:
                outputs.append(fields[2])
            elif len(fields) == 4 and fields[0] == "SNAP" and fields[1].isdigit() and fields[2].isdigit():
                snaps[(int(fields[1]), int(fields[2]))] = fields[3]
            elif len(fields) == 2 and fields[0] == "DONE" and fields[1].isdigit():
                done = int(fields[1])
            else:
                raise BenchError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if done is None or done != plan["cycles"] or len(outputs) != plan["cycles"]:
        raise BenchError(f"{path}: the simulation did not finish its {plan['cycles']} cycles")
    return outputs, snaps


def measured_delay(seen, stream, window):
    # The delay and sense for which the chain output repeats the input stream over the whole window.
    total = len(seen)
    found = []
    for delay in range(0, total - window + 1):
        if seen[delay] not in "01":
            continue
        sense = int(seen[delay]) ^ stream[0]
        if all(seen[cycle] in "01" and int(seen[cycle]) == stream[cycle - delay] ^ sense
               for cycle in range(delay, total)):
            found.append((delay, sense))
    return found


def judge_chain(chain, plan, outputs, snaps):
    record = plan["chain"].get(str(chain))
    if record is None:
        return None, ["missing from the chain file"]
    problems = []
    length = record["length"]
    stream = [int(bit) for bit in record["stream"]]
    seen = "".join(output[CHAINS - 1 - chain] for output in outputs)

    found = measured_delay(seen, stream, plan["longest"])
    if len(found) == 1:
        measured, sense = found[0]
        if measured != length:
            problems.append(f"shifts through in {measured} cycles, the chain file holds {length} flops")
        elif sense != (length & 1):
            problems.append(f"scan_out is {'inverted' if sense else 'not inverted'} against "
                            f"{length} inverting flops")
    elif not found:
        measured = None
        problems.append("scan_out never repeats scan_in (" + summary(seen) + ")")
    else:
        measured = None
        problems.append(f"scan_out matches at {len(found)} delays")

    wrong = []
    for pass_index, expected in enumerate(record["expected"]):
        got = snaps.get((pass_index, chain))
        if got is None or len(got) != len(expected):
            problems.append(f"snapshot {pass_index} missing or of the wrong width")
            break
        for position, (want, have) in enumerate(zip(expected, got)):
            if want != have:
                wrong.append((position, pass_index, want, have))
    if wrong:
        positions = sorted({position for position, _, _, _ in wrong})
        first = positions[0]
        detail = [(pass_index, want, have) for position, pass_index, want, have in wrong if position == first]
        problems.append(f"{len(positions)} elements hold the wrong bits, first at position {first} "
                        f"{record['names'][first]} (snapshot {detail[0][0]}: expected {detail[0][1]}, "
                        f"seen {detail[0][2]})")
    return measured, problems


def summary(seen):
    counts = {value: seen.count(value) for value in "01xz" if seen.count(value)}
    return ", ".join(f"{count} {value}" for value, count in counts.items())


def read_drivers(path):
    # Verilator reports each net that the netlist drives from more than one place.
    messages = []
    for line in open(path):
        found = re.match(r"%Warning-MULTIDRIVEN: \S+?:\d+:\d+: (.*)$", line.strip())
        if not found:
            raise BenchError(f"{path}: unparsed line: {line.rstrip()}")
        messages.append(found.group(1))
    port_drivers = {}
    for message in messages:
        port = re.match(r"Bit \[(\d+)\] of signal '(?:scan_shift_tb\.)?scan_out'", message)
        if port:
            port_drivers[message] = int(port.group(1))
    return messages, port_drivers


def judge(arguments):
    work = pathlib.Path(arguments.work)
    plan = json.loads((work / "plan.json").read_text())
    outputs, snaps = read_observations(work / "observations.txt", plan)
    drivers, port_drivers = read_drivers(work / "multiple_drivers.txt")

    passed = 0
    lengths = []
    for chain in range(CHAINS):
        measured, problems = judge_chain(chain, plan, outputs, snaps)
        if chain in port_drivers.values():
            problems.append(f"scan_out[{chain}] has more than one driver in the netlist")
        record = plan["chain"].get(str(chain))
        if record is None:
            print(f"chain {chain:2d} FAIL: " + "; ".join(problems))
            continue
        lengths.append(record["length"])
        shown = "none" if measured is None else measured
        head = f"chain {chain:2d} length {record['length']} measured {shown} latches {record['latches']}"
        if problems:
            print(f"{head} FAIL: " + "; ".join(problems))
        else:
            print(f"{head} pass")
            passed += 1

    failures = [f"more than one driver: {message}" for message in drivers if message not in port_drivers]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are unbalanced, {min(lengths)} to {max(lengths)} flops")
    if plan["distinct_on_chains"] != plan["elements_on_chains"]:
        failures.append("an element stands on the chains more than once")
    if plan["scan_flops_off_count"]:
        failures.append(f"{plan['scan_flops_off_count']} scan flops are on no chain, first "
                        f"{plan['scan_flops_off_chains'][0]}")

    print(f"scan flops in the netlist {plan['scan_flops']}, on the chains "
          f"{plan['scan_flops'] - plan['scan_flops_off_count']}")
    print(f"FIGURE scan_chains {passed}")
    for failure in failures:
        print(f"failure: {failure}")
    if failures or passed != CHAINS:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


# SPOILED INPUTS
def spoil_swap(arguments):
    lines = open(arguments.chains).read().splitlines()
    elements = [index for index, line in enumerate(lines)
                if line.split() and line.split()[0] == "0" and element_kind(line.split()[3]) == "flop"]
    if len(elements) < 4:
        raise BenchError("chain 0 is too short to swap two elements")
    first, second = elements[len(elements) // 2], elements[len(elements) // 2 + 1]
    a, b = lines[first].split(), lines[second].split()
    lines[first] = " ".join([a[0], a[1], b[2], b[3]])
    lines[second] = " ".join([b[0], b[1], a[2], a[3]])
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"spoil: swapped {canonical(a[2])} and {canonical(b[2])} on chain 0")


def spoil_cut(arguments):
    _, instances, lines = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    flops = [element["name"] for element in chains.get(0, []) if element["kind"] == "flop"]
    if not flops:
        raise BenchError("chain 0 has no flops")
    victim = flops[len(flops) // 2]
    if victim not in instances:
        raise BenchError(f"{victim} is not in the netlist")
    number = instances[victim][1]
    while True:
        cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", lines[number])
        if cut != lines[number]:
            lines[number] = cut
            break
        if ";" in lines[number] or number + 1 == len(lines):
            raise BenchError(f"{victim} has no SI connection in the netlist")
        number += 1
    pathlib.Path(arguments.output).write_text("".join(lines))
    print(f"spoil: tied SI of {victim} on chain 0 low")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bench")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("work")
    command = commands.add_parser("judge")
    command.add_argument("work")
    command = commands.add_parser("swap")
    command.add_argument("chains")
    command.add_argument("output")
    command = commands.add_parser("cut")
    command.add_argument("netlist")
    command.add_argument("chains")
    command.add_argument("output")
    arguments = parser.parse_args()
    actions = {"bench": bench, "judge": judge, "swap": spoil_swap, "cut": spoil_cut}
    try:
        return actions[arguments.command](arguments) or 0
    except (BenchError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift {arguments.command}: {error}")
        if arguments.command == "judge":
            print("FIGURE scan_chains 0")
            print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
