#!/usr/bin/env python3
"""Split the static drop at an SRAM or a cell of a sign-off IR folder."""
import argparse
import csv
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("ir", help="the ir folder of a sign-off run")
parser.add_argument("--net", required=True)
parser.add_argument("--sram", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                    help="an SRAM instance and its outline in um")
parser.add_argument("--cell", action="append", default=[], help="a cell instance; default: the worst cell terminal")
parser.add_argument("--edge", type=float, default=3.0, help="width of the band of cells around an SRAM's halo, um")
parser.add_argument("--halo", type=float, default=1.08)
args = parser.parse_args()


def fail(message):
    print(f"ir_split: FAIL {message}")
    sys.exit(1)


# CUT RESISTANCES
# The solver script of the run names the resistance of every layer; the
# stacks from an SRAM pin have two cuts a level, V4 to V8.
try:
    script = open(f"{args.ir}/{args.net}.tcl").read()
    ohms_text = re.search(r'set ::so::ohms \[list ([^\]]*)\]', script).group(1)
except (OSError, AttributeError):
    fail(f"no layer resistances in {args.ir}/{args.net}.tcl")
words = ohms_text.replace('"', "").split()
ohms = dict(zip(words[0::2], map(float, words[1::2])))
stack_ohms = sum(ohms[f"V{level}"] for level in range(4, 9)) / 2

# TERMINALS
terminals = []
try:
    with open(f"{args.ir}/{args.net}.voltage.csv") as source:
        for row in csv.DictReader(source):
            terminals.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {args.ir}/{args.net}.voltage.csv: {error}")
if not terminals:
    fail("no terminals")
supply = 0.7 if args.net == "VDD" else 0.0


def drop(volts):
    return abs(supply - volts) * 1000


cells = args.cell or ([] if args.sram else [max((t for t in terminals if "/sram" not in t[0]), key=lambda t: drop(t[3]))[0]])

segments = []
try:
    with open(f"{args.ir}/{args.net}.current.csv") as source:
        reader = csv.reader(source)
        next(reader)
        for row in reader:
            segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read {args.ir}/{args.net}.current.csv: {error}")


def terminal(name):
    found = [t for t in terminals if t[0] == name]
    if not found:
        fail(f"no terminal of {name}")
    return found[0]


print(f"{args.net}: stack of two cuts a level from V4 to V8 = {stack_ohms:.2f} ohm")

# SRAMS
# The node is the SRAM terminal. The largest stack gives the drop across one
# stack, and the best cell in a band around the halo the drop that the grid
# outside the macro leaves.
for name, *outline in args.sram:
    x0, y0, x1, y1 = map(float, outline)
    _, _, _, volts = terminal(name)
    stacks = [s for s in segments if s[0] == "M4" and s[3] == "M5" and x0 <= s[1] <= x1 and y0 <= s[2] <= y1]
    if not stacks:
        fail(f"no M4 to M5 cuts inside {name}")
    largest = max(s[6] for s in stacks)
    halo_cuts = [s for s in segments if s[0] == "M8" and s[3] == "M9" and y0 <= s[2] <= y1
                 and (x0 - args.halo <= s[1] < x0 or x1 < s[1] <= x1 + args.halo)]
    band = [drop(t[3]) for t in terminals
            if "/sram" not in t[0] and x0 - args.halo - args.edge <= t[1] <= x1 + args.halo + args.edge
            and y0 - args.halo - args.edge <= t[2] <= y1 + args.halo + args.edge
            and not (x0 - args.halo <= t[1] <= x1 + args.halo and y0 - args.halo <= t[2] <= y1 + args.halo)]
    if not band:
        fail(f"no cells around {name}")
    node = drop(volts)
    stack = largest * stack_ohms * 1000
    best = min(band)
    print(f"{name}: node {node:.2f} mV | {len(stacks)} stacks, {sum(s[6] for s in stacks) * 1000:.2f} mA, largest {largest * 1e6:.0f} uA = {stack:.2f} mV"
          f" | halo cuts {len(halo_cuts)}, {sum(s[6] for s in halo_cuts) * 1000:.2f} mA"
          f" | node to best cell around {node - best:.2f} mV | best cell around {best:.2f} mV, median {statistics.median(band):.2f} mV")

# CELLS
# A cell's drop against the best and the median cell within the band: the
# rest of the drop is the grid's way to the bumps.
for name in cells:
    _, x, y, volts = terminal(name)
    near = [drop(t[3]) for t in terminals if t[0] != name and abs(t[1] - x) < args.edge and abs(t[2] - y) < args.edge]
    if not near:
        fail(f"no cells near {name}")
    print(f"{name} (cell at {x:.2f}, {y:.2f}): {drop(volts):.2f} mV | cells within {args.edge} um: best {min(near):.2f}, median {statistics.median(near):.2f} mV")
