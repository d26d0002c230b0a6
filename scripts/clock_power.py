#!/usr/bin/env python3
# ============================================================================
# clock_power.py : clock network power and wire by class and level
# ============================================================================
# Failing case: make clock-power-fault, which drops the root's row from a copy
# of instances.tsv and must see "clock_power: FAIL clock cell clock_root ..."
"""Power and wire of the clock networks of one routed layout.

Reads the sign-off power check's table of instance power (power/instances.tsv,
typical corner, workload activity), the sign-off extraction at the typical
corner (parasitics/tt_025C_1v80.spef) and the layout's flat gate netlist.
Each clock given by --clock (core_clk by default, repeatable) is traced from
its port through buffers, inverters and clock gates to the register and SRAM
clock pins. A clock cell's level is the number of clock cells between it and
the port, and its class comes from the instance names of the clock tree
scripts.

Prints, for each clock, a table by class and a table by level: cell masters,
internal, switching, leakage and total power in mW, the nets the cells drive
with their extracted capacitance in pF (the D_NET total, written without pin
capacitance) and the loads and sinks on those nets. The registers reached are
listed with their own power, which is sequential power and not in the clock
network total. --report writes the same tables as reStructuredText.

A missing or empty input, an unreadable instances.tsv header or line, a
missing clock port, a clock cell without an instances.tsv row or a net of it
without a D_NET fails with "clock_power: FAIL <cause>" and exit status 1.
"""

import argparse
import collections
import os
import re
import sys

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
CELL_PREFIX = "sky130_fd_sc_hd__"
REPEATER = re.compile(r"(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
GATE = re.compile(r"(sdlclkp|dlclkp)_\d+$")
REGISTER = re.compile(r"(df|sdf|edf|sedf|dlx|dlr)\w*_\d+$")
REGISTER_CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SRAM_PREFIX = "sky130_sram_"
SRAM_CLOCK_PINS = {"clk0", "clk1"}

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "Z", "dout0", "dout1"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1", "vccd2", "vssd2"}

# First match wins
CLASSES = [
    (re.compile(r"clock_root$"), "root"),
    (re.compile(r"clock_hub$"), "hub"),
    (re.compile(r"clock_branch_"), "branch"),
    (re.compile(r"clock_repeater_"), "repeater"),
    (re.compile(r"clock_tap_delay_"), "tap delay"),
    (re.compile(r"clock_tap_"), "tap"),
    (re.compile(r"clock_upper_"), "upper"),
    (re.compile(r"clock_middle_"), "middle"),
    (re.compile(r"clock_leaf_first_"), "leaf front"),
    (re.compile(r"clock_leaf_"), "leaf"),
    (re.compile(r"clock_flop_first_"), "free-register first"),
    (re.compile(r"clock_flop_"), "free-register buffer"),
    (re.compile(r"clock_delay_"), "leaf balance"),
]
CLASS_ORDER = [name for _, name in CLASSES] + ["gate", "gate buffer", "other clock cell"]

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
PORT_DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)
CONSTANT = re.compile(r"^\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+$|^\d+$")
DECLARATIONS = {"wire", "reg", "supply0", "supply1", "tri"}


class Failure(Exception):
    pass


def fail(cause):
    raise Failure(cause)


def master_base(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def check_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0][1:]
    return re.sub(r"\s+", "", text)


def net_bits(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in text[1:-1].split(","):
            bits.extend(net_bits(part))
        return bits
    if CONSTANT.match(text):
        return [None]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = list(re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S))
        if not modules:
            fail(f"no module in {path}")
        if len(modules) > 1:
            fail(f"{len(modules)} modules in {path}, a flat netlist has one")

        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.port_of = {}

        for statement in modules[0].group(3).split(";"):
            if not statement.strip():
                continue
            first = statement.split(None, 1)[0]
            if first in ("input", "output", "inout"):
                self.read_ports(statement)
            elif first == "assign":
                found = ASSIGN.match(statement)
                if not found:
                    fail(f"unparsed statement in {path}: {statement.strip()[:80]}")
                for target, source in zip(net_bits(found.group(1)), net_bits(found.group(2))):
                    if target and source:
                        self.join(target, source)
            elif first not in DECLARATIONS:
                found = STATEMENT.match(statement)
                if not found:
                    fail(f"unparsed statement in {path}: {statement.strip()[:80]}")
                self.read_instance(found.group(1), net_name(found.group(2)), found.group(3), path)
        if not self.cells:
            fail(f"no cell instances in {path}")
        self.index_nets()

    def read_ports(self, statement):
        found = PORT_DECLARATION.match(statement)
        direction, high, low, names = found.groups()
        for name in (net_name(part) for part in names.split(",")):
            if high is None:
                bits = [name]
            else:
                step = -1 if int(high) > int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            if direction == "input":
                self.inputs.update(bits)
            else:
                self.outputs.update(bits)

    def read_instance(self, master, name, body, path):
        # A connection that the pattern can't take (an escaped name holding a
        # parenthesis) would drop a pin unseen, so what is left must be commas
        if CONNECTION.sub("", body).strip(", \t\n"):
            fail(f"unparsed connections of {name} in {path}")
        self.cells[name] = master
        pins = {}
        for pin, connection in CONNECTION.findall(body):
            if pin in SUPPLY_PINS:
                continue
            bits = net_bits(connection)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.pins[name] = pins

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def index_nets(self):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                pins[pin] = net
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs | self.outputs:
            self.port_of.setdefault(self.find(port), set()).add(port)


