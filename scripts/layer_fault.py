#!/usr/bin/env python3
# ============================================================================
# layer_fault.py : routed DEF copy with layer faults
# ============================================================================
"""Copy a routed DEF with three faults, for the failing case of the layer
tests of check_floorplan.tcl: one signal wire on met5, one met4 strap of the
grid drawn on met3, and no VDD strap on met5 across the state SRAM."""

import argparse
import re
import sys

STATE_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

ROUTED     = re.compile(r"^(\s*\+ ROUTED) (met[1-4]) \( (-?\d+) (-?\d+) \)")
MET4_STRAP = re.compile(r"^(\s*(?:NEW|\+ ROUTED)) met4 ([1-9]\d*) \+ SHAPE STRIPE (?=\( -?\d+ -?\d+ \) \( )")
MET5_STRAP = re.compile(r"^\s*NEW met5 (\d+) \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ (?:\*|-?\d+) \)")


def sram_height(lef_path, units):
    with open(lef_path) as lef:
        found = re.search(r"MACRO\s+" + STATE_SRAM + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S)
    if found is None:
        sys.exit(f"layer_fault: no SIZE of {STATE_SRAM} in {lef_path}")
    return round(float(found.group(2)) * units)


def main():
    parser = argparse.ArgumentParser(description="Write a routed DEF copy with layer faults.")
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--lef", required=True, help=f"LEF view of {STATE_SRAM}")
    arguments = parser.parse_args()

    # ------------------------------------------------------------------ state SRAM span
    head = []
    with open(arguments.layout) as layout:
        for line in layout:
            head.append(line)
            if line.startswith("END COMPONENTS"):
                break
    head = "".join(head)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    place = re.search(r"^\s*- (\S+) " + STATE_SRAM + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", head, re.M)
    if units is None or place is None:
        sys.exit(f"layer_fault: no units or no placed {STATE_SRAM} in {arguments.layout}")
    sram_low = int(place.group(3))
    sram_high = sram_low + sram_height(arguments.lef, int(units.group(1)))

    # ------------------------------------------------------------------ copy with faults
    section = None
    net = None
    signal_net = None
    met3_strap = None
    removed = 0
    with open(arguments.layout) as layout, open(arguments.output, "w") as output:
        for line in layout:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.startswith("    - "):
                net = line.split()[1]

            if section == "NETS" and signal_net is None:
                found = ROUTED.match(line)
                if found:
                    x, y = int(found.group(3)), int(found.group(4))
                    output.write(line)
                    output.write(f"      NEW met5 ( {x} {y} ) ( {x + 10000 if x < 10000 else x - 10000} * )\n")
                    signal_net = net
                    continue

            if section == "SPECIALNETS":
                found = MET4_STRAP.match(line)
                if found and met3_strap is None:
                    line = MET4_STRAP.sub(lambda match: f"{match.group(1)} met3 {match.group(2)} + SHAPE STRIPE ", line, 1)
                    met3_strap = net
                found = MET5_STRAP.match(line)
                if found and net == "VDD":
                    half = int(found.group(1)) // 2
                    centre = int(found.group(2))
                    if centre + half > sram_low and centre - half < sram_high:
                        removed += 1
                        continue

            output.write(line)

    if signal_net is None or met3_strap is None or removed == 0:
        sys.exit(f"layer_fault: faults not all written (signal net {signal_net}, met3 strap {met3_strap}, "
                 f"{removed} VDD straps removed)")
    print(f"layer_fault: signal net {signal_net} has a wire on met5")
    print(f"layer_fault: one {met3_strap} met4 strap is drawn on met3")
    print(f"layer_fault: {removed} VDD met5 straps removed across {place.group(1)}")


if __name__ == "__main__":
    main()
