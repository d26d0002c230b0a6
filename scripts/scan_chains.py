#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a gate netlist
# ============================================================================
"""Trace every scan chain of a flat gate netlist from scan_in[i] to
scan_out[i] and check it against the block's chain plan.

The chain path is followed through cells with one input A and one output,
X for a buffer and Y for an inverter, through SCD to Q or Q_N of each scan
flop (any cell with an SCD pin) and through latches (cells with D and GATE
or GATE_N), which are counted as lockup latches. A flop ends its chain on a
synchronizer first stage when its name contains "stage1" or when its D pin
is driven, through buffers and inverters only, by a flop of another clock.
"""

import argparse
import fnmatch
import re
import sys
import time

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
CHAIN_COUNT = 21
PLANNED_CLOCKS = ["core_clk"] * 16 + ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "apb_clk"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "Z", "dout0", "dout1"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}
FIRST_STAGE = re.compile(r"stage1")
SPARE_CELLS = "spare_*"

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
PORT_DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
KEYWORDS = {"wire", "reg", "supply0", "supply1", "tri", "assign", "input", "output", "inout"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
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


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top=None):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SystemExit(f"scan_chains: FAIL ({error})")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = list(re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S))
        if not modules:
            raise SystemExit(f"scan_chains: no module in {path}")
        chosen = [m for m in modules if plain(m.group(1)) == top] if top else modules[-1:]
        if not chosen:
            raise SystemExit(f"scan_chains: no module {top} in {path}")
        self.top = plain(chosen[0].group(1))

        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        self.port_of = {}

        for statement in chosen[0].group(3).split(";"):
            if not statement.strip():
                continue
            first = statement.split(None, 1)[0]
            if first in ("input", "output", "inout"):
                self.read_ports(statement)
            elif first == "assign":
                found = ASSIGN.match(statement)
                left, right = net_bits(found.group(1)), net_bits(found.group(2))
                for target, source in zip(left, right):
                    if target and source:
                        self.join(target, source)
            elif first not in KEYWORDS:
                found = STATEMENT.match(statement)
                if found:
                    self.read_instance(found.group(1), plain(found.group(2)), found.group(3))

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

    def read_instance(self, cell, name, body):
        self.cells[name] = cell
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
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs | self.outputs:
            self.port_of.setdefault(self.find(port), set()).add(port)

    # ------------------------------------------------------------------------
    # Cell classes
    # ------------------------------------------------------------------------
    def repeater(self, name):
        """(input net, output net, inverting) of a buffer or inverter, or None."""
        pins = self.pins[name]
        inputs = [pin for pin in pins if pin.split("[")[0] not in OUTPUT_PINS]
        if inputs != ["A"]:
            return None
        if "X" in pins and "Y" not in pins:
            return pins["A"], pins["X"], False
        if "Y" in pins and "X" not in pins:
            return pins["A"], pins["Y"], True
        return None

    def is_scan_flop(self, name):
        return "SCD" in self.pins[name] and ("CLK" in self.pins[name] or "CLK_N" in self.pins[name])

    def is_latch(self, name):
        pins = self.pins[name]
        return "D" in pins and ("GATE" in pins or "GATE_N" in pins) and "GCLK" not in pins

    def input_through_repeaters(self, net):
        """Input port that drives a net through buffers and inverters, or None."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            ports = sorted(port for port in self.port_of.get(net, ()) if port in self.inputs)
            if ports:
                return ports[0]
            driver = self.drivers.get(net)
            stage = self.repeater(driver[0]) if driver else None
            if stage is None:
                return None
            net = stage[0]
        return None

    def driver_through_repeaters(self, net):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            stage = self.repeater(driver[0])
            if stage is None:
                return driver, inverted
            net, inverted = stage[0], inverted ^ stage[2]
        return None, inverted


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def source(self, net):
        """(clock port or blocking cell, inverted) behind a clock net."""
        if net in self.cache:
            return self.cache[net]
        netlist = self.netlist
        path = []
        inverted = False
        result = None
        while result is None:
            if net is None:
                result = ("undriven", False)
                break
            if net in self.cache:
                port, flip = self.cache[net]
                result = (port, flip ^ inverted)
                break
            path.append((net, inverted))
            ports = [port for port in netlist.port_of.get(net, ()) if port in netlist.inputs]
            if ports:
                result = (ports[0], inverted)
                break
            driver = netlist.drivers.get(net)
            if driver is None:
                result = ("undriven", inverted)
                break
            name, pin = driver
            stage = netlist.repeater(name)
            if pin == "GCLK":
                net = netlist.pins[name].get("CLK")
            elif stage is not None:
                net, inverted = stage[0], inverted ^ stage[2]
            else:
                result = (netlist.cells[name], inverted)
        port, total = result
        for step_net, step_inverted in path:
            self.cache[step_net] = (port, total ^ step_inverted)
        return self.cache.get(path[0][0], result) if path else result

    def of_flop(self, name):
        pins = self.netlist.pins[name]
        if "CLK" in pins:
            port, inverted = self.source(pins["CLK"])
        else:
            port, inverted = self.source(pins["CLK_N"])
            inverted = not inverted
        return port, "falling" if inverted else "rising"


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def scan_endpoints(netlist, net, inverted):
    """Scan inputs and scan output ports reached from a net through repeaters."""
    found = []
    queue = [(net, inverted)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, ()):
            if port in netlist.outputs and port.startswith("scan_out"):
                found.append(("port", port, inverted))
        for name, pin in netlist.loads.get(net, ()):
            if pin == "SCD" and netlist.is_scan_flop(name):
                found.append(("flop", name, inverted))
            elif pin == "D" and netlist.is_latch(name):
                found.append(("latch", name, inverted))
            else:
                stage = netlist.repeater(name)
                if stage is not None and pin == "A":
                    queue.append((stage[1], inverted ^ stage[2]))
    return found


def element_outputs(netlist, name):
    pins = netlist.pins[name]
    outputs = []
    if pins.get("Q") is not None:
        outputs.append((pins["Q"], False))
    if pins.get("Q_N") is not None:
        outputs.append((pins["Q_N"], True))
    return outputs


def trace_chain(netlist, clocks, index, used):
    chain = {"index": index, "flops": [], "latches": 0, "inverted": False, "problems": [],
             "clocks": set(), "edges": set(), "end": None}
    start = f"scan_in[{index}]"
    if start not in netlist.inputs:
        chain["problems"].append(f"no port {start}")
        return chain

    frontier = [(netlist.find(start), False)]
    last = start
    while True:
        endpoints = []
        for net, inverted in frontier:
            endpoints.extend(scan_endpoints(netlist, net, inverted))
        if len(endpoints) != 1:
            what = "no scan load" if not endpoints else f"{len(endpoints)} scan loads"
            chain["problems"].append(f"{what} after {last}, scan_out[{index}] not reached")
            return chain
        kind, name, inverted = endpoints[0]
        if kind == "port":
            chain["end"] = name
            chain["inverted"] = inverted
            if name != f"scan_out[{index}]":
                chain["problems"].append(f"reaches {name}")
            return chain
        if name in used:
            chain["problems"].append(f"loops back to {name}, already in chain {used[name]}")
            return chain
        used[name] = index
        if kind == "latch":
            chain["latches"] += 1
        else:
            port, edge = clocks.of_flop(name)
            chain["flops"].append(name)
            chain["clocks"].add(port)
            chain["edges"].add(edge)
        last = name
        frontier = [(net, inverted ^ flip) for net, flip in element_outputs(netlist, name)]


def first_stage(netlist, clocks, name):
    if FIRST_STAGE.search(name):
        return True
    net = netlist.pins[name].get("D")
    driver, _ = netlist.driver_through_repeaters(net) if net else (None, False)
    if driver is None or not netlist.is_scan_flop(driver[0]):
        return False
    return clocks.of_flop(driver[0])[0] != clocks.of_flop(name)[0]


def read_order(path):
    order = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2:
                order.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    return order


# ----------------------------------------------------------------------------
# Testbench header
# ----------------------------------------------------------------------------
def write_header(path, chains):
    lengths = ", ".join(str(len(chain["flops"]) if chain["end"] else 0) for chain in chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, the last module of the file by default")
    parser.add_argument("--order", help="chain order file of the stitching step, compared flop by flop")
    parser.add_argument("--header", help="write chain lengths and polarities as a SystemVerilog include")
    arguments = parser.parse_args()

    started = time.time()
    netlist = Netlist(arguments.netlist, arguments.top)
    clocks = Clocks(netlist)
    problems = []

    # Chains
    scan_in = sorted(port for port in netlist.inputs if port.startswith("scan_in["))
    scan_out = sorted(port for port in netlist.outputs if port.startswith("scan_out["))
    if len(scan_in) != CHAIN_COUNT or len(scan_out) != CHAIN_COUNT:
        problems.append(f"{len(scan_in)} scan_in and {len(scan_out)} scan_out bits, plan {CHAIN_COUNT}")
    used = {}
    chains = [trace_chain(netlist, clocks, index, used) for index in range(CHAIN_COUNT)]

    for chain in chains:
        index = chain["index"]
        planned = PLANNED_CLOCKS[index]
        problems.extend(f"chain {index}: {problem}" for problem in chain["problems"])
        if len(chain["clocks"]) > 1:
            problems.append(f"chain {index}: mixes clocks {' '.join(sorted(chain['clocks']))}")
        elif chain["clocks"] and chain["clocks"] != {planned}:
            problems.append(f"chain {index}: on {next(iter(chain['clocks']))}, plan {planned}")
        if not chain["flops"]:
            problems.append(f"chain {index}: no scan flop")
        elif chain["end"] and first_stage(netlist, clocks, chain["flops"][-1]):
            problems.append(f"chain {index}: ends on synchronizer first stage {chain['flops'][-1]}")

    # Spare registers have D, SCD and SCE tied low and stay out of the
    # chains until a metal-only change puts one to use, so they are found by
    # name and left out of the chain count. One in a chain, or with SCE on
    # scan_en, has been wired in part and fails.
    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    spares = [name for name in scan_flops if fnmatch.fnmatchcase(plain(name), SPARE_CELLS)]
    stitched = [name for name in spares if name in used]
    if stitched:
        problems.append(f"{len(stitched)} spare registers in a chain: "
                        + ", ".join(f"{plain(name)} (chain {used[name]})" for name in stitched[:5]))
    enabled = [name for name in spares
               if netlist.input_through_repeaters(netlist.pins[name].get("SCE")) == "scan_en"]
    if enabled:
        problems.append(f"{len(enabled)} spare registers with SCE on scan_en: "
                        + ", ".join(plain(name) for name in enabled[:5]))

    # Flops in no chain
    spare_set = set(spares)
    unchained = [name for name in scan_flops if name not in used and name not in spare_set]
    if unchained:
        problems.append(f"{len(unchained)} of {len(scan_flops) - len(spares)} scan flops in no chain: "
                        + ", ".join(unchained[:5]))

    # Stitching record
    if arguments.order:
        order = read_order(arguments.order)
        for chain in chains:
            expected = order.get(chain["index"], [])
            traced = [plain(name) for name in chain["flops"]]
            if traced != expected:
                differ = next((k for k, pair in enumerate(zip(traced, expected)) if pair[0] != pair[1]),
                              min(len(traced), len(expected)))
                problems.append(f"chain {chain['index']}: {len(traced)} flops against {len(expected)} "
                                f"in the order file, first difference at position {differ}")

    # Report
    print(f"{'chain':>5}  {'clock':<10} {'edge':<8} {'length':>6} {'lockup':>6}  {'polarity':<9} last flop")
    for chain in chains:
        clock = " ".join(sorted(chain["clocks"])) or "-"
        edge = " ".join(sorted(chain["edges"])) or "-"
        polarity = ("inverted" if chain["inverted"] else "true") if chain["end"] else "open"
        last = plain(chain["flops"][-1]) if chain["flops"] else "-"
        print(f"{chain['index']:>5}  {clock:<10} {edge:<8} {len(chain['flops']):>6} {chain['latches']:>6}  "
              f"{polarity:<9} {last}")
    chained = sum(len(chain["flops"]) for chain in chains)
    print(f"\n{len(netlist.cells)} instances, {len(scan_flops) - len(spares)} scan flops, {chained} in chains, "
          f"{len(unchained)} in no chain ({time.time() - started:.1f} s)")
    print(f"spare registers outside the chains: {len(spares) - len(stitched)}")

    if arguments.header:
        write_header(arguments.header, chains)

    for problem in problems:
        print(f"ERROR {problem}")
    print(f"scan_chains: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