def read_instances(path, wanted):
    """instances.tsv rows of the wanted instances; every line is checked."""
    rows = {}
    count = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            fail(f"header of {path} is '{' '.join(header)}', expected '{' '.join(INSTANCE_COLUMNS)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} can't be parsed: {line.strip()[:80]}")
            count += 1
            if fields[0] in wanted:
                if fields[0] in rows:
                    fail(f"{path} line {number} repeats instance {fields[0]}")
                rows[fields[0]] = (fields[1], values)
    if count == 0:
        fail(f"{path} has no rows")
    return rows


def spef_name(text, divider):
    # Escaped characters are plain name characters; an unescaped divider is
    # the hierarchy separator, which the power table writes as "/"
    if divider != "/" and divider in text:
        text = re.sub(r"(?<!\\)" + re.escape(divider), "/", text)
    return text.replace("\\", "")


def read_spef(path, wanted):
    """Total capacitance in pF of each wanted net, from its D_NET line."""
    divider = "/"
    scale = None
    mapped = {}
    caps = {}
    nets = 0
    section = "header"
    with open(path, "rb") as handle:
        for raw in handle:
            if raw[:1] != b"*":
                continue
            if raw.startswith(b"*D_NET"):
                fields = raw.split()
                if len(fields) < 3:
                    fail(f"{path}: unparsed line {raw.decode(errors='replace').strip()[:80]}")
                nets += 1
                key = fields[1].decode()
                name = mapped.get(key) if key.startswith("*") else spef_name(key, divider)
                if name is not None and name in wanted:
                    try:
                        caps[name] = float(fields[2]) * scale
                    except (ValueError, TypeError):
                        fail(f"{path}: unparsed line {raw.decode(errors='replace').strip()[:80]}")
                continue
            if section == "map":
                if raw[1:2].isdigit():
                    fields = raw.split(None, 1)
                    if len(fields) != 2:
                        fail(f"{path}: unparsed name map line {raw.decode(errors='replace').strip()[:80]}")
                    name = spef_name(fields[1].decode().strip(), divider)
                    if name in wanted:
                        mapped[fields[0].decode()] = name
                    continue
                section = "body"
            if section == "header":
                if raw.startswith(b"*DIVIDER"):
                    divider = raw.split()[1].decode()
                elif raw.startswith(b"*C_UNIT"):
                    fields = raw.split()
                    units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
                    unit = fields[2].decode().upper() if len(fields) > 2 else ""
                    if unit not in units:
                        fail(f"{path}: unknown capacitance unit in {raw.decode().strip()}")
                    scale = float(fields[1]) * units[unit]
                elif raw.startswith(b"*NAME_MAP"):
                    section = "map"
    if scale is None:
        fail(f"{path} has no *C_UNIT line")
    if nets == 0:
        fail(f"{path} has no D_NET")
    return caps


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Network:
    """One clock's cells, sinks and the loads where it stops."""

    def __init__(self, clock):
        self.clock = clock
        self.port_net = None
        self.level = {}
        self.input_net = {}
        self.output_net = {}
        self.registers = set()
        self.srams = set()
        self.sink_pins = set()
        self.stops = []


