#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_netlist import Netlist, NetlistError, is_sram, unit_of  # noqa: E402

KINDS = ("internal", "switching", "leakage")
GROUPS = ("SRAM", "clock", "sequential", "combinational")
TIMER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
MINIMUM_ANNOTATED = 0.95


def fail(message):
    print(f"power_estimate: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--database", default="")
args = parser.parse_args()
folder = args.folder


def read(name):
    try:
        with open(os.path.join(folder, name)) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {name}: {error}")


# ANNOTATION
counts = dict(re.findall(r"^(saif|vcd|input|unannotated)\s+(\d+)\s*$", read("annotation.txt"), re.M))
if "saif" not in counts or "unannotated" not in counts:
    fail("annotation.txt has no saif or unannotated count")
annotated = int(counts["saif"])
unannotated = int(counts["unannotated"])
share = annotated / (annotated + unannotated)

# TIMER TOTALS
timer = {}
for line in read("power_report.txt").splitlines():
    fields = line.split()
    if fields and fields[0] in TIMER_GROUPS + ("Total",) and len(fields) >= 5:
        try:
            timer[fields[0]] = [float(value) for value in fields[1:5]]
        except ValueError:
            fail(f"unread line in power_report.txt: {line}")
if "Total" not in timer:
    fail("power_report.txt has no Total line")

# INSTANCES
try:
    netlist = Netlist(os.path.join(folder, "pins.tsv"))
except NetlistError as error:
    fail(str(error))
by_group = collections.defaultdict(collections.Counter)
by_unit = collections.defaultdict(collections.Counter)
by_sram = {}
units = collections.Counter()
rows = 0
with open(os.path.join(folder, "instances.tsv")) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        try:
            watts = {kind: float(row[f"{kind}_w"]) for kind in KINDS}
            total = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            fail(f"unread line in instances.tsv for {row.get('instance')}")
        if abs(sum(watts.values()) - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{row['instance']}: the kinds do not add up to the total")
        name, cell = row["instance"], row["cell"]
        if name not in netlist.cells and total > 0:
            fail(f"{name} draws power but has no connected pin in pins.tsv")
        group = netlist.group_of(name) if name in netlist.cells else "combinational"
        unit = unit_of(name, cell)
        scoreboard_part = unit.startswith("u_scoreboard/")
        for kind in KINDS:
            by_group[group][kind] += watts[kind]
            by_unit[unit][kind] += watts[kind]
            if scoreboard_part:
                by_unit["u_scoreboard"][kind] += watts[kind]
        units[unit] += 1
        if scoreboard_part:
            units["u_scoreboard"] += 1
        if is_sram(cell):
            by_sram[name] = (cell, watts)
        rows += 1
if rows != len(netlist.cells) and rows < len(netlist.cells):
    fail(f"instances.tsv has {rows} rows for {len(netlist.cells)} connected instances")

total = sum(sum(part.values()) for part in by_group.values())
if abs(total - timer["Total"][3]) > 1e-3 * timer["Total"][3]:
    fail(f"instances add up to {total * 1e3:.3f} mW, report_power gives {timer['Total'][3] * 1e3:.3f} mW")
if share < MINIMUM_ANNOTATED:
    fail(f"only {annotated} of {annotated + unannotated} pins ({100 * share:.1f}%) have activity from the SAIF")


# TABLES
def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def table(title, names, split, count=None, indent=()):
    lines = [f"{title:<34}" + "".join(f"{kind:>10}" for kind in KINDS) + f"{'total':>10}{'share':>8}"
             + (f"{'cells':>8}" if count else "")]
    for name in names:
        if name not in split:
            continue
        part = split[name]
        label = ("  " + name) if name in indent else name
        line = f"{label:<34}" + "".join(" " + milliwatts(part[kind]) for kind in KINDS)
        line += " " + milliwatts(sum(part.values())) + f"{100 * sum(part.values()) / total:7.1f}%"
        if count:
            line += f"{count[name]:8d}"
        lines.append(line)
    return lines


lines = []
if args.database:
    lines.append(f"Database: {args.database}")
lines.append(f"Total power: {total * 1e3:.3f} mW (TT Liberty, placement parasitics, workload SAIF)")
lines.append(f"Pins with activity from the SAIF: {annotated} of {annotated + unannotated} ({100 * share:.2f}%)")
lines.append("")
lines += table("group (mW)", GROUPS, by_group)
lines.append("")
kinds = collections.Counter()
for part in by_group.values():
    kinds.update(part)
lines.append(f"{'kind (mW)':<34}{'power':>10}{'share':>8}")
for kind in KINDS:
    lines.append(f"{kind:<34} {milliwatts(kinds[kind])}{100 * kinds[kind] / total:7.1f}%")
lines.append("")
unit_order = sorted((name for name in by_unit if name.startswith("g_lane") and name.endswith("u_lane")))
unit_order += sorted((name for name in by_unit if name.startswith("g_lane") and name.endswith("u_buffer")))
lists = sorted(name for name in by_unit if name.startswith("u_scoreboard/"))
unit_order += ["u_scoreboard"] + lists + ["u_sequencer", "u_settings", "u_ring_node", "clock tree", "other"]
lines += table("unit (mW)", unit_order, by_unit, units, indent=lists)
lines.append("")
sram_split = {name: collections.Counter(watts) for name, (cell, watts) in by_sram.items()}
lines += table("SRAM instance (mW)", sorted(sram_split), sram_split)
lines.append("")
lines.append("Timer's own grouping (report_power, mW)")
for name in TIMER_GROUPS + ("Total",):
    if name in timer:
        lines.append(f"{name:<34}" + "".join(" " + milliwatts(value) for value in timer[name]))

with open(os.path.join(folder, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
