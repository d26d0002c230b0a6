#!/usr/bin/env python3
# ============================================================================
# equiv_fault.py : netlist copy with one gate changed
# ============================================================================
"""Copy a flat netlist and give one instance of a gate the cell of another gate
with the same pins, so that the equivalence check can be seen to fail. With
--spare-tie the same gate reads the low net of a spare tie cell on pin A
instead, which the netlist copy of the check must refuse."""

import argparse
import re

# Pairs of cells with the same pin names and another function
SWAPS = {
    "sky130_fd_sc_hd__nand2_1": "sky130_fd_sc_hd__nor2_1",
    "sky130_fd_sc_hd__nor2_1": "sky130_fd_sc_hd__nand2_1",
    "sky130_fd_sc_hd__and2_1": "sky130_fd_sc_hd__or2_1",
    "sky130_fd_sc_hd__or2_1": "sky130_fd_sc_hd__and2_1",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", default="sky130_fd_sc_hd__nand2_1", choices=sorted(SWAPS))
    parser.add_argument("--index", type=int, default=1000, help="which instance of the cell, counted from 0")
    parser.add_argument("--spare-tie", action="store_true", help="connect pin A to a spare tie cell's LO net")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()

    instances = list(re.finditer(rf"^(\s*){re.escape(options.cell)}(\s+)(\\\S+|[\w$]+)\s*\(", text, re.M))
    if len(instances) <= options.index:
        raise SystemExit(f"equiv_fault: {len(instances)} instances of {options.cell}, none at {options.index}")
    match = instances[options.index]

    if options.spare_tie:
        tie = re.search(r"^\s*sky130_fd_sc_hd__conb_1\s+(spare_\w+)\s*\([^;]*?\.LO\s*\(\s*([\w$]+)\s*\)", text, re.M)
        if tie is None:
            raise SystemExit("equiv_fault: no spare tie cell drives a net from LO")
        pin = re.compile(r"\.A\s*\(([^()]*)\)").search(text, match.end(), text.index(";", match.end()))
        if pin is None:
            raise SystemExit(f"equiv_fault: {match.group(3)} has no pin A")
        text = text[:pin.start(1)] + tie.group(2) + text[pin.end(1):]
        with open(options.out, "w") as target:
            target.write(text)
        print(f"equiv_fault: {match.group(3)} pin A moved to {tie.group(2)}, driven by {tie.group(1)}")
        return

    replacement = f"{match.group(1)}{SWAPS[options.cell]}{match.group(2)}{match.group(3)} ("
    text = text[:match.start()] + replacement + text[match.end():]

    with open(options.out, "w") as target:
        target.write(text)
    print(f"equiv_fault: {match.group(3)} changed from {options.cell} to {SWAPS[options.cell]}")


if __name__ == "__main__":
    main()
