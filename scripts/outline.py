#!/usr/bin/env python3
# Outline from a start utilization

import argparse
import math

ROW = 3.78
TRACK = 0.48
MARGIN_X = 10.08
MARGIN_Y = 11.34
ASPECT = 1.5


def main():
    parser = argparse.ArgumentParser(description="Derives a 3:2 die, long side west to east, whose core holds "
                                     "the cells and SRAMs at a start utilization, on the row and track grid.")
    parser.add_argument("--cells", type=float, required=True, help="cell area at the first placement in um2")
    parser.add_argument("--macros", type=float, required=True, help="SRAM area in um2")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--rows", type=int, help="core height in rows, in place of the derived one")
    arguments = parser.parse_args()

    # Solve H (1.5 H + 13.86) = core for the core height H, since a 3:2 die
    # with these margins has a core width of 1.5 H + 3 MARGIN_Y - 2 MARGIN_X
    needed = (arguments.cells + arguments.macros) / arguments.utilization
    extra = ASPECT * 2 * MARGIN_Y - 2 * MARGIN_X
    height = (-extra + math.sqrt(extra * extra + 4 * ASPECT * needed)) / (2 * ASPECT)
    rows = arguments.rows or math.ceil(height / ROW - 1e-9)
    core_height = rows * ROW

    # Take the die from the core height, and the widest core on whole tracks
    die_height = core_height + 2 * MARGIN_Y
    die_width = round(ASPECT * die_height, 2)
    tracks = math.floor((die_width - 2 * MARGIN_X) / TRACK + 1e-9)
    core_width = tracks * TRACK
    core_area = core_width * core_height
    east = die_width - MARGIN_X - core_width

    print(f"outline: cells at first placement {arguments.cells:,.0f} um2")
    print(f"outline: SRAMs {arguments.macros:,.0f} um2")
    print(f"outline: core at {arguments.utilization:.1%} {needed:,.0f} um2, height {height:,.2f} um")
    print(f"outline: core height, {rows} rows of {ROW} um, {core_height:,.2f} um")
    print(f"outline: core width, {tracks} tracks of {TRACK} um, {core_width:,.2f} um")
    print(f"outline: core area {core_area:,.0f} um2 "
          f"({(arguments.cells + arguments.macros) / core_area:.1%} at these cells)")
    print(f"outline: margins west, east, south, north {MARGIN_X:.2f}, {east:.2f}, {MARGIN_Y:.2f}, {MARGIN_Y:.2f} um")
    print(f"outline: die {die_width:,.2f} x {die_height:,.2f} um, {die_width * die_height:,.0f} um2")
    print(f"outline: die_box {{0 0 {die_width:.2f} {die_height:.2f}}}")
    print(f"outline: core_box {{{MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + core_width:.2f} {MARGIN_Y + core_height:.2f}}}")


if __name__ == "__main__":
    main()
