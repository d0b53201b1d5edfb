#!/usr/bin/env python3
import argparse
import json
import re
import sys

MARGIN = 96
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF")


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def pattern(chain, cycles):
    # 0011 repeated, shifted by the chain number, with a 0111 marker that
    # the repeat never holds, at a place of its own in every chain
    bits = [1 if (cycle + chain) % 4 >= 2 else 0 for cycle in range(cycles)]
    marker = 16 + 2 * chain
    bits[marker:marker + 4] = [0, 1, 1, 1]
    return bits


# NETLIST
def read_outputs(models):
    outputs = {}
    text = open(models).read()
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(2), re.M):
            pins.update(pin.strip() for pin in declaration.group(1).split(","))
        outputs[match.group(1)] = pins
    return outputs


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
        for name in declaration.group(5).split(","):
            ports[name.strip()] = (declaration.group(1), width)
    instances = {}
    for statement in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = statement.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections) if net.strip()}
        instances[net_name(name)] = (cell, pins)
    assigns = [(net_name(left), net_name(right)) for left, right in re.findall(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", body, re.M)]
    return ports, instances, assigns


def trace_chains(ports, instances, assigns, outputs):
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            fail(f"no model for cell {cell} ({name})")
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        loads.setdefault(right, []).append((None, left))

    def next_stop(net, index):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == f"scan_out[{index}]":
                found.append(("port", net, inversions))
            for name, pin in loads.get(net, []):
                if name is None:
                    pending.append((pin, inversions))
                    continue
                cell, pins = instances[name]
                if SCAN_CELL.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif BUFFER_CELL.match(cell) and "Y" in pins:
                    pending.append((pins["Y"], inversions + bool(INVERTER_CELL.match(cell))))
        return found

    # Depth first from each scan input, so that a branch or a dead end is
    # reported and the chain is still simulated along the path that reaches
    # its output.
    width = ports.get("scan_in", ("input", 0))[1]
    chains = []
    problems = []
    for index in range(width):
        pending = [(f"scan_in[{index}]", [], 0)]
        path = None
        while pending and path is None:
            net, flops, inversions = pending.pop()
            stops = next_stop(net, index)
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops)
                problems.append(f"chain {index} branches after {len(flops)} flops to {names}")
            if not stops:
                problems.append(f"chain {index} stops after {len(flops)} flops at a net that feeds no SI pin and no scan output")
            for kind, name, count in stops:
                if kind == "port":
                    path = (flops, inversions + count)
                    break
                if name in flops:
                    problems.append(f"chain {index} loops at {name}")
                    continue
                cell, pins = instances[name]
                # SDFH has only QN, so every stage inverts
                output = "QN" if "QN" in pins else "Q"
                if output in pins:
                    pending.append((pins[output], flops + [name], inversions + count + (output == "QN")))
        if path is None:
            problems.append(f"chain {index} never reaches scan_out[{index}]")
            chains.append({"index": index, "flops": [], "inverted": None})
        else:
            chains.append({"index": index, "flops": path[0], "inverted": path[1] % 2 == 1})
    return chains, problems


def read_chain_file(path):
    expected = {}
    for line in open(path):
        match = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)", line)
        if match:
            index, clock, length, first, last = match.groups()
            unescape = lambda name: re.sub(r"\\(.)", r"\1", name)
            expected[int(index)] = {"clock": clock, "length": int(length), "first": unescape(first), "last": unescape(last)}
    return expected


