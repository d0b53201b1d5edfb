#!/usr/bin/env python3
"""Clock tree cells and their workload power by clock and level."""
import argparse
import collections
import csv
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("levels", help="tree cells from scripts/clock_levels.tcl")
parser.add_argument("instances", help="instances.tsv with internal_w, switching_w, leakage_w and total_w")
args = parser.parse_args()


def fail(message):
    print(f"clock_level_power: FAIL {message}")
    sys.exit(1)


def rows(path):
    try:
        return list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


power = {}
for row in rows(args.instances):
    try:
        power[row["instance"].replace("\\", "")] = float(row["total_w"])
    except (KeyError, ValueError):
        fail(f"unread line in {args.instances}: {row}")

table = collections.defaultdict(lambda: [0, 0, 0, 0.0])
for row in rows(args.levels):
    name = row["instance"].replace("\\", "")
    if name not in power:
        fail(f"{name} has no power in {args.instances}")
    entry = table[(row["clock"], int(row["level"]), row["kind"])]
    entry[0] += 1
    entry[1] += int(row["sinks"])
    entry[2] += 1 if int(row["sinks"]) else 0
    entry[3] += power[name]
if not table:
    fail("no tree cells")

print(f"{'clock':9} {'level':>5} {'kind':7} {'cells':>6} {'driving sinks':>14} {'sinks':>6} {'mW':>8}")
total = 0.0
for (clock, level, kind), (cells, sinks, leaves, watts) in sorted(table.items()):
    print(f"{clock:9} {level:5d} {kind:7} {cells:6d} {leaves:14d} {sinks:6d} {watts * 1e3:8.3f}")
    total += watts
print(f"{'all':9} {'':5} {'':7} {sum(v[0] for v in table.values()):6d} {'':14} {sum(v[1] for v in table.values()):6d} {total * 1e3:8.3f}")
