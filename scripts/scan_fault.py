#!/usr/bin/env python3
# ============================================================================
# scan_fault.py : netlist copy with one scan chain broken
# ============================================================================
"""Copy a gate netlist with one scan chain broken, for the failing case of
the scan checks. "swap" exchanges the SCD connections of two flops of one
chain, which closes the flops between them into a loop and shortens the
chain. "cut" ties the SCD pin of one flop low, so the chain no longer
reaches its scan output. "spare-chain" puts a spare register into the
chain ahead of one flop, and "spare-sce" moves the SCE pin of a spare
register onto that flop's scan enable."""

import argparse
import fnmatch
import re
import sys

from scan_chains import SPARE_CELLS, Clocks, Netlist, plain, trace_chain


def instance_span(text, name):
    found = re.search(r"\s(\\?)" + re.escape(name) + r"\s*\(", text)
    if found is None:
        raise SystemExit(f"scan_fault: instance {name} not found")
    return found.start(), text.index(";", found.end())


def pin_connection(text, name, pin):
    start, end = instance_span(text, name)
    found = re.compile(r"\." + pin + r"\s*\(([^()]*)\)").search(text, start, end)
    if found is None:
        raise SystemExit(f"scan_fault: {name} has no {pin} connection")
    return found.start(1), found.end(1), found.group(1)


def scd_connection(text, name):
    return pin_connection(text, name, "SCD")


def replace_all(text, edits):
    """Apply (start, end, new text) edits that do not overlap."""
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Break one scan chain of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=("swap", "cut", "spare-chain", "spare-sce"), default="swap")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100, help="position of the first flop in its chain")
    parser.add_argument("--second", type=int, default=200, help="position of the second flop (swap)")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chain = trace_chain(netlist, Clocks(netlist), arguments.chain, {})
    flops = [plain(name) for name in chain["flops"]]
    if max(arguments.first, arguments.second) >= len(flops):
        raise SystemExit(f"scan_fault: chain {arguments.chain} has only {len(flops)} flops")

    with open(arguments.netlist) as handle:
        text = handle.read()

    first = flops[arguments.first]
    spares = sorted(plain(name) for name in netlist.cells
                    if netlist.is_scan_flop(name) and fnmatch.fnmatchcase(plain(name), SPARE_CELLS))
    if arguments.mode.startswith("spare") and not spares:
        raise SystemExit("scan_fault: no spare register in the netlist")

    if arguments.mode == "spare-sce":
        spare = spares[0]
        start, end, _ = pin_connection(text, spare, "SCE")
        enable = pin_connection(text, first, "SCE")[2]
        text = text[:start] + enable + text[end:]
        print(f"scan_fault: {spare} SCE moved to {enable.strip()}, the scan enable of {first}")
    elif arguments.mode == "spare-chain":
        spare = spares[0]
        net = "spare_fault_q"
        start, end, previous = scd_connection(text, first)
        spare_start, spare_end, _ = scd_connection(text, spare)
        span = instance_span(text, spare)
        if re.search(r"\.Q\s*\(", text[span[0]:span[1]]):
            raise SystemExit(f"scan_fault: {spare} already drives a net from Q")
        opening = text.index("(", span[0]) + 1
        text = replace_all(text, [(start, end, net), (spare_start, spare_end, previous),
                                  (opening, opening, f".Q({net}),\n    ")])
        text = re.sub(r"^(\s*)wire ", rf"\1wire {net};\n\1wire ", text, count=1, flags=re.M)
        print(f"scan_fault: {spare} put into chain {arguments.chain} ahead of position {arguments.first} ({first})")
    elif arguments.mode == "cut":
        start, end, _ = scd_connection(text, first)
        text = text[:start] + "1'b0" + text[end:]
        print(f"scan_fault: chain {arguments.chain} cut at position {arguments.first} ({first})")
    else:
        second = flops[arguments.second]
        edits = sorted([scd_connection(text, first), scd_connection(text, second)], reverse=True)
        later, earlier = edits
        text = (text[:earlier[0]] + later[2] + text[earlier[1]:later[0]] + earlier[2] + text[later[1]:])
        print(f"scan_fault: chain {arguments.chain} SCD swapped between positions {arguments.first} "
              f"({first}) and {arguments.second} ({second})")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
