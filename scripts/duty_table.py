#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_netlist import Netlist, NetlistError, is_icg, is_sequential, is_sram, unit_of  # noqa: E402
from power_saif import Saif, SaifError  # noqa: E402

UNIT_ORDER = [f"g_lane[{k}].u_lane" for k in range(8)] + [f"g_lane[{k}].u_buffer" for k in range(8)]
UNIT_ORDER += ["u_scoreboard"] + [f"u_scoreboard/g_list[{k}].u_list" for k in range(4)]
UNIT_ORDER += ["u_sequencer", "u_settings", "u_ring_node", "clock tree", "other"]
PORTS = ("res_valid", "rc_valid", "rc_ready", "gm_valid", "gm_ready")


def fail(message):
    print(f"power_estimate: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True)
parser.add_argument("--saif", required=True)
parser.add_argument("--scope", required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--groups", type=int, default=40)
parser.add_argument("--rate-below", type=float, default=0.05)
parser.add_argument("output")
args = parser.parse_args()

try:
    netlist = Netlist(args.pins)
    saif = Saif(args.saif, args.scope)
except (NetlistError, SaifError) as error:
    fail(str(error))

cycles = saif.seconds() / (args.period_ns * 1e-9)
if cycles < 1:
    fail(f"the SAIF covers {saif.seconds():.3e} s, less than one clock period")


# ACTIVITY LOOKUP
# A net that the simulator folded into another has no entry of its own, so
# the pin entry of a cell on it stands in.
def record(net):
    if net in saif.nets:
        return saif.nets[net]
    driver = netlist.drivers.get(net)
    for instance, pin in ([driver] if driver else []) + netlist.loads.get(net, []):
        if (instance, pin) in saif.pins:
            return saif.pins[(instance, pin)]
    fail(f"no activity for net {net}")


def high(net):
    return record(net)[1] / saif.duration


def toggles(net):
    return record(net)[2]


lines = []
lines.append(f"Workload length: {saif.seconds() * 1e9:.1f} ns, {cycles:.0f} cycles of {args.period_ns} ns")
lines.append("")

# WORKLOAD
lines.append("Ports (fraction of time high)")
for port in PORTS:
    if port not in netlist.ports:
        fail(f"no port {port} in the netlist")
    lines.append(f"  {port:<12} {high(netlist.ports[port]):7.4f}")
lines.append("")

# SRAMS
lines.append(f"{'SRAM':<36} {'access':>7} {'write':>7} {'read':>7} {'clocked':>8}")
srams = sorted(name for name, cell in netlist.cells.items() if is_sram(cell))
if not srams:
    fail("no SRAM instance in the netlist")
for name in srams:
    pins = netlist.pins[name]
    for pin in ("ce_in", "we_in", "clk"):
        if pin not in pins:
            fail(f"{name} has no net on {pin}")
    access = high(pins["ce_in"])
    write = high(pins["we_in"])
    clocked = toggles(pins["clk"]) / 2 / cycles
    lines.append(f"{name:<36} {access:7.4f} {write:7.4f} {access - write:7.4f} {clocked:8.4f}")
lines.append("")

# CLOCK SOURCES
flops = sorted(name for name, cell in netlist.cells.items() if is_sequential(cell))
if not flops:
    fail("no flip-flop in the netlist")
by_source = collections.defaultdict(list)
for name in flops:
    clock = netlist.pins[name].get("CLK")
    if clock is None:
        fail(f"{name} has no net on CLK")
    by_source[netlist.clock_source(clock)].append(name)
strange = [source for source in by_source if source[0] not in ("icg", "port")]
if strange:
    kind, where = strange[0]
    fail(f"{len(by_source[strange[0]])} flops are clocked from {kind} {where}, neither an ICG nor a port")

# ICGS
lines.append(f"{'ICG':<52} {'enable':>7} {'pulses':>7} {'flops':>6}")
icgs = sorted(name for name, cell in netlist.cells.items() if is_icg(cell))
for name in icgs:
    pins = netlist.pins[name]
    if "ENA" not in pins or "GCLK" not in pins:
        fail(f"{name} has no net on ENA or GCLK")
    pulses = toggles(pins["GCLK"]) / 2 / cycles
    lines.append(f"{name:<52} {high(pins['ENA']):7.4f} {pulses:7.4f} {len(by_source[('icg', name)]):6d}")
gated = sum(len(by_source[('icg', name)]) for name in icgs)
lines.append(f"{len(icgs)} ICGs clock {gated} of {len(flops)} flops")
lines.append("")


# UNGATED FLOPS
def output_net(name):
    pins = netlist.pins[name]
    for pin in ("QN", "Q"):
        if pin in pins:
            return pins[pin]
    fail(f"{name} has no net on Q or QN")


ungated = [name for source, names in by_source.items() if source[0] == "port" for name in names]
rates = {name: toggles(output_net(name)) / cycles for name in ungated}
lines.append("Flops clocked from a port, not through an ICG")
for source in sorted(source for source in by_source if source[0] == "port"):
    lines.append(f"  {source[1]}: {len(by_source[source])}")
lines.append("")
lines.append(f"{'unit':<32} {'flops':>6} {'Q toggles/cycle':>16}")
by_unit = collections.defaultdict(list)
for name in ungated:
    by_unit[unit_of(name, netlist.cells[name])].append(rates[name])
for unit in sorted(by_unit, key=lambda unit: UNIT_ORDER.index(unit) if unit in UNIT_ORDER else len(UNIT_ORDER)):
    values = by_unit[unit]
    lines.append(f"{unit:<32} {len(values):6d} {sum(values) / len(values):16.4f}")
lines.append(f"{'total':<32} {len(ungated):6d} {sum(rates.values()) / max(len(rates), 1):16.4f}")
lines.append("")


# REGISTER GROUPS
# Bit indices are taken off the last name only, and an index followed by a
# dot names a generate block, so lanes and lists stay apart.
def group_name(name):
    head, _, leaf = name.rpartition("/")
    leaf = re.sub(r"\[\d+\](?!\.)", "[*]", leaf)
    return f"{head}/{leaf}" if head else leaf


groups = collections.defaultdict(list)
for name in ungated:
    groups[group_name(name)].append(rates[name])
quiet = [(len(values), sum(values) / len(values), group) for group, values in groups.items()
         if sum(values) / len(values) < args.rate_below]
quiet.sort(key=lambda item: (-item[0], item[2]))
lines.append(f"Largest ungated register groups below {args.rate_below} Q toggles per cycle "
             f"({len(quiet)} groups, {sum(item[0] for item in quiet)} bits in all)")
lines.append(f"{'group':<64} {'bits':>5} {'Q toggles/cycle':>16}")
for bits, rate, group in quiet[:args.groups]:
    lines.append(f"{group:<64} {bits:5d} {rate:16.4f}")

with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"power_estimate: duty table in {args.output}")
