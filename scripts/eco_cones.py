#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones of a functional change
# ============================================================================
"""Writes the fan-in logic of the registers that a patch assigns, taken from
the patched synthesis, as Tcl lists that flow/eco_counters.tcl builds into
the routed database."""

import argparse
import fnmatch
import re
import sys

# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*{', text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*{(.*?)\n\s*}', body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                clock = re.search(r"clock\s*:\s*\"?true", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "input", bool(clock))
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*{(.*?)\n\s*}', body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus.group(2))
                pins[bus.group(1)] = (direction.group(1) if direction else "input", False)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(|clock_gating_integrated_cell|memory\s*\(", body))
            cells[name] = (pins, sequential)
    return cells

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", pins):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,{}\s]+", net)
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
            else:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    return ports, instances

# ----------------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------------

def pin_info(pins, pin):
    return pins.get(pin) or pins.get(pin.split("[")[0], ("input", False))

class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, (cell, connections) in self.instances.items():
            pins, _ = library[cell]
            for pin, net in connections.items():
                if pin_info(pins, pin)[0] == "output":
                    self.driver[net] = (name, pin)

    def sequential(self, name):
        return self.library[self.instances[name][0]][1]

    def inputs(self, name):
        cell, connections = self.instances[name]
        pins, _ = self.library[cell]
        return sorted((pin, net) for pin, net in connections.items() if pin_info(pins, pin)[0] != "output")

    def data_pins(self, name):
        cell, connections = self.instances[name]
        pins, _ = self.library[cell]
        return [(pin, net) for pin, net in self.inputs(name) if not pin_info(pins, pin)[1]]

    def cone(self, nets):
        cells, stack, seen = [], list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or self.sequential(source[0]):
                continue
            if source[0] not in cells:
                cells.append(source[0])
            stack.extend(n for _, n in self.inputs(source[0]))
        return cells

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def family(cell):
    return re.sub(r"_\d+$", "", cell)

def tcl(word):
    return "{" + word + "}"

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesized netlist of the released RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="pattern of the registers that the patch assigns")
    parser.add_argument("--prefix", default="eco_counters")
    parser.add_argument("--tcl", required=True)
    options = parser.parse_args()

    library = read_liberty(options.lib)
    base = Design(options.base, library)
    patched = Design(options.patched, library)

    # Registers
    registers = sorted(name for name in patched.instances if patched.sequential(name))
    old_registers = {name for name in base.instances if base.sequential(name)}
    added = [name for name in registers if name not in old_registers]
    removed = sorted(old_registers - set(registers))
    if added or removed:
        sys.exit(f"eco_cones: registers differ: {len(added)} added {added[:3]}, {len(removed)} removed {removed[:3]}")

    # The changed registers are those that the patch assigns. Their data
    # pins take the patched logic whole, and equivalence proves the rest.
    changed = []
    for name in registers:
        if family(base.instances[name][0]) != family(patched.instances[name][0]):
            sys.exit(f"eco_cones: register {name} changed its cell")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.register):
            changed.append((name, [pin for pin, _ in patched.data_pins(name) if pin == "D"]))
    unmatched = [p for p in options.register if not any(fnmatch.fnmatchcase(name, p) for name, _ in changed)]
    if unmatched or not changed:
        sys.exit(f"eco_cones: FAIL, patterns that match no register: {unmatched}")
    for name, pins in changed:
        print(f"eco_cones: changed {name} {' '.join(pins)}")

    # New cone cells
    roots = [patched.instances[name][1][pin] for name, pins in changed for pin in pins]
    cells = patched.cone(roots)
    numbers = {}
    anchors = {}

    def net_word(net):
        source = patched.driver.get(net)
        if source is None:
            if net not in patched.ports:
                sys.exit(f"eco_cones: net {net} has no driver")
            anchors[net] = f"port {tcl(net)}"
        elif patched.sequential(source[0]):
            anchors[net] = f"pin {tcl(source[0])} {source[1]}"
        else:
            numbers.setdefault(net, len(numbers))
            return f"n{numbers[net]}"
        return f"a{list(anchors).index(net)}"

    lines = ["# generated by scripts/eco_cones.py from the two synthesized netlists", "",
             f"set cone_prefix {options.prefix}", "", "set cone_cells {"]
    for index, name in enumerate(cells):
        cell, connections = patched.instances[name]
        pins = " ".join(f"{pin} {net_word(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"  {{{cell} {{{pins}}} {tcl(name)}}}")
    lines += ["}", "", "set cone_targets {"]
    for name, pins in changed:
        for pin in pins:
            lines.append(f"  {{{tcl(name)} {pin} {net_word(patched.instances[name][1][pin])}}}")
    lines += ["}", "", "set cone_anchors {"]
    for index, (net, text) in enumerate(anchors.items()):
        lines.append(f"  {{a{index} {text}}}")
    lines += ["}", ""]
    with open(options.tcl, "w") as out:
        out.write("\n".join(lines))

    # The same registers' cones in the released synthesis, for the size of
    # what the change replaces
    old_cells = base.cone([base.instances[name][1][pin] for name, pins in changed for pin in pins])
    print(f"eco_cones: {len(changed)} registers changed, {sum(len(p) for _, p in changed)} pins, "
          f"{len(cells)} cone cells, {len(numbers)} new nets, {len(anchors)} anchor nets, "
          f"{len(old_cells)} cells in the released cones")

if __name__ == "__main__":
    main()
