#!/usr/bin/env python3
# ============================================================================
# gating_report.py : clock gating coverage and enable activity
# ============================================================================
# Failing case: make gating-report-fault, which drops one gate's enable line
# from a copy of the activity file and must see the failure
"""Clock gating coverage of one routed layout on the workload.

Reads the sign-off's activity file of the workload run (activity/activity.tcl,
toggle rate per second and probability of 1 for every pin and port) and the
layout's flat gate netlist. Each clock port (core_clk, lane_clk0 to lane_clk3
and apb_clk) is traced through buffers, inverters and clock gates to the
register clock pins. A register behind a gate belongs to that gate and to the
clock that reaches the gate.

An RTL clock gate is placed as one cell ending in ".u_cell" and copies of it
named "<cell>_copyN", which may be split again as "<copy>_splitN". The copies
are grouped back under the RTL gate. For each RTL gate the report gives the
number of cells, the registers they clock, the enable probability (GATE pin
of the original cell, or of a copy where the original is gone) and the pass
fraction, which is the GCLK toggle rate over the CLK toggle rate of the same
cell and so the share of clock cycles that the gate lets through. Copies whose
enable probability or pass fraction differ from the RTL gate's are listed.

Prints a table by clock (registers, registers behind a gate and the mean pass
fraction weighted by register, an ungated register counting 1.0), a table of
RTL gates by kind (the gate's hierarchy with every generate index written as
"#") and the line "gating_report: <R> registers, <G> behind gates (<pct>%),
register-weighted clock pass fraction <f>". --report writes the same tables
and one row per RTL gate as reStructuredText.

A missing or empty input, an activity line that can't be parsed, a missing
clock port, a gate cell whose CLK, GATE or GCLK pin has no activity entry or
whose CLK pin never toggles, and a netlist without gate cells fail with
"gating_report: FAIL <cause>" and exit status 1.
"""

import argparse
import collections
import os
import re
import sys

# ----------------------------------------------------------------------------
# Clocks and cell kinds
# ----------------------------------------------------------------------------
CLOCKS = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "apb_clk"]

CELL_PREFIX = "sky130_fd_sc_hd__"
REPEATER = re.compile(r"(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
GATE = re.compile(r"(sdlclkp|dlclkp)_\d+$")
REGISTER = re.compile(r"(df|sdf|edf|sedf)\w*_\d+$")
REGISTER_CLOCK_PINS = {"CLK", "CLK_N"}
SRAM_PREFIX = "sky130_sram_"
SRAM_CLOCK_PINS = {"clk0", "clk1"}
GATE_PINS = ("CLK", "GATE", "GCLK")

COPY_SUFFIX = re.compile(r"(_copy\d+|_split\d+)+$")
CELL_SUFFIX = ".u_cell"
GENERATE_INDEX = re.compile(r"\[\d+\]")

# Copies share one enable and one clock, so they differ only by the rounding
# of the activity file's six significant digits
RELATIVE_TOLERANCE = 1e-4
ABSOLUTE_TOLERANCE = 1e-7

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "Z", "dout0", "dout1"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1", "vccd2", "vssd2"}

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
PORT_DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)
CONSTANT = re.compile(r"^\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+$|^\d+$")
DECLARATIONS = {"wire", "reg", "supply0", "supply1", "tri"}

ACTIVITY_LINE = re.compile(r'set\s+"::so::activity\(((?:[^"\\\[\]$]|\\.)+)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}$')
ESCAPE = re.compile(r"\\(.)")


class Failure(Exception):
    pass


def fail(cause):
    raise Failure(cause)


