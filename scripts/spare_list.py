#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cell list and its check
# ============================================================================

import argparse
import csv
import re
import sys

import numpy

MIX = {
    "inv1": "sky130_fd_sc_hd__inv_1",
    "inv2": "sky130_fd_sc_hd__inv_2",
    "buf2": "sky130_fd_sc_hd__buf_2",
    "buf4": "sky130_fd_sc_hd__buf_4",
    "nand2a": "sky130_fd_sc_hd__nand2_1",
    "nand2b": "sky130_fd_sc_hd__nand2_1",
    "nor2a": "sky130_fd_sc_hd__nor2_1",
    "nor2b": "sky130_fd_sc_hd__nor2_1",
    "xor2": "sky130_fd_sc_hd__xor2_1",
    "xnor2": "sky130_fd_sc_hd__xnor2_1",
    "mux2": "sky130_fd_sc_hd__mux2_1",
    "aoi22": "sky130_fd_sc_hd__a22oi_1",
    "oai22": "sky130_fd_sc_hd__o22ai_1",
    "dffa": "sky130_fd_sc_hd__sdfxtp_1",
    "dffb": "sky130_fd_sc_hd__sdfxtp_1",
    "dffr": "sky130_fd_sc_hd__sdfrtp_1",
    "gate": "sky130_fd_sc_hd__sdlclkp_1",
    "tielogic": "sky130_fd_sc_hd__conb_1",
    "tieflop": "sky130_fd_sc_hd__conb_1",
}
NAME = re.compile(r"^spare_(.+)_([0-9]+)_(%s)$" % "|".join(MIX))
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
STATE_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
ENGINE_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}


