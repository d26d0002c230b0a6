#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : netlist copy for the equivalence check
# ============================================================================
"""Copy a flat netlist, turning the named output ports of the top into plain
wires and leaving out instances of cells that carry no logic, and named
instances that must be unconnected from the design."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$]+)\s*\(([^;]*?)\);\s*$\n?", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M | re.S)
WIRE = re.compile(r"^\s*wire\b[^;]*;\s*$\n?", re.M)


def strip_ports(text, top, ports):
    start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\(", text)
    if not start:
        raise SystemExit(f"strip_ports: module {top} not found")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(");") + 2
    header, rest = body[:header_end], body[header_end:]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = header[:header.index("(") + 1] + ", ".join(kept) + ");"

    # The driver of each port stays, on a wire of the same name
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        rest, count = declaration.subn(rf"\1wire\2{port};", rest)
        if count != 1:
            raise SystemExit(f"strip_ports: no single output declaration of {port}")

    return text[:start.start()] + header + rest + text[end:]


def drop_cells(text, patterns):
    def keep(match):
        return "" if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns) else match.group(0)

    return INSTANCE.sub(keep, text)


def output_pins(liberty_files, cells):
    """Output pin names of each named cell, from the Liberty files."""
    outputs = {}
    for path in liberty_files:
        with open(path) as source:
            text = source.read()
        for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text):
            if found.group(1) not in cells or found.group(1) in outputs:
                continue
            following = re.search(r'\bcell\s*\(', text[found.end():])
            body = text[found.end():found.end() + following.start() if following else len(text)]
            outputs[found.group(1)] = set()
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin.group(2))
                if direction is None:
                    raise SystemExit(f"strip_ports: no direction read for {found.group(1)} pin {pin.group(1)}")
                if direction.group(1) in ("output", "inout"):
                    outputs[found.group(1)].add(pin.group(1))
    missing = sorted(set(cells) - set(outputs))
    if missing:
        raise SystemExit(f"strip_ports: no Liberty cell {', '.join(missing)}")
    return outputs


def net_of(connection):
    connection = connection.strip()
    return connection.split()[0] if connection.startswith("\\") else re.sub(r"\s+", "", connection)


def drop_unconnected(text, top, pattern, liberty_files):
    """Leave out the instances whose names match pattern, and the nets that
    only they use, after checking that none of them drives a net that
    reaches another instance or a port."""
    start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\(", text)
    if not start:
        raise SystemExit(f"strip_ports: module {top} not found")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end()) + 2
    body = text[header_end:end]

    # Nets joined by assignments count as one
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for found in ASSIGN.finditer(body):
        left, right = find(net_of(found.group(1))), find(net_of(found.group(2)))
        if left != right:
            alias[left] = right

    ports = {}
    for found in re.finditer(r"^\s*(?:input|output|inout)\b(?:\s+wire)?(?:\s*\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (net_of(part) for part in found.group(3).split(",")):
            if found.group(1) is None:
                ports[find(name)] = name
            else:
                high, low = int(found.group(1)), int(found.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[find(f"{name}[{bit}]")] = f"{name}[{bit}]"
                ports[find(name)] = name

    # Instances by name, and the users of every net
    matched = {}
    users = {}
    for found in INSTANCE.finditer(body):
        name = found.group(2)
        plain = name[1:].strip() if name.startswith("\\") else name
        dropped = fnmatch.fnmatchcase(plain, pattern)
        pins = {pin: find(net_of(net)) for pin, net in CONNECTION.findall(found.group(3)) if net.strip()}
        if dropped:
            matched[plain] = (found.group(1), pins)
        for pin, net in pins.items():
            users.setdefault(net, []).append((plain, pin, dropped))

    outputs = output_pins(liberty_files, {cell for cell, _ in matched.values()})
    problems = []
    for name, (cell, pins) in sorted(matched.items()):
        for pin, net in sorted(pins.items()):
            if pin not in outputs[cell]:
                continue
            reached = [f"{user}/{user_pin}" for user, user_pin, dropped in users.get(net, []) if not dropped]
            if net in ports:
                reached.append(f"port {ports[net]}")
            if reached:
                problems.append(f"{name}/{pin} drives {net}, which reaches {', '.join(reached[:3])}")
    for problem in problems:
        print(f"strip_ports: FAIL {problem}", file=sys.stderr)
    if problems:
        raise SystemExit(f"strip_ports: {len(problems)} outputs of {pattern} cells reach the design")

    # Nets that only the dropped instances use
    dropped_nets = {net for net, connections in users.items() if all(dropped for _, _, dropped in connections)}
    dropped_nets -= set(ports)

    def keep_instance(match):
        name = match.group(2)
        plain = name[1:].strip() if name.startswith("\\") else name
        return "" if plain in matched else match.group(0)

    def keep_declaration(match):
        statement = match.group(0)
        names = re.sub(r"^\s*wire\s*(\[[^\]]*\])?", "", statement).rstrip().rstrip(";").split(",")
        kept = [name for name in names if find(net_of(name)) not in dropped_nets]
        if len(kept) == len(names):
            return statement
        if not kept:
            return ""
        raise SystemExit(f"strip_ports: declaration {statement.strip()} mixes dropped and kept nets")

    body = INSTANCE.sub(keep_instance, body)
    body = WIRE.sub(keep_declaration, body)
    print(f"strip_ports: {len(matched)} {pattern} instances and {len(dropped_nets)} nets that only they use "
          f"left out, none of their outputs reaching the design")
    return text[:header_end] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop-cell", action="append", default=[], help="cell pattern whose instances are left out")
    parser.add_argument("--drop-unconnected", metavar="PATTERN",
                        help="instance name pattern left out, once none of its outputs is seen to reach the design")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file for the pin directions")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    if options.drop_cell:
        text = drop_cells(text, options.drop_cell)
    if options.drop_unconnected:
        text = drop_unconnected(text, options.top, options.drop_unconnected, options.liberty)
    text = strip_ports(text, options.top, options.port)
    with open(options.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
