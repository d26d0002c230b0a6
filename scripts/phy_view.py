#!/usr/bin/env python3
# ============================================================================
# phy_view.py : lane PHY timing view and lane netlist
# ============================================================================

import argparse
import pathlib
import re
import sys

LANES = 4
LANE_BITS = 8
DRIVER = "sky130_fd_sc_hd__buf_4"

# Lane window at the PHY pin, in ns after the rising lane clock edge
FIRST_CHANGE_NS = 2.0
SETTLED_NS = 16.0


def block_at(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group")


def numbers(group, name):
    found = re.search(name + r'\s*\(\s*"([^)]*)"\s*\)', group, re.S)
    if not found:
        raise ValueError(f"no {name} in table")
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", found.group(1).replace('"', " "))]


def driver_tables(library_text):
    cell = re.search(r'cell\s*\(\s*"?' + DRIVER + r'"?\s*\)', library_text)
    if not cell:
        raise ValueError(f"{DRIVER} is not in the library")
    cell_text = block_at(library_text, cell.start())
    pin = re.search(r'pin\s*\(\s*"?X"?\s*\)', cell_text)
    pin_text = block_at(cell_text, pin.start())
    timing = re.search(r"timing\s*\(\s*\)", pin_text)
    timing_text = block_at(pin_text, timing.start())
    tables = {}
    for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        start = re.search(name + r"\s*\(", timing_text)
        group = block_at(timing_text, start.start())
        slews = numbers(group, "index_1")
        loads = numbers(group, "index_2")
        values = numbers(group, "values")
        rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
        tables[name] = (slews, loads, rows)
    return tables


def extrapolate(x0, y0, x1, y1, x):
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def ideal_input_row(table):
    # The constraints' driving cell has an ideal input edge, which lies below
    # the first slew of the table, so the row is extrapolated as the timer does
    slews, loads, rows = table
    row = [extrapolate(slews[0], first, slews[1], second, 0.0) for first, second in zip(rows[0], rows[1])]
    at_zero = extrapolate(loads[0], row[0], loads[1], row[1], 0.0)
    return [0.0] + loads, [at_zero] + row


def header_value(library_text, name):
    found = re.search(name + r"\s*:\s*([-+0-9.eE]+)", library_text)
    if not found:
        raise ValueError(f"no {name} in the library")
    return float(found.group(1))


def quoted(values):
    return '"' + ", ".join(f"{value:.6f}" for value in values) + '"'


def write_view(library_path, corner, first_change, settled, out):
    text = pathlib.Path(library_path).read_text()
    tables = driver_tables(text)
    loads, _ = ideal_input_row(tables["cell_rise"])
    edges = {name: ideal_input_row(table)[1] for name, table in tables.items()}
    voltage = header_value(text, "nom_voltage")
    temperature = header_value(text, "nom_temperature")
    max_load = loads[-1]

    # Delay at the pin is the window edge plus the driver's delay over its
    # unloaded delay, which is how the timer applies set_driving_cell
    def arc(window, early):
        lines = ["        timing () {",
                 '          related_pin : "lane_clk@";',
                 "          timing_type : rising_edge;"]
        # The early arc also carries an SDF condition, so that OpenSTA keeps
        # it as an arc set of its own beside the late one
        if early:
            lines.append("          min_delay_flag : true;")
            lines.append('          sdf_cond : "1\'b1";')
        for name in ("cell_rise", "cell_fall"):
            delays = [window + value - edges[name][0] for value in edges[name]]
            lines.append(f"          {name} (drive) {{ values ({quoted(delays)}); }}")
        for name in ("rise_transition", "fall_transition"):
            lines.append(f"          {name} (drive) {{ values ({quoted(edges[name])}); }}")
        lines.append("        }")
        return "\n".join(lines)

    late_arc = arc(settled, False)
    early_arc = arc(first_change, True)

    lines = [
        f"/* Lane PHY timing view at {corner}, written by scripts/phy_view.py. */",
        f"library (lane_phy_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1, pf);",
        f"  nom_process : 1.0;",
        f"  nom_temperature : {temperature:.1f};",
        f"  nom_voltage : {voltage:.2f};",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  lu_table_template (drive) {",
        "    variable_1 : total_output_net_capacitance;",
        f"    index_1 ({quoted(loads)});",
        "  }",
        "  type (lane_byte) {",
        "    base_type : array;",
        "    data_type : bit;",
        f"    bit_width : {LANE_BITS};",
        f"    bit_from : {LANE_BITS - 1};",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "  cell (lane_phy) {",
        "    dont_use : true;",
        "    dont_touch : true;",
    ]
    for lane in range(LANES):
        lines += [
            f"    pin (lane_clk{lane}) {{",
            "      direction : output;",
            f"      max_capacitance : {max_load:.6f};",
            "    }",
            f"    bus (lane_data{lane}) {{",
            "      bus_type : lane_byte;",
            "      direction : output;",
            f"      max_capacitance : {max_load:.6f};",
            late_arc.replace("@", str(lane)),
            early_arc.replace("@", str(lane)),
            "    }",
        ]
    lines += ["  }", "}", ""]
    out.write_text("\n".join(lines))


def write_netlist(out):
    ports = []
    wires = []
    for lane in range(LANES):
        wires.append(f"  wire lane_clk{lane};")
        wires.append(f"  wire [{LANE_BITS - 1}:0] lane_data{lane};")
        ports.append(f".lane_clk{lane}(lane_clk{lane})")
        ports.append(f".lane_data{lane}(lane_data{lane})")
    connections = ",\n    ".join(ports)
    lines = [
        "// Lane PHY and block, written by scripts/phy_view.py",
        "module lane_interface ();",
        *wires,
        "",
        f"  lane_phy u_phy (\n    {connections}\n  );",
        "",
        f"  penobscot_sqm u_block (\n    {connections}\n  );",
        "endmodule",
        "",
    ]
    out.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the lane PHY timing view.")
    parser.add_argument("--cell-lib", required=True, help="standard-cell Liberty of the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="Liberty to write")
    parser.add_argument("--netlist", type=pathlib.Path, help="lane netlist to write as well")
    parser.add_argument("--first-change", type=float, default=FIRST_CHANGE_NS)
    parser.add_argument("--settled", type=float, default=SETTLED_NS)
    args = parser.parse_args()

    if not args.first_change < args.settled:
        sys.exit("phy_view: the first change must come before the data settles")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_view(args.cell_lib, args.corner, args.first_change, args.settled, args.out)
    if args.netlist:
        write_netlist(args.netlist)


if __name__ == "__main__":
    main()