def trace(netlist, clock):
    if clock not in netlist.inputs:
        fail(f"clock port {clock} is not an input of the netlist")
    network = Network(clock)
    network.port_net = netlist.find(clock)
    queue = collections.deque([(network.port_net, -1)])
    seen = set()
    while queue:
        net, level = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, ()):
            if port in netlist.outputs:
                network.stops.append(("port", port, "-"))
        for name, pin in netlist.loads.get(net, ()):
            master = netlist.cells[name]
            base = master_base(master)
            output = None
            if master.startswith(CELL_PREFIX) and REPEATER.match(base) and pin == "A":
                pins = netlist.pins[name]
                output = "X" if "X" in pins else "Y"
            elif master.startswith(CELL_PREFIX) and GATE.match(base) and pin == "CLK":
                output = "GCLK"
            elif master.startswith(CELL_PREFIX) and REGISTER.match(base) and pin in REGISTER_CLOCK_PINS:
                network.registers.add(name)
                network.sink_pins.add((name, pin))
                continue
            elif master.startswith(SRAM_PREFIX) and pin in SRAM_CLOCK_PINS:
                network.srams.add(name)
                network.sink_pins.add((name, pin))
                continue
            else:
                network.stops.append((name, pin, master))
                continue
            if name in network.level:
                continue
            network.level[name] = level + 1
            network.input_net[name] = net
            network.output_net[name] = netlist.pins[name].get(output)
            if network.output_net[name] is not None:
                queue.append((network.output_net[name], level + 1))
    return network


def classify(netlist, network, name):
    for pattern, label in CLASSES:
        if pattern.match(name):
            return label
    base = master_base(netlist.cells[name])
    if GATE.match(base):
        return "gate"
    if name.endswith("_buffer"):
        driver = netlist.drivers.get(network.input_net[name])
        if driver and GATE.match(master_base(netlist.cells[driver[0]])):
            return "gate buffer"
    return "other clock cell"


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
class Sum:
    def __init__(self):
        self.cells = 0
        self.types = collections.Counter()
        self.power = [0.0, 0.0, 0.0, 0.0]
        self.nets = 0
        self.cap = 0.0
        self.loads = 0
        self.sinks = 0

    def add_cell(self, master, values):
        self.cells += 1
        self.types[master_base(master)] += 1
        for index in range(4):
            self.power[index] += values[index] * 1e3

    def add_net(self, cap, loads, sinks):
        self.nets += 1
        self.cap += cap
        self.loads += loads
        self.sinks += sinks

    def merge(self, other):
        self.cells += other.cells
        self.types.update(other.types)
        self.power = [mine + theirs for mine, theirs in zip(self.power, other.power)]
        self.nets += other.nets
        self.cap += other.cap
        self.loads += other.loads
        self.sinks += other.sinks


