#!/usr/bin/env python3
import argparse
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
UNIT = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^end(module|primitive)\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--flavor", action="append", default=[], help="cell suffix to generate (L, SL, R)")
    parser.add_argument("--q-delay", default="", help="delay on sequential outputs, in ns")
    parser.add_argument("--cells", default="", help="comma separated cell names; default every cell")
    parser.add_argument("--macro", action="append", default=[], help="SRAM model to add from the platform")
    parser.add_argument("output")
    args = parser.parse_args()

    stdcell = os.path.join(args.platform, "verilog", "stdcell")
    # dff.v replaces the kit's flops for Verilator and drops the X handling, so it is left out
    sources = sorted(f for f in os.listdir(stdcell) if f.endswith(".v") and f != "dff.v")
    if not sources:
        sys.exit(f"asap7_models: no cell models in {stdcell}")

    modules = {}
    primitives = {}
    for name in sources:
        with open(os.path.join(stdcell, name)) as handle:
            text = handle.read()
        for match in UNIT.finditer(text):
            table = modules if match.group(1) == "module" else primitives
            # Icarus rejects ifnone on an edge-sensitive path, and the delays are zero anyway
            unit = re.sub(r"^\s*ifnone\b.*\n", "", match.group(0), flags=re.M)
            table.setdefault(match.group(2), unit)

    flavors = args.flavor or ["L"]
    wanted = set(filter(None, args.cells.split(","))) - {"none"}
    cells_only = bool(args.cells)
    out = ["`timescale 1ns/10ps", "`celldefine"]
    out += primitives.values()
    count = 0
    for base, body in modules.items():
        if not base.endswith("_ASAP7_75t_R"):
            continue
        stem = base[: -len("_R")]
        if args.q_delay and SEQUENTIAL.match(base):
            # A small clock-to-output delay keeps zero-delay clock trees from racing a shift register.
            body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({args.q_delay}) (\1,", body)
        for flavor in flavors:
            cell = f"{stem}_{flavor}"
            if cells_only and cell not in wanted:
                continue
            out.append(re.sub(rf"\b{base}\b", cell, body, count=1))
            count += 1
    out.append("`endcelldefine")

    # SRAMS
    # The kit models OR a write into the old word, which leaves written zeros unknown, and their
    # edge-sensitive "*>" path does not parse in Icarus. Both are fixed in this run-time copy.
    for macro in args.macro:
        path = os.path.join(args.platform, "verilog", macro + ".v")
        if not os.path.isfile(path):
            sys.exit(f"asap7_models: no kit model {path}")
        with open(path) as handle:
            text = handle.read()
        text, writes = re.subn(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "<= wd_in", text)
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
        if writes != 1:
            sys.exit(f"asap7_models: unexpected write statement in {path}")
        out.append(text)

    if wanted and count < len(wanted):
        found = {m.group(2) for m in UNIT.finditer("\n".join(out))}
        sys.exit("asap7_models: no kit model for " + " ".join(sorted(wanted - found)))
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"asap7_models: {count} cells, {len(args.macro)} SRAMs in {args.output}")


if __name__ == "__main__":
    main()