def master_base(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def differs(first, second):
    return abs(first - second) > ABSOLUTE_TOLERANCE + RELATIVE_TOLERANCE * max(abs(first), abs(second))


# ----------------------------------------------------------------------------
# Netlist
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
        self.alias = {}
        self.loads = collections.defaultdict(list)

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
        if direction != "input":
            return
        for name in (net_name(part) for part in names.split(",")):
            if high is None:
                self.inputs.add(name)
            else:
                step = -1 if int(high) > int(low) else 1
                self.inputs.update(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))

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
                if pin.split("[")[0] not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name]
        if not master.startswith(CELL_PREFIX):
            return "macro" if master.startswith(SRAM_PREFIX) else "other"
        base = master_base(master)
        if GATE.match(base):
            return "gate"
        if REPEATER.match(base):
            return "repeater"
        if REGISTER.match(base):
            return "register"
        return "other"


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def read_activity(path, wanted):
    """Toggle rate and probability of the wanted pins and ports.

    Every line must be an activity entry, a comment or part of the loop at
    the end that applies the entries to the design's pins and ports.
    """
    found = {}
    entries = 0
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if depth:
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            if text.startswith("foreach "):
                depth = text.count("{") - text.count("}")
                if depth <= 0:
                    fail(f"{path} line {number} can't be parsed: {text[:80]}")
                continue
            match = ACTIVITY_LINE.match(text)
            try:
                if not match:
                    raise ValueError
                rate, probability = float(match.group(2)), float(match.group(3))
                if rate < 0 or not 0 <= probability <= 1:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} can't be parsed: {text[:80]}")
            entries += 1
            name = ESCAPE.sub(r"\1", match.group(1))
            if name in wanted:
                if name in found:
                    fail(f"{path} line {number} repeats the entry of {name}")
                found[name] = (rate, probability)
    if depth:
        fail(f"{path} ends inside an unclosed block")
    if entries == 0:
        fail(f"{path} has no activity entries")
    return found


def pin_key(instance, pin):
    # The sign-off writes hierarchy dividers as dots, the same as the layout's
    # flat instance names
    return f"{instance.replace('/', '.')}.{pin}"


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Fanout:
    """What one clock net reaches through repeaters."""

    def __init__(self):
        self.registers = set()
        self.gates = set()
        self.macros = set()
        self.stops = []
        self.repeaters = set()


def fanout(netlist, net):
    reach = Fanout()
    queue = collections.deque([net])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, ()):
            kind = netlist.kind(name)
            if kind == "repeater" and pin == "A":
                pins = netlist.pins[name]
                output = pins.get("X", pins.get("Y"))
                reach.repeaters.add(name)
                if output is not None:
                    queue.append(output)
            elif kind == "gate" and pin == "CLK":
                reach.gates.add(name)
            elif kind == "register" and pin in REGISTER_CLOCK_PINS:
                reach.registers.add(name)
            elif kind == "macro" and pin in SRAM_CLOCK_PINS:
                reach.macros.add(name)
            else:
                reach.stops.append((name, pin))
    return reach


class Register:
    def __init__(self, clock, gate, passing):
        self.clock = clock
        self.gate = gate
        self.passing = passing


def trace_clocks(netlist, gate_fanout, passing):
    """Clock, nearest gate and overall pass fraction of every register reached."""
    registers = {}
    gate_clock = {}
    conflicts = []
    stops = collections.defaultdict(list)
    macros = collections.Counter()
    for clock in CLOCKS:
        if clock not in netlist.inputs:
            fail(f"clock port {clock} is not an input of the netlist")
        queue = collections.deque([(fanout(netlist, netlist.find(clock)), None, 1.0)])
        while queue:
            reach, gate, product = queue.popleft()
            stops[clock].extend(reach.stops)
            macros[clock] += len(reach.macros)
            for name in reach.registers:
                if name in registers:
                    conflicts.append(f"register {name} is reached from {registers[name].clock} and {clock}")
                    continue
                registers[name] = Register(clock, gate, product)
            for name in sorted(reach.gates):
                if name in gate_clock:
                    conflicts.append(f"gate {name} is reached from {gate_clock[name]} and {clock}")
                    continue
                gate_clock[name] = clock
                queue.append((gate_fanout[name], name, product * passing[name]))
    return registers, gate_clock, conflicts, stops, macros


# ----------------------------------------------------------------------------
# RTL gates
# ----------------------------------------------------------------------------
class RtlGate:
    def __init__(self, name):
        self.name = name
        self.cells = []
        self.registers = 0
        self.enable = None
        self.passing = None
        self.clocks = set()

    @property
    def kind(self):
        base = self.name[:-len(CELL_SUFFIX)] if self.name.endswith(CELL_SUFFIX) else self.name
        return GENERATE_INDEX.sub("[#]", base)


