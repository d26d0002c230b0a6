#!/usr/bin/env python3
# ============================================================================
# equiv_fault.py : netlist copy with one gate changed
# ============================================================================
"""Copy a flat netlist and give one instance of a gate the cell of another gate
with the same pins, so that the equivalence check can be seen to fail."""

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
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()

    instances = list(re.finditer(rf"^(\s*){re.escape(options.cell)}(\s+)(\\\S+|[\w$]+)\s*\(", text, re.M))
    if len(instances) <= options.index:
        raise SystemExit(f"equiv_fault: {len(instances)} instances of {options.cell}, none at {options.index}")
    match = instances[options.index]
    replacement = f"{match.group(1)}{SWAPS[options.cell]}{match.group(2)}{match.group(3)} ("
    text = text[:match.start()] + replacement + text[match.end():]

    with open(options.out, "w") as target:
        target.write(text)
    print(f"equiv_fault: {match.group(3)} changed from {options.cell} to {SWAPS[options.cell]}")


if __name__ == "__main__":
    main()
