#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile

RESET_PORTS = ("rst_n", "ring_rst_n")
RESET_STORAGE = {"$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
PLAIN_STORAGE = {"$dff", "$dffe", "$dlatch", "$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}
RESET_PINS = {"SRST", "ARST", "AD", "SET", "CLR"}
CLOCK_PINS = {"CLK", "clk"}


def run_yosys(files, top, libs, json_path, log_path):
    commands = [f"read_liberty -lib -overwrite {lib}" for lib in libs]
    commands += [
        f"read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --top {top} {' '.join(files)}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {json_path}",
    ]
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"check_reset_cones: FAIL yosys exited {result.returncode}, see {log_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="azb_top")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--log", default=None)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "design.json")
        log_path = args.log or os.path.join(scratch, "yosys.log")
        run_yosys(args.files, args.top, args.lib, json_path, log_path)
        design = json.load(open(json_path))

    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"check_reset_cones: FAIL top {args.top} missing from the netlist")

    # NET GRAPH
    readers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            if port not in directions and cell["type"].startswith("$"):
                sys.exit(f"check_reset_cones: FAIL no direction for {cell['type']} port {port}")
            for bit in bits:
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, port))

    # TRACE
    # Both reset synchronizers assert between clock edges, so storage without a
    # reset must not see a reset pin through gates, or it can load in part.
    start = []
    for port in RESET_PORTS:
        if port not in module["ports"]:
            sys.exit(f"check_reset_cones: FAIL reset port {port} missing")
        start += [bit for bit in module["ports"][port]["bits"] if isinstance(bit, int)]

    seen_bits = set(start)
    seen_cells = set()
    frontier = list(start)
    faults = []
    reset_pins = 0
    while frontier:
        bit = frontier.pop()
        for name, port in readers.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            storage = kind in RESET_STORAGE or kind in PLAIN_STORAGE or not kind.startswith("$")
            if storage:
                if kind in RESET_STORAGE and port in RESET_PINS:
                    reset_pins += 1
                elif kind in RESET_STORAGE and port not in CLOCK_PINS:
                    pass
                else:
                    faults.append((kind, name, port))
                continue
            if name in seen_cells:
                continue
            seen_cells.add(name)
            directions = cell["port_directions"]
            for out_port, bits in cell["connections"].items():
                if directions.get(out_port) != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in seen_bits:
                        seen_bits.add(out_bit)
                        frontier.append(out_bit)

    plain = sum(1 for cell in module["cells"].values()
                if cell["type"] in PLAIN_STORAGE or not cell["type"].startswith("$"))
    print(f"check_reset_cones: {len(seen_cells)} gates in the reset pins' fan-out, "
          f"{reset_pins} reset inputs reached, {plain} storage cells without a reset")
    if reset_pins == 0:
        print("check_reset_cones: FAIL no reset input reached, the trace did not run")
        return 1
    # NAMES
    bit_names = {}
    for net, info in module["netnames"].items():
        if info.get("hide_name", 0):
            continue
        for bit in info["bits"]:
            if isinstance(bit, int):
                bit_names.setdefault(bit, net)

    for kind, name, port in sorted(set(faults)):
        cell = module["cells"][name]
        outputs = [bit for out_port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(out_port) == "output" for bit in bits]
        driven = sorted({bit_names[bit] for bit in outputs if bit in bit_names}) or [name]
        print(f"check_reset_cones: FAIL a reset pin reaches port {port} of {kind} {', '.join(driven)}, which has no reset")
    if faults:
        return 1
    print("check_reset_cones: PASS no storage without a reset has a reset pin in its data, enable or clock cone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