def type_text(types):
    ordered = sorted(types.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{name}: {count}" for name, count in ordered) or "-"


def row(label, total, with_wire=True):
    power = [f"{value:.3f}" for value in total.power[:2]] + [f"{total.power[2]:.6f}", f"{total.power[3]:.3f}"]
    if with_wire:
        mean = f"{total.cap / total.nets:.4f}" if total.nets else "-"
        wire = [str(total.nets), f"{total.cap:.3f}", mean, str(total.loads), str(total.sinks)]
    else:
        wire = ["-", "-", "-", "-", "-"]
    return [label, str(total.cells), type_text(total.types)] + power + wire


TABLE_HEAD = ["cells", "types", "internal mW", "switching mW", "leakage mW", "total mW",
              "nets", "wire pF", "pF/net", "loads", "sinks"]


def simple_table(head, rows):
    """A reStructuredText simple table; a row of None is a blank line."""
    widths = [max(len(cell) for cell in column) for column in zip(head, *[r for r in rows if r])]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [rule, line(head), rule]
    lines += ["" if cells is None else line(cells) for cells in rows]
    lines.append(rule)
    return lines


def summarize(netlist, network, rows, caps, paths):
    """Class and level sums of one clock network, with its registers."""
    by_class = collections.defaultdict(Sum)
    by_level = collections.defaultdict(Sum)
    for name, level in network.level.items():
        master = netlist.cells[name]
        if name not in rows:
            fail(f"clock cell {name} ({network.clock}, level {level}) has no row in {paths.instances}")
        cell, values = rows[name]
        if cell != master:
            fail(f"clock cell {name} is {master} in the netlist and {cell} in {paths.instances}")
        label = classify(netlist, network, name)
        for total in (by_class[label], by_level[level]):
            total.add_cell(master, values)
        net = network.output_net[name]
        if net is None:
            continue
        if net not in caps:
            fail(f"net {net} driven by clock cell {name} ({network.clock}) has no D_NET in {paths.spef}")
        loads = netlist.loads.get(net, ())
        sinks = sum(1 for load in loads if load in network.sink_pins)
        for total in (by_class[label], by_level[level]):
            total.add_net(caps[net], len(loads), sinks)

    port = Sum()
    if network.port_net not in caps:
        fail(f"clock port net {network.port_net} has no D_NET in {paths.spef}")
    loads = netlist.loads.get(network.port_net, ())
    port.add_net(caps[network.port_net], len(loads), sum(1 for load in loads if load in network.sink_pins))

    sequential = {}
    for label, members in (("registers (sequential)", network.registers), ("SRAMs (macro)", network.srams)):
        total = Sum()
        for name in sorted(members):
            if name not in rows:
                fail(f"{label.split()[0][:-1]} {name} on {network.clock} has no row in {paths.instances}")
            total.add_cell(netlist.cells[name], rows[name][1])
        sequential[label] = total
    return by_class, by_level, port, sequential


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock network power and wire by class and level.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off")
    parser.add_argument("--spef", required=True, help="typical-corner SPEF of the sign-off")
    parser.add_argument("--netlist", required=True, help="flat gate netlist of the layout")
    parser.add_argument("--report", help="also write the tables as reStructuredText")
    parser.add_argument("--clock", action="append", help="clock port, repeatable (core_clk)")
    arguments = parser.parse_args()
    clocks = arguments.clock or ["core_clk"]

    # Inputs
    for path, what in ((arguments.instances, "power table"), (arguments.spef, "SPEF"),
                       (arguments.netlist, "netlist")):
        check_file(path, what)
    netlist = Netlist(arguments.netlist)
    networks = [trace(netlist, clock) for clock in clocks]

    wanted_cells = set()
    wanted_nets = set()
    for network in networks:
        wanted_cells.update(network.level, network.registers, network.srams)
        wanted_nets.update(net for net in network.output_net.values() if net is not None)
        wanted_nets.add(network.port_net)
    rows = read_instances(arguments.instances, wanted_cells)
    caps = read_spef(arguments.spef, wanted_nets)

    # Tables
    text = []
    overall = Sum()
    counted = set()
    clock_rows = []
    for network in networks:
        by_class, by_level, port, sequential = summarize(netlist, network, rows, caps, arguments)
        total = Sum()
        for label in CLASS_ORDER:
            if label in by_class:
                total.merge(by_class[label])
        class_rows = [row(label, by_class[label]) for label in CLASS_ORDER if label in by_class]
        class_rows += [None, row("clock network", total), None, row("port net", port)]
        class_rows += [row(label, sum_, with_wire=False) for label, sum_ in sequential.items()]
        level_rows = [row(str(level), by_level[level]) for level in sorted(by_level)]
        level_rows += [None, row("all", total)]

        registers = sequential["registers (sequential)"]
        text += [f"{network.clock} clock network by class", ""]
        text += simple_table(["class"] + TABLE_HEAD, class_rows) + [""]
        text += [f"{network.clock} clock network by level (clock cells between cell and port)", ""]
        text += simple_table(["level"] + TABLE_HEAD, level_rows) + [""]
        unconnected = sorted(name for name, net in network.output_net.items() if net is None)
        text += [f"{network.clock} reaches {len(network.stops)} pins that neither pass nor take a clock, "
                 f"and {len(unconnected)} clock cells have no output net.", ""]
        if network.stops or unconnected:
            text += [f"- {name} pin {pin} ({master_base(master)})" for name, pin, master in network.stops]
            text += [f"- {name} output unconnected" for name in unconnected]
            text += [""]

        shared = counted & set(network.level)
        if shared:
            text += [f"{network.clock} shares {len(shared)} clock cells with an earlier clock, counted once in the total", ""]
        for name in set(network.level) - counted:
            overall.add_cell(netlist.cells[name], rows[name][1])
            net = network.output_net[name]
            if net is not None:
                overall.add_net(caps[net], 0, 0)
        counted |= set(network.level)
        clock_rows.append([network.clock, str(total.cells), f"{total.power[3]:.3f}", f"{total.cap:.3f}",
                           str(len(network.sink_pins)), str(registers.cells), f"{registers.power[3]:.3f}"])

    if len(networks) > 1:
        clock_rows += [None, ["all", str(overall.cells), f"{overall.power[3]:.3f}", f"{overall.cap:.3f}",
                              "-", "-", "-"]]
        text += ["Clock networks", ""]
        text += simple_table(["clock", "cells", "total mW", "wire pF", "sinks", "registers", "register mW"],
                             clock_rows) + [""]

    summary = f"clock_power: {overall.cells} clock cells, {overall.power[3]:.3f} mW, {overall.cap:.3f} pF of wire"
    print("\n".join(text))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("Clock network power\n===================\n\n")
            handle.write(f"Power from {arguments.instances}, wire from {arguments.spef}, "
                         f"network traced in {arguments.netlist}.\n\n")
            handle.write("\n".join(text) + "\n")
    print(summary)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"clock_power: FAIL {failure}")
        sys.exit(1)
    except OSError as error:
        print(f"clock_power: FAIL {error}")
        sys.exit(1)