def group_gates(gates, activity, passing, gate_fanout, gate_clock):
    rtl_gates = {}
    for name in sorted(gates):
        rtl_name = COPY_SUFFIX.sub("", name)
        rtl_gates.setdefault(rtl_name, RtlGate(rtl_name)).cells.append(name)

    notes = []
    for rtl in rtl_gates.values():
        reference = rtl.name if rtl.name in rtl.cells else rtl.cells[0]
        rtl.enable = activity[pin_key(reference, "GATE")][1]
        rtl.passing = passing[reference]
        for name in rtl.cells:
            rtl.registers += len(gate_fanout[name].registers)
            rtl.clocks.add(gate_clock.get(name, "none"))
            enable = activity[pin_key(name, "GATE")][1]
            if differs(enable, rtl.enable):
                notes.append(f"enable probability of {name} is {enable:.6g}, {reference} has {rtl.enable:.6g}")
            if differs(passing[name], rtl.passing):
                notes.append(f"pass fraction of {name} is {passing[name]:.6g}, {reference} has {rtl.passing:.6g}")
        if not rtl.name.endswith(CELL_SUFFIX):
            notes.append(f"gate {rtl.name} does not end in {CELL_SUFFIX}, grouped under its own name")
        if len(rtl.clocks) > 1:
            notes.append(f"copies of {rtl.name} are on {', '.join(sorted(rtl.clocks))}")
        if rtl.registers == 0:
            notes.append(f"gate {rtl.name} clocks no register")
    return rtl_gates, notes


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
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


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def clock_table(registers, gate_clock, rtl_gates, activity, macros):
    rows = []
    for clock in CLOCKS + ["all"]:
        members = [register for register in registers.values() if clock in ("all", register.clock)]
        gated = sum(1 for register in members if register.gate is not None)
        mean = sum(register.passing for register in members) / len(members) if members else None
        cells = sum(1 for name, owner in gate_clock.items() if clock in ("all", owner))
        rtl = sum(1 for gate in rtl_gates.values() if clock == "all" or clock in gate.clocks)
        if clock == "all":
            rate = "-"
            rows.append(None)
        else:
            rate = f"{activity[clock][0] / 2e6:.3f}" if clock in activity else "-"
        rows.append([clock, rate, str(len(members)), str(gated), percent(gated, len(members)),
                     str(rtl), str(cells), str(sum(macros.values()) if clock == "all" else macros[clock]),
                     "-" if mean is None else f"{mean:.4f}"])
    head = ["clock", "MHz", "registers", "gated", "gated %", "RTL gates", "gate cells", "SRAMs", "pass fraction"]
    return simple_table(head, rows)


def kind_table(rtl_gates):
    kinds = collections.defaultdict(list)
    for gate in rtl_gates.values():
        kinds[gate.kind].append(gate)
    rows = []
    for kind in sorted(kinds):
        members = kinds[kind]
        fractions = [gate.passing for gate in members]
        rows.append([kind, str(len(members)), str(sum(len(gate.cells) for gate in members)),
                     str(sum(gate.registers for gate in members)),
                     f"{sum(gate.enable for gate in members) / len(members):.4g}",
                     f"{min(fractions):.4g}", f"{sum(fractions) / len(fractions):.4g}", f"{max(fractions):.4g}"])
    head = ["kind", "RTL gates", "cells", "registers", "enable", "pass min", "pass mean", "pass max"]
    return simple_table(head, rows)


