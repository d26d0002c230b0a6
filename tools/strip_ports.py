#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : netlist copy for the equivalence check
# ============================================================================
"""Copy a flat netlist, turning the named output ports of the top into plain
wires and leaving out instances of cells that carry no logic."""

import argparse
import fnmatch
import re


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
    instance = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$]+)\s*\((?:[^;]*?)\);\s*$\n?", re.M | re.S)

    def keep(match):
        return "" if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns) else match.group(0)

    return instance.sub(keep, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop-cell", action="append", default=[], help="cell pattern whose instances are left out")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    if options.drop_cell:
        text = drop_cells(text, options.drop_cell)
    text = strip_ports(text, options.top, options.port)
    with open(options.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