# TESTBENCH
def write_bench(path, top, ports, cycles, dump):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines += ["  );", "", "  integer cycle;", "  integer dump;", "  reg [%d:0] pattern [0:%d];" % (ports["scan_in"][1] - 1, cycles - 1), ""]
    lines += [
        "  initial begin",
        f"    $readmemb(\"{dump}.in\", pattern);",
        f"    dump = $fopen(\"{dump}\", \"w\");",
    ]
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input":
            value = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1}.get(name, 0)
            lines.append(f"    {name} = {width}'d{value};")
    lines += [
        "    #2.5;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #2.5;",
        "      $fdisplay(dump, \"%b %b\", scan_in, scan_out);",
        "      clk = 1'b1;",
        "      ring_clk = 1'b1;",
        "      #2.5;",
        "      clk = 1'b0;",
        "      ring_clk = 1'b0;",
        "    end",
        "    $fclose(dump);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(args):
    outputs = read_outputs(args.models)
    ports, instances, assigns = read_netlist(args.netlist, args.top)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "ring_clk"):
        if port not in ports:
            fail(f"the netlist has no port {port}")
    chains, problems = trace_chains(ports, instances, assigns, outputs)
    expected = read_chain_file(args.chains)
    if not expected:
        fail(f"no chain in {args.chains}")

    flops = sum(1 for cell, _ in instances.values() if SCAN_CELL.match(cell))
    chained = sum(len(chain["flops"]) for chain in chains)
    print(f"scan_shift: {len(instances)} cells, {flops} scan flops, {chained} in {len(chains)} traced chains")
    if chained != flops:
        problems.append(f"{flops - chained} scan flops are on no chain")
    if sorted(expected) != list(range(len(chains))):
        problems.append(f"the chain file lists chains {sorted(expected)}, the netlist has {len(chains)}")
    for chain in chains:
        entry = expected.get(chain["index"])
        if entry is None:
            continue
        chain.update(clock=entry["clock"], length=entry["length"])
        if len(chain["flops"]) != entry["length"]:
            problems.append(f"chain {chain['index']} traces {len(chain['flops'])} flops, the chain file says {entry['length']}")
        elif chain["flops"][0] != entry["first"] or chain["flops"][-1] != entry["last"]:
            problems.append(f"chain {chain['index']} runs from {chain['flops'][0]} to {chain['flops'][-1]}, "
                            f"the chain file from {entry['first']} to {entry['last']}")

    if not chains:
        fail("the netlist has no scan chain")
    cycles = max(max(len(chain["flops"]), chain.get("length", 0)) for chain in chains) + MARGIN
    bits = [pattern(chain["index"], cycles) for chain in chains]
    with open(args.dump + ".in", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    write_bench(args.bench, args.top, ports, cycles, args.dump)
    with open(args.dump + ".json", "w") as handle:
        json.dump({"chains": chains, "problems": problems, "cycles": cycles}, handle)


# CHECK
def check(args):
    plan = json.load(open(args.dump + ".json"))
    cycles = plan["cycles"]
    rows = [line.split() for line in open(args.dump)]
    if len(rows) != cycles:
        fail(f"the simulation wrote {len(rows)} of {cycles} cycles")
    errors = list(plan["problems"])
    print(f"{'chain':>5}  {'clock':9} {'flops':>6} {'shifted':>8}  {'polarity':9} result")
    for chain in plan["chains"]:
        index = chain["index"]
        sent = pattern(index, cycles)
        seen = [row[1][-1 - index] for row in rows]
        length = polarity = None
        for delay in range(cycles - 24):
            for inverted in (0, 1):
                if all(seen[cycle] == str(sent[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                    length, polarity = delay, inverted
                    break
            if length is not None:
                break
        expected = chain.get("length", len(chain["flops"]))
        want = {True: "inverted", False: "true", None: "either"}[chain["inverted"]]
        if length is None:
            got = "-"
            result = "FAIL, the pattern never appears"
        else:
            got = "inverted" if polarity else "true"
            if length != expected:
                result = f"FAIL, expected {expected} shifts"
            elif want not in (got, "either"):
                result = f"FAIL, expected {want} polarity"
            else:
                result = "ok"
        if result != "ok":
            errors.append(f"chain {index}: {result}")
        print(f"{index:>5}  {chain.get('clock', '?'):9} {expected:>6} {length if length is not None else '-':>8}  {got:9} {result}")
    if not plan["chains"]:
        errors.append("no scan chain")
    for error in errors:
        print(f"scan_shift: ERROR {error}")
    if errors:
        fail(f"{len(errors)} errors")
    print(f"scan_shift: PASS, {len(plan['chains'])} chains")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--models", required=True)
    command.add_argument("--top", default="azb_top")
    command.add_argument("--bench", required=True)
    command.add_argument("--dump", required=True)
    command = commands.add_parser("check")
    command.add_argument("--dump", required=True)
    args = parser.parse_args()
    generate(args) if args.command == "generate" else check(args)


if __name__ == "__main__":
    main()