def fail(failures, text):
    failures.append(text)
    print("spare_list: FAIL %s" % text)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    layout = {"rows": [], "regions": {}, "components": {}, "nets": {}}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [float(value) for value in re.findall(r"-?[0-9]+", line)]
                elif words[0] == "ROW":
                    layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "REGIONS":
                name = text.split()[1]
                numbers = [float(value) for value in re.findall(r"\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)", text) for value in value]
                boxes = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
                layout["regions"][name] = boxes
            elif section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
                place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)", match.group(3))
                status, x, y, orient = (place.group(1), float(place.group(2)), float(place.group(3)), place.group(4)) \
                    if place else ("UNPLACED", 0.0, 0.0, "N")
                layout["components"][match.group(1).replace("\\", "")] = (match.group(2), status, x, y, orient)
            elif section == "NETS":
                head = text.split("+", 1)[0]
                name = head.split()[1].replace("\\", "")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                layout["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return layout


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--keepout", type=float, default=60.0)
    parser.add_argument("--spread", type=float, default=40.0)
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0))
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    layout = read_def(args.def_path)
    dbu = layout["dbu"]
    components = layout["components"]
    failures = []

    def size(master):
        if master not in macros:
            fail(failures, "no LEF view of %s" % master)
            return (0.0, 0.0)
        return macros[master]["size"]

    def box(name):
        master, _, x, y, orient = components[name]
        width, height = size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)

    # Pins of every spare
    connection = {}
    net_members = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                connection[(inst, pin)] = net
                net_members[net] = pins

    # Groups
    groups = {}
    for name, (master, status, x, y, orient) in components.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            fail(failures, "%s does not follow spare_<region>_<n>_<type>" % name)
            continue
        region, index, kind = match.groups()
        groups.setdefault((region, int(index)), {})[kind] = name
        if master != MIX[kind]:
            fail(failures, "%s is %s, not %s" % (name, master, MIX[kind]))
        if status != "FIXED":
            fail(failures, "%s is %s, not FIXED" % (name, status))
    if not groups:
        fail(failures, "no spare cells in %s" % args.def_path)
        return 1

    for key, members in sorted(groups.items()):
        missing = sorted(set(MIX) - set(members))
        if missing:
            fail(failures, "group spare_%s_%d lacks %s" % (key[0], key[1], " ".join(missing)))

    # Connections
    rows = []
    for (region, index), members in sorted(groups.items()):
        prefix = "spare_%s_%d" % (region, index)
        own_nets = {"%s_%s" % (prefix, suffix) for suffix in ("logic_low", "flop_low", "flop_high", "gated_clock", "enable")}
        drivers = {
            prefix + "_logic_low": (members.get("tielogic"), "LO"),
            prefix + "_flop_low": (members.get("tieflop"), "LO"),
            prefix + "_flop_high": (members.get("tieflop"), "HI"),
            prefix + "_gated_clock": (members.get("gate"), "GCLK"),
            prefix + "_enable": (members.get("dffr"), "Q"),
        }
        for net in own_nets:
            for inst, pin in net_members.get(net, []):
                if inst == "PIN" or not inst.startswith(prefix + "_"):
                    fail(failures, "net %s reaches %s/%s outside its group" % (net, inst, pin))
            driver = drivers[net]
            if driver[0] and connection.get(driver) != net:
                fail(failures, "net %s is not driven by %s/%s" % (net, driver[0], driver[1]))
        for kind, name in sorted(members.items()):
            master = components[name][0]
            if master not in macros:
                fail(failures, "no LEF view of %s" % master)
                continue
            ties = set()
            for pin, direction in macros[master]["pins"].items():
                if pin in SUPPLY_PINS:
                    continue
                net = connection.get((name, pin))
                if direction == "OUTPUT":
                    expected = {("tielogic", "LO"): prefix + "_logic_low", ("tieflop", "LO"): prefix + "_flop_low",
                                ("tieflop", "HI"): prefix + "_flop_high", ("gate", "GCLK"): prefix + "_gated_clock",
                                ("dffr", "Q"): prefix + "_enable"}
                    if (kind, pin) in expected:
                        if net != expected[(kind, pin)]:
                            fail(failures, "%s/%s is on %s, not %s" % (name, pin, net, expected[(kind, pin)]))
                    elif kind.startswith("tie"):
                        pass
                    elif net is not None:
                        fail(failures, "output %s/%s is not open (net %s)" % (name, pin, net))
                    continue
                if kind == "gate" and pin == "CLK":
                    others = [inst for inst, _ in net_members.get(net, []) if not inst.startswith("spare_")]
                    if net is None or net in own_nets or not others:
                        fail(failures, "%s/CLK is not on the core_clk tree (net %s)" % (name, net))
                    continue
                if kind.startswith("dff"):
                    expected = {"CLK": "_gated_clock", "RESET_B": "_flop_high"}.get(pin, "_flop_low")
                elif kind == "gate":
                    expected = "_enable" if pin == "GATE" else "_flop_low"
                else:
                    expected = "_logic_low"
                if net != prefix + expected:
                    fail(failures, "input %s/%s is on %s, not %s" % (name, pin, net, prefix + expected))
                elif expected not in ("_gated_clock", "_enable"):
                    ties.add(net)
            x_low, y_low, _, _ = box(name)
            rows.append([name, master.replace("sky130_fd_sc_hd__", ""), "%.3f" % x_low, "%.3f" % y_low,
                         components[name][4], region, prefix, ";".join(sorted(ties))])

    # Places
    engine_boxes = [box(name) for name, entry in components.items() if entry[0] == ENGINE_SRAM]
    state_boxes = [box(name) for name, entry in components.items() if entry[0] == STATE_SRAM]
    if not engine_boxes or len(state_boxes) != 1:
        fail(failures, "found %d engine SRAMs and %d state SRAMs" % (len(engine_boxes), len(state_boxes)))
        return 1
    die_y = layout["die"][3] / dbu
    channel_low = max(b[3] for b in engine_boxes if b[1] < die_y / 2)
    channel_high = min(b[1] for b in engine_boxes if b[1] >= die_y / 2)
    state = state_boxes[0]
    keepouts = [(state[0] - args.keepout, state[1] - args.keepout, state[0], state[3] + args.keepout),
                (state[0], state[1] - args.keepout, state[0] + 550.0, state[1])]

    centres = {}
    for (region, index), members in groups.items():
        boxes = [box(name) for name in members.values()]
        x_centre = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
        y_centre = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
        centres[(region, index)] = (x_centre, y_centre)
        prefix = "spare_%s_%d" % (region, index)
        spread = max(abs((b[0] + b[2]) / 2 - x_centre) + abs((b[1] + b[3]) / 2 - y_centre) for b in boxes)
        if spread > args.spread:
            fail(failures, "group %s spreads %.1f um from its centre, over %.1f" % (prefix, spread, args.spread))
        for b in boxes:
            if b[1] < channel_low or b[3] > channel_high:
                fail(failures, "group %s has a cell in a pin channel" % prefix)
                break
            if any(b[0] < k[2] and b[2] > k[0] and b[1] < k[3] and b[3] > k[1] for k in keepouts):
                fail(failures, "group %s has a cell in the state SRAM's keep-out" % prefix)
                break
        found = "spine"
        for name, region_boxes in layout["regions"].items():
            if any(r[0] / dbu <= x_centre < r[2] / dbu and r[1] / dbu <= y_centre < r[3] / dbu for r in region_boxes):
                found = name
                break
        if found != region:
            fail(failures, "group %s stands in region %s" % (prefix, found))

    # Reach of every row site
    centre_x = numpy.array([c[0] for c in centres.values()])
    centre_y = numpy.array([c[1] for c in centres.values()])
    farthest = 0.0
    farthest_site = None
    channel_farthest = 0.0
    for x, y, count, step in layout["rows"]:
        xs = (x + step * (numpy.arange(count) + 0.5)) / dbu
        row_y = y / dbu + 1.36
        distance = numpy.min(numpy.abs(xs[:, None] - centre_x[None, :]) + numpy.abs(row_y - centre_y)[None, :], axis=1)
        worst = float(distance.max())
        if channel_low <= row_y <= channel_high:
            if worst > farthest:
                farthest = worst
                farthest_site = (float(xs[distance.argmax()]), row_y)
        else:
            channel_farthest = max(channel_farthest, worst)
    if farthest > args.reach:
        fail(failures, "site %.1f %.1f lies %.1f um from the nearest group, over %.1f" %
             (farthest_site[0], farthest_site[1], farthest, args.reach))

    # Share of the cell area
    spare_area = 0.0
    cell_area = 0.0
    for name, (master, *_rest) in components.items():
        if master in (ENGINE_SRAM, STATE_SRAM) or PHYSICAL.search(master):
            continue
        width, height = size(master)
        cell_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    if not args.share[0] <= share <= args.share[1]:
        fail(failures, "spares hold %.2f%% of the cell area, outside %.1f to %.1f%%" % (share, *args.share))

    if args.out:
        with open(args.out, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "region", "group", "tie_nets"])
            writer.writerows(rows)

    print("spare_list: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" %
          (len(groups), len(rows), spare_area, share, cell_area))
    print("spare_list: farthest site outside the pin channels %.1f um from a group (reach %.1f um), "
          "pin channel rows up to %.1f um" % (farthest, args.reach, channel_farthest))
    if failures:
        print("spare_list: %d failed" % len(failures))
        return 1
    print("spare_list: every group whole, fixed, tied and within reach")
    return 0


if __name__ == "__main__":
    sys.exit(main())
