#!/usr/bin/env python3
# Reach of a spare cell at the slow corner

import argparse
import bisect
import re
import sys


# Read one cell's group of the Liberty
def cell_text(library, cell):
    start = library.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"spare_reach: FAIL no cell {cell} in the Liberty")
    end = library.find("\n  cell (", start + 10)
    return library[start:end]


# Read every table of one kind (cell_rise, rise_transition, ...)
def tables(text, kind):
    found = []
    pattern = kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);'
    for match in re.finditer(pattern, text, re.S):
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        found.append((slews, loads, rows))
    return found


def lookup(table, slew, load):
    slews, loads, rows = table

    def segment(axis, value):
        index = max(0, min(len(axis) - 2, bisect.bisect(axis, value) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_weight = segment(slews, slew)
    column, column_weight = segment(loads, load)
    low = rows[row][column] * (1 - column_weight) + rows[row][column + 1] * column_weight
    high = rows[row + 1][column] * (1 - column_weight) + rows[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


# Signal wire capacitance per micron from the flow's wire settings
def wire_capacitance(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", line)
            if match:
                return float(match.group(1))
    sys.exit(f"spare_reach: FAIL no signal wire capacitance in {path}")


# Spread of the sinks of the routed nets with two or more sinks
def sink_spread(def_path, quantile):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    place = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        place[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    nets = text[text.find("\nNETS"):text.find("END NETS")]
    spans = []
    for record in nets.split(";\n"):
        head = record.split("+ ROUTED")[0]
        name = re.match(r"\s*-\s+(\S+)", head)
        if not name or "clk" in name.group(1) or "scan" in name.group(1):
            continue
        points = [place[inst] for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst in place]
        if len(points) < 3:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        spans.append(max(xs) - min(xs) + max(ys) - min(ys))
    if not spans:
        sys.exit(f"spare_reach: FAIL no placed nets with two or more sinks in {def_path}")
    spans.sort()
    return spans[int(quantile * len(spans))], len(spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--wire-rc", required=True, help="the flow's wire settings")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--settings", required=True, help="the flow's settings, with the spare rows")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--input-slew", type=float, default=0.33, help="input transition in ns")
    parser.add_argument("--sink-pins", type=int, default=2, help="sink pins on a spare's output")
    parser.add_argument("--quantile", type=float, default=0.75, help="quantile of the sink spread")
    args = parser.parse_args()

    with open(args.lib) as handle:
        library = handle.read()

    # The spare kinds from the rows of a group, ties aside
    with open(args.settings) as handle:
        settings = handle.read()
    args.cells = []
    for block in re.findall(r"set spare_(?:lower|upper)_row \{(.*?)\}", settings, re.S):
        for line in block.strip().splitlines():
            master = line.split()[1]
            if "tie" not in master and master not in args.cells:
                args.cells.append(master)
    if not args.cells:
        sys.exit(f"spare_reach: FAIL no spare rows in {args.settings}")
    capacitance = wire_capacitance(args.wire_rc)
    limit = args.period / 10
    print(f"spare_reach: transition limit {limit:.3f} ns (a tenth of {args.period} ns), "
          f"wire {capacitance * 1000:.4f} fF/um, input transition {args.input_slew} ns")

    # Longest wire each kind drives within the limit, with its sink pins
    pin_load = 0.003 * args.sink_pins
    reach = {}
    for cell in args.cells:
        text = cell_text(library, cell)
        transitions = tables(text, "rise_transition") + tables(text, "fall_transition")
        delays = tables(text, "cell_rise") + tables(text, "cell_fall")
        if not transitions or not delays:
            sys.exit(f"spare_reach: FAIL no timing tables for {cell}")
        low, high = 0, 5000
        while high - low > 1:
            middle = (low + high) // 2
            load = middle * capacitance + pin_load
            if max(lookup(table, args.input_slew, load) for table in transitions) <= limit:
                low = middle
            else:
                high = middle
        delay = max(lookup(table, args.input_slew, low * capacitance + pin_load) for table in delays)
        reach[cell] = low
        print(f"spare_reach: {cell:18s} reaches {low:5d} um, delay there {delay:.3f} ns")

    weakest = min(reach, key=reach.get)
    spread, nets = sink_spread(args.def_path, args.quantile)
    distance = reach[weakest] - spread
    print(f"spare_reach: sink spread {spread:.1f} um at the {args.quantile:.2f} quantile of {nets} nets")
    print(f"spare_reach: weakest kind {weakest}, {reach[weakest]} um, distance to a group "
          f"at most {distance:.0f} um")


if __name__ == "__main__":
    main()
