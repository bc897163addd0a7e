#!/usr/bin/env python3
# Pin list of one outline from another's

import argparse
import csv
import math
import os
import re
import sys

EDGES = {"west": ("y_um", 0.42, 0.84), "east": ("y_um", 0.42, 0.84), "south": ("x_um", 0.48, 0.96)}


def tcl_values(text):
    values = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] != "{":
            values[match.group(1)] = text[start:].split(None, 1)[:1]
            continue
        depth = 0
        for index in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                values[match.group(1)] = re.findall(r"\{[^{}]*\}|[^\s{}]+", text[start + 1:index])
                break
    return values


def read_design(path, lef_dir):
    with open(path) as handle:
        values = tcl_values(handle.read())
    try:
        die = [float(value) for value in values["die_box"]]
        core = [float(value) for value in values["core_box"]]
        master = values["macro_master"][0]
        rows = values["macro_rows"]
        margin = float(values["pin_band_margin"][0])
        channel = float(values["macro_channel"][0]) if "macro_channel" in values else 0.0
    except KeyError as missing:
        sys.exit(f"respace_pins: FAIL no {missing} in {path}")
    lef = os.path.join(lef_dir, master + ".lef")
    with open(lef) as handle:
        found = re.search(r"^MACRO " + re.escape(master) + r"\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(),
                          re.M | re.S)
    if found is None:
        sys.exit(f"respace_pins: FAIL no size of {master} in {lef}")
    width, height = float(found.group(1)), float(found.group(2))

    # The center band lies between the innermost rows, R0 rows stacked from
    # the north core edge and MX rows from the south one, as the floorplan
    # places them
    orientations = rows[2::3]
    north = orientations.count("R0")
    south = orientations.count("MX")
    if north + south != len(orientations) or not north or not south:
        sys.exit(f"respace_pins: FAIL macro rows of {path} are not R0 rows above MX rows")
    band_top = core[3] - north * height - (north - 1) * channel - margin
    band_bottom = core[1] + south * height + (south - 1) * channel + margin
    spine = (core[0] + width + margin, core[2] - width - margin)
    return {"die": die, "west": (band_bottom, band_top), "east": (band_bottom, band_top), "south": spine}


def main():
    parser = argparse.ArgumentParser(description="Writes the pin list of a design from another design's list: "
                                     "the same pins, edges, layers and order along each edge, with positions "
                                     "mapped from the old pin band onto the new one and kept on the track grid.")
    parser.add_argument("--pins", required=True, help="pin list to start from")
    parser.add_argument("--from-design", required=True, help="design settings of that list's outline")
    parser.add_argument("--to-design", required=True, help="design settings of the new outline")
    parser.add_argument("--lef-dir", required=True, help="folder of the SRAMs' LEFs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    old = read_design(arguments.from_design, arguments.lef_dir)
    new = read_design(arguments.to_design, arguments.lef_dir)
    with open(arguments.pins) as handle:
        pins = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    print(f"respace_pins: {len(pins)} pins from {arguments.pins}")

    # Map each edge's positions in order, on the edge's tracks and at least
    # the list's own pitch apart, and keep them inside the band
    placed = {}
    for side, (axis, track, pitch) in EDGES.items():
        edge = sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: float(pin[axis]))
        if not edge:
            continue
        old_low, old_high = old[side]
        low, high = new[side]
        scale = (high - low) / (old_high - old_low)
        wanted = [low + (float(pin[axis]) - old_low) * scale for pin in edge]
        first = math.ceil(low / track - 1e-9) * track
        last = math.floor(high / track + 1e-9) * track
        positions = []
        for value in wanted:
            value = round(value / track) * track
            if positions:
                value = max(value, positions[-1] + pitch)
            positions.append(max(value, first))
        for index in range(len(positions) - 1, -1, -1):
            limit = last if index == len(positions) - 1 else positions[index + 1] - pitch
            positions[index] = min(positions[index], limit)
        if positions[0] < first - 1e-6:
            sys.exit(f"respace_pins: FAIL {len(edge)} {side} pins do not fit between {low:.2f} and {high:.2f} um")
        for pin, position in zip(edge, positions):
            placed[pin["pin"]] = position
        print(f"respace_pins: {len(edge)} {side} pins from {positions[0]:.2f} to {positions[-1]:.2f} um "
              f"(band {low:.2f} to {high:.2f} um, scale {scale:.3f})")

    # Write the rows in the list's own order, each as far from its edge of
    # the new die as from the old one's
    shift = new["die"][2] - old["die"][2]
    with open(arguments.out, "w") as handle:
        handle.write(f"# Written by scripts/respace_pins.py from {arguments.pins} (make pin-list)\n")
        handle.write("side,pin,direction,layer,x_um,y_um\n")
        for pin in pins:
            side = pin["side"]
            if side == "west":
                x, y = float(pin["x_um"]), placed[pin["pin"]]
            elif side == "east":
                x, y = float(pin["x_um"]) + shift, placed[pin["pin"]]
            elif side == "south":
                x, y = placed[pin["pin"]], float(pin["y_um"])
            else:
                sys.exit(f"respace_pins: FAIL {pin['pin']} is on the {side} edge")
            handle.write(f"{side},{pin['pin']},{pin['direction']},{pin['layer']},{x:.3f},{y:.3f}\n")
    print(f"respace_pins: wrote {arguments.out}")


if __name__ == "__main__":
    main()
