#!/usr/bin/env python3
# ============================================================================
# derate_outputs.py : on-chip variation on a timing view's output arcs
# ============================================================================

import re
import sys

EARLY_NOTE = "Early times stand in the groups with an sdf_cond."


def global_derates(sdc_text):
    derates = {}
    for kind, value in re.findall(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", sdc_text, re.M):
        derates[kind] = float(value)
    if set(derates) != {"early", "late"}:
        sys.exit("derate_outputs: the constraints set no global early and late derate")
    return derates


def scale_values(group, factor):
    def row(match):
        return '"' + ",".join(f"{float(value) * factor:.5f}" for value in match.group(1).split(",")) + '"'

    def values(match):
        return re.sub(r'"([^"]*)"', row, match.group(0))

    def table(match):
        return re.sub(r"values\([^)]*\)", values, match.group(0))

    return re.sub(r"cell_(rise|fall)\([^)]*\)\s*\{[^}]*\}", table, group)


def main():
    sdc_path, view_path, out_path = sys.argv[1:4]
    derates = global_derates(open(sdc_path).read())
    text = open(view_path).read()
    if EARLY_NOTE not in text:
        sys.exit(f"derate_outputs: {view_path} does not mark its early groups")

    # Clock-to-output arcs come out of the model writer at nominal delay,
    # while its setup, hold and clock tree figures carry the derates
    count = 0
    pieces = []
    position = 0
    for match in re.finditer(r"timing\(\)\s*\{", text):
        start = match.start()
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = text[start:index + 1]
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", group):
            factor = derates["early"] if "sdf_cond" in group else derates["late"]
            pieces.append(text[position:start])
            pieces.append(scale_values(group, factor))
            position = index + 1
            count += 1
    pieces.append(text[position:])
    if not count:
        sys.exit(f"derate_outputs: {view_path} has no clock-to-output arc")

    note = f"/* Clock-to-output arcs derated {derates['late']} late and {derates['early']} early by flow/derate_outputs.py. */\n"
    open(out_path, "w").write(note + "".join(pieces))
    print(f"derate_outputs: {count} clock-to-output arcs of {view_path} derated")


if __name__ == "__main__":
    main()
