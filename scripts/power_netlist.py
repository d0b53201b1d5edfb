import collections
import csv
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clknet|clkinv)")
CLOCK_PORTS = ("clk", "ring_clk")
UNIT_NAMES = (
    re.compile(r"^(g_lane\[\d+\]\.u_lane)/"),
    re.compile(r"^(g_lane\[\d+\]\.u_buffer)/"),
    re.compile(r"^(u_scoreboard/g_list\[\d+\]\.u_list)/"),
    re.compile(r"^(u_scoreboard|u_sequencer|u_settings|u_ring_node)/"),
)


class NetlistError(Exception):
    pass


def is_sram(cell):
    return cell.startswith("fakeram")


def is_icg(cell):
    return cell.startswith("ICG")


def is_sequential(cell):
    return bool(SEQUENTIAL.match(cell))


def unit_of(instance, cell):
    if is_icg(cell) or CLOCK_TREE_NAME.match(instance):
        return "clock tree"
    for pattern in UNIT_NAMES:
        match = pattern.match(instance)
        if match:
            return match.group(1)
    return "other"


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.directions = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        try:
            handle = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        with handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                instance, pin, net = row["instance"], row["pin"], row["net"]
                if row["master_type"] == "PORT":
                    self.ports[pin] = net
                    if row["direction"] == "INPUT":
                        self.drivers[net] = ("-", pin)
                    continue
                self.cells[instance] = row["cell"]
                self.pins[instance][pin] = net
                self.directions[(instance, pin)] = row["direction"]
                if row["direction"] == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        if not self.cells:
            raise NetlistError(f"no instances in {path}")
        self.clock_nets = self._clock_nets()

    def outputs(self, instance):
        return [net for pin, net in self.pins[instance].items() if self.directions[(instance, pin)] == "OUTPUT"]

    def _clock_nets(self):
        nets = set()
        pending = [self.ports[port] for port in CLOCK_PORTS if port in self.ports]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            for instance, pin in self.loads[net]:
                cell = self.cells[instance]
                if not CLOCK_CELL.match(cell) or (is_icg(cell) and pin != "CLK"):
                    continue
                pending.extend(self.outputs(instance))
        return nets

    def group_of(self, instance):
        cell = self.cells[instance]
        if is_sram(cell):
            return "SRAM"
        if is_sequential(cell):
            return "sequential"
        if CLOCK_CELL.match(cell):
            inputs = [net for pin, net in self.pins[instance].items()
                      if self.directions[(instance, pin)] == "INPUT" and (not is_icg(cell) or pin == "CLK")]
            if any(net in self.clock_nets for net in inputs):
                return "clock"
        return "combinational"

    def clock_source(self, net):
        """The ICG or port behind a clock net, through buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("none", net)
            instance, pin = driver
            if instance == "-":
                return ("port", pin)
            cell = self.cells[instance]
            if is_icg(cell):
                return ("icg", instance)
            if not CLOCK_CELL.match(cell):
                return ("logic", instance)
            inputs = [n for p, n in self.pins[instance].items() if self.directions[(instance, p)] == "INPUT"]
            if len(inputs) != 1:
                return ("logic", instance)
            net = inputs[0]
        return ("loop", net)