def gate_table(rtl_gates):
    rows = []
    for name in sorted(rtl_gates):
        gate = rtl_gates[name]
        rows.append([name, ", ".join(sorted(gate.clocks)), str(len(gate.cells)), str(gate.registers),
                     f"{gate.enable:.4g}", f"{gate.passing:.4g}"])
    return simple_table(["RTL gate", "clock", "cells", "registers", "enable", "pass fraction"], rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock gating coverage and enable activity of a routed layout.")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off")
    parser.add_argument("--netlist", required=True, help="flat gate netlist of the layout")
    parser.add_argument("--report", help="also write the tables as reStructuredText")
    arguments = parser.parse_args()

    # Inputs
    check_file(arguments.activity, "activity file")
    check_file(arguments.netlist, "netlist")
    netlist = Netlist(arguments.netlist)
    gates = sorted(name for name in netlist.cells if netlist.kind(name) == "gate")
    if not gates:
        fail(f"no clock gate cells in {arguments.netlist}")
    wanted = {pin_key(name, pin) for name in gates for pin in GATE_PINS} | set(CLOCKS)
    activity = read_activity(arguments.activity, wanted)

    # Pass fraction of each gate cell
    passing = {}
    for name in gates:
        for pin in GATE_PINS:
            if pin_key(name, pin) not in activity:
                fail(f"gate {name} pin {pin} has no activity entry in {arguments.activity}")
        clock_rate = activity[pin_key(name, "CLK")][0]
        if clock_rate == 0:
            fail(f"gate {name} pin CLK never toggles in {arguments.activity}")
        passing[name] = activity[pin_key(name, "GCLK")][0] / clock_rate

    # Tracing
    gate_fanout = {name: fanout(netlist, netlist.pins[name].get("GCLK")) for name in gates}
    registers, gate_clock, conflicts, stops, macros = trace_clocks(netlist, gate_fanout, passing)
    rtl_gates, notes = group_gates(gates, activity, passing, gate_fanout, gate_clock)

    all_registers = {name for name in netlist.cells if netlist.kind(name) == "register"}
    unreached = sorted(all_registers - set(registers))
    behind_gates = sum(len(reach.registers) for reach in gate_fanout.values())
    cascaded = sorted(name for name in gates if gate_fanout[name].gates)
    notes += conflicts
    notes += [f"gate {name} is reached from no clock port" for name in gates if name not in gate_clock]
    notes += [f"gate {name} drives {len(gate_fanout[name].gates)} further gates" for name in cascaded]
    for clock in CLOCKS:
        notes += [f"{clock} reaches {name} pin {pin}, which neither passes nor takes a clock"
                  for name, pin in stops[clock]]
    for name in gates:
        notes += [f"gate {name} drives {load} pin {pin}, which neither passes nor takes a clock"
                  for load, pin in gate_fanout[name].stops]
    if unreached:
        notes.append(f"{len(unreached)} registers are reached from no clock port, first {unreached[0]}")
    if behind_gates != sum(1 for register in registers.values() if register.gate is not None):
        notes.append(f"{behind_gates} registers lie behind gates, "
                     f"{sum(1 for register in registers.values() if register.gate is not None)} of them "
                     f"reached from a clock port")

    # Tables
    text = ["Registers and clock gating by clock (pass fraction weighted by register, ungated 1.0)", ""]
    text += clock_table(registers, gate_clock, rtl_gates, activity, macros) + [""]
    text += ["RTL clock gates by kind (enable is the mean probability of the enable being 1)", ""]
    text += kind_table(rtl_gates) + [""]
    text += [f"{len(notes)} {'note' if len(notes) == 1 else 'notes'}" + (":" if notes else "."), ""]
    if notes:
        text += [f"- {note}" for note in notes] + [""]

    gated = sum(1 for register in registers.values() if register.gate is not None)
    mean = sum(register.passing for register in registers.values()) / len(registers) if registers else 0.0
    summary = (f"gating_report: {len(registers)} registers, {gated} behind gates "
               f"({percent(gated, len(registers))}%), register-weighted clock pass fraction {mean:.4f}")
    print("\n".join(text))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("Clock gating\n============\n\n")
            handle.write(f"Activity from {arguments.activity}, gates and registers traced in "
                         f"{arguments.netlist}.\n\n")
            handle.write("\n".join(text) + "\n")
            handle.write("Each RTL clock gate is listed below with its cells (original and copies).\n\n")
            handle.write("\n".join(gate_table(rtl_gates)) + "\n\n")
            handle.write(summary + "\n")
    print(summary)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"gating_report: FAIL {failure}")
        sys.exit(1)
    except OSError as error:
        print(f"gating_report: FAIL {error}")
        sys.exit(1)
