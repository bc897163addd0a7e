# Placement map by unit group

import argparse
import re
import struct
import sys
import time
import zlib
from bisect import bisect_left, bisect_right
from pathlib import Path

from openroad import Design, Tech

# SRAM wrappers by what they hold: P matrix, history, then weights
SRAM_ROLES = ["pmat", "hist", "wgt"]

# First match wins, so the update sequencer's own units come before the
# sequencer itself. The SRAM wrappers are taken from the layout.
NAME_RULES = [
    (r"u_update_seq\.u_lane_array\.", "lanes"),
    (r"u_update_seq\.u_operand_xbar\.", "crossbar"),
    (r"u_update_seq\.u_sum_tree\.", "sum tree"),
    (r"u_update_seq\.u_reciprocal\.", "reciprocal"),
    (r"u_update_seq\.", "update control"),
    (None, "SRAM read"),
    (r"u_steering\.", "steering"),
    (r"u_beam_in\.", "beam input"),
    (r"u_clean_out\.", "clean output"),
    (r"u_beamlet_pipe\.", "beamlet"),
    (r"(u_reg_file|u_ahb_slave|u_ahb_bridge|u_reset_sync)\.", "registers and bus"),
    (r".*_sync\.", "registers and bus"),
]

GROUP_COLORS = {
    "lanes": (230, 25, 75),
    "crossbar": (60, 170, 75),
    "sum tree": (0, 110, 200),
    "reciprocal": (245, 130, 48),
    "update control": (145, 30, 180),
    "SRAM read": (0, 185, 205),
    "steering": (240, 50, 230),
    "beam input": (165, 205, 0),
    "clean output": (255, 140, 175),
    "beamlet": (0, 120, 120),
    "registers and bus": (155, 95, 30),
    "clock tree": (0, 0, 0),
    "tie": (130, 130, 0),
    "other": (255, 200, 0),
}
GROUPS = list(GROUP_COLORS)

# Filled from the layout's SRAMs by take_sram_wrappers
SRAM_WRAPPERS = []
NAME_PATTERNS = []
LABELS = []
LABEL_INDEX = {}

CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "A_BIST_CLK"}
SKIPPED_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP"}
METHODS = ["name", "clock tree", "tie", "backward", "forward", "other"]
EDGE_TOLERANCE_UM = 2.0

# Bitmap font, 5 x 7, one hex byte per row with bit 4 at the left. The
# letters with a descender are drawn two rows lower.
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f",
    "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "0f1111110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412",
    "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e",
    "p": "1e1111111e1010", "q": "0f1111110f0101", "r": "00001619101010", "s": "00000e100e011e",
    "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "111111110f010e",
    "z": "00001f0204081f",
    " ": "00000000000000", ".": "00000000000c0c", "_": "0000000000001f", "-": "0000001f000000",
    "/": "00010204081000", "(": "02040808080402", ")": "08040202020408", ":": "000c0c000c0c00",
    "%": "18190204081303",
}
DESCENDERS = "gpqy"


def fail(message):
    print(f"unit_map: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"unit_map: {message}", flush=True)


class Cell:
    __slots__ = ("name", "kind", "box", "area", "inputs", "clock_inputs", "outputs", "label", "method")

    def __init__(self, name, kind, box):
        self.name = name
        self.kind = kind
        self.box = box
        self.area = (box[2] - box[0]) * (box[3] - box[1])
        self.inputs = []
        self.clock_inputs = []
        self.outputs = []
        self.label = None
        self.method = None


def read_layout(lefs, def_file):
    for path in lefs + [def_file]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    tech = Tech()
    for lef in lefs:
        try:
            tech.readLef(lef)
        except RuntimeError:
            fail(f"cannot read the LEF file {lef}")
    design = Design(tech)
    progress(f"reading {def_file}")
    try:
        design.readDef(def_file)
    except RuntimeError:
        fail(f"cannot read the DEF file {def_file}")
    if design.getBlock() is None:
        fail(f"no design in {def_file}")
    return tech, design


def describe_master(master):
    pins = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()
            if mterm.getSigType() in ("SIGNAL", "CLOCK")}
    clocks = CLOCK_PINS & pins.keys()
    # A latch clocks on GATE, where a clock gate has CLK and takes GATE as
    # its enable
    if "GATE" in pins and "CLK" not in pins:
        clocks.add("GATE")
    if master.isBlock():
        return "macro", clocks
    if clocks:
        return "register", clocks
    if "INPUT" not in pins.values() and "OUTPUT" in pins.values():
        return "tie", clocks
    return "logic", clocks


def build_netlist(block):
    cells = []
    macros = []
    drivers = {}
    loads = {}
    masters = {}
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in SKIPPED_TYPES or master.getType().startswith("ENDCAP"):
            continue
        if master.getName() not in masters:
            masters[master.getName()] = describe_master(master)
        kind, clocks = masters[master.getName()]
        rect = inst.getBBox()
        box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        name = inst.getName().replace("\\", "")
        if kind == "macro":
            macros.append((name, box))
        elif not inst.isPlaced():
            unplaced.append(name)
        index = len(cells)
        cell = Cell(name, kind, box)
        cells.append(cell)

        # Record pins by direction, the clock pins apart
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            mterm = iterm.getMTerm()
            net_id = net.getId()
            direction = mterm.getIoType()
            if direction == "OUTPUT":
                cell.outputs.append(net_id)
                drivers.setdefault(net_id, []).append(index)
            elif direction == "INPUT":
                if mterm.getName() in clocks:
                    cell.clock_inputs.append(net_id)
                else:
                    cell.inputs.append(net_id)
                    loads.setdefault(net_id, []).append(index)
    return cells, macros, drivers, loads, unplaced


def wrapper_order(wrapper):
    found = re.fullmatch(r"u_([a-z_]*?)(\d*)", wrapper)
    role, number = (found.group(1), found.group(2)) if found else (wrapper, "")
    rank = SRAM_ROLES.index(role) if role in SRAM_ROLES else len(SRAM_ROLES)
    return rank, role, int(number) if number else -1, wrapper


def take_sram_wrappers(macros):
    # Name each SRAM by its wrapper, the first level of its instance name,
    # and give the wrappers' cells to SRAM read
    SRAM_WRAPPERS[:] = sorted({name.split(".")[0] for name, _ in macros}, key=wrapper_order)
    wrappers = "|".join(re.escape(wrapper) for wrapper in SRAM_WRAPPERS)
    NAME_PATTERNS[:] = [(re.compile(pattern if pattern else f"({wrappers})\\."), group) for pattern, group in NAME_RULES]

    # Labels in the order that breaks ties, one per SRAM under SRAM read
    LABELS[:] = []
    for group in GROUPS:
        LABELS.extend([(group, wrapper) for wrapper in SRAM_WRAPPERS] if group == "SRAM read" else [(group, None)])
    LABEL_INDEX.clear()
    LABEL_INDEX.update({label: index for index, label in enumerate(LABELS)})


def label_by_name(cells):
    count = 0
    for cell in cells:
        if cell.kind == "macro":
            continue
        for pattern, group in NAME_PATTERNS:
            if pattern.match(cell.name):
                wrapper = cell.name.split(".")[0] if group == "SRAM read" else None
                cell.label = LABEL_INDEX[(group, wrapper)]
                cell.method = "name"
                count += 1
                break
    return count


def label_ties(cells):
    count = 0
    for cell in cells:
        if cell.kind == "tie" and cell.label is None:
            cell.label = LABEL_INDEX[("tie", None)]
            cell.method = "tie"
            count += 1
    return count


def label_clock_tree(cells, drivers):
    # Walk back from every clock pin through logic, stopping at registers
    # and clock gates, SRAMs and ports
    label = LABEL_INDEX[("clock tree", None)]
    pending = [net for cell in cells for net in cell.clock_inputs]
    seen = set(pending)
    count = 0
    while pending:
        net = pending.pop()
        for index in drivers.get(net, []):
            cell = cells[index]
            if cell.kind != "logic" or cell.label is not None:
                continue
            cell.label = label
            cell.method = "clock tree"
            count += 1
            for source in cell.inputs:
                if source not in seen:
                    seen.add(source)
                    pending.append(source)
    return count


def spread_labels(cells, seeds, neighbours, method):
    # Breadth first, so a cell takes the nearest source's label, and the
    # frontier keeps the seeds' order, which breaks ties by group
    frontier = seeds
    count = 0
    while frontier:
        reached = []
        for index in frontier:
            label = cells[index].label
            for other in neighbours(index):
                cell = cells[other]
                if cell.label is not None or cell.kind == "macro":
                    continue
                cell.label = label
                cell.method = method
                count += 1
                if cell.kind == "logic":
                    reached.append(other)
        frontier = reached
    return count


def label_cells(cells, drivers, loads):
    counts = dict.fromkeys(METHODS, 0)
    counts["name"] = label_by_name(cells)
    counts["tie"] = label_ties(cells)
    counts["clock tree"] = label_clock_tree(cells, drivers)

    # Spread back from the named cells through the logic cone at their inputs
    def seed_order(indices):
        return sorted(indices, key=lambda index: (cells[index].label, cells[index].name))

    named = seed_order(index for index, cell in enumerate(cells) if cell.method == "name")
    counts["backward"] = spread_labels(
        cells, named, lambda index: (d for net in cells[index].inputs for d in drivers.get(net, [])), "backward")

    # Spread forward from the labelled registers and logic into what no
    # register reached, such as the drivers of ports and SRAM inputs
    sources = seed_order(index for index, cell in enumerate(cells) if cell.method in ("name", "backward"))
    counts["forward"] = spread_labels(
        cells, sources, lambda index: (l for net in cells[index].outputs for l in loads.get(net, [])), "forward")

    other = LABEL_INDEX[("other", None)]
    for cell in cells:
        if cell.kind != "macro" and cell.label is None:
            cell.label = other
            cell.method = "other"
            counts["other"] += 1
    return counts


def merge_edges(values, low, high, tolerance):
    edges = [low]
    for value in sorted(values):
        if low + tolerance < value < high - tolerance and value - edges[-1] > tolerance:
            edges.append(value)
    edges.append(high)
    return edges


def column_names(count):
    if count == 1:
        return ["full width"]
    middles = ["middle"] if count == 3 else [f"middle {number}" for number in range(1, count - 1)]
    return ["west"] + middles + ["east"]


def floorplan_regions(core, macros, tolerance):
    x0, y0, x1, y1 = core
    y_edges = merge_edges([value for _, box in macros for value in (box[1], box[3])], y0, y1, tolerance)
    x_edges = merge_edges([value for _, box in macros for value in (box[0], box[2])], x0, x1, tolerance)

    # Name each band after its SRAMs, or as a channel north or south of the
    # core's middle
    middle = (y0 + y1) / 2
    bands = []
    for low, high in zip(y_edges, y_edges[1:]):
        inside = sorted((box[0], name.split(".")[0].removeprefix("u_")) for name, box in macros
                        if min(box[3], high) - max(box[1], low) > tolerance)
        if inside:
            bands.append(["/".join(short for _, short in inside) + " row", low, high])
        elif low <= middle < high:
            bands.append(["center", low, high])
        else:
            bands.append(["north channel" if low > middle else "south channel", low, high])
    for side in ("north channel", "south channel"):
        same = [band for band in reversed(bands) if band[0] == side]
        if len(same) > 1:
            for number, band in enumerate(same, start=1):
                band[0] = f"{side} {number}"
    columns = [[name, low, high] for name, (low, high)
               in zip(column_names(len(x_edges) - 1), zip(x_edges, x_edges[1:]))]
    return bands, columns


def grid_regions(core, column_count, row_count):
    x0, y0, x1, y1 = core
    x_edges = [x0 + (x1 - x0) * number // column_count for number in range(column_count + 1)]
    y_edges = [y0 + (y1 - y0) * number // row_count for number in range(row_count + 1)]
    bands = [[f"row {row_count - number}", low, high] for number, (low, high) in enumerate(zip(y_edges, y_edges[1:]))]
    columns = [[f"column {number + 1}", low, high] for number, (low, high) in enumerate(zip(x_edges, x_edges[1:]))]
    return bands, columns


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def fill_regions(cells, macros, bands, columns):
    y_edges = [band[1] for band in bands] + [bands[-1][2]]
    x_edges = [column[1] for column in columns] + [columns[-1][2]]
    regions = {}
    for band_index, (_, y0, y1) in enumerate(bands):
        for column_index, (_, x0, x1) in enumerate(columns):
            box = (x0, y0, x1, y1)
            free = (x1 - x0) * (y1 - y0) - sum(overlap(box, macro) for _, macro in macros)
            regions[band_index, column_index] = {"box": box, "free": free, "area": 0, "count": 0, "groups": {}}

    def locate(edges, value):
        return min(max(bisect_right(edges, value) - 1, 0), len(edges) - 2)

    def span(edges, low, high):
        first = locate(edges, low)
        last = min(bisect_left(edges, high) - 1, len(edges) - 2)
        return range(first, max(first, last) + 1)

    # Count each cell where its center is, and share its area by overlap
    for cell in cells:
        if cell.kind == "macro":
            continue
        x0, y0, x1, y1 = cell.box
        band_span = span(y_edges, y0, y1)
        column_span = span(x_edges, x0, x1)
        for band_index in band_span:
            for column_index in column_span:
                region = regions[band_index, column_index]
                region["area"] += overlap(cell.box, region["box"])
        region = regions[locate(y_edges, (y0 + y1) / 2), locate(x_edges, (x0 + x1) / 2)]
        region["count"] += 1
        group = LABELS[cell.label][0]
        region["groups"][group] = region["groups"].get(group, 0) + 1
    return regions


def table(headers, rows, numeric):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]

    def line(row):
        fields = [str(value).rjust(width) if index in numeric else str(value).ljust(width)
                  for index, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(fields).rstrip()

    return [line(headers), line(["-" * width for width in widths])] + [line(row) for row in rows]


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def group_rows(cells, dbu):
    total = sum(cell.area for cell in cells if cell.kind != "macro")
    members = {}
    for cell in cells:
        if cell.kind != "macro":
            group, wrapper = LABELS[cell.label]
            members.setdefault((group, None), []).append(cell)
            if wrapper is not None:
                members.setdefault((group, wrapper), []).append(cell)

    def row(title, chosen):
        area = sum(cell.area for cell in chosen)
        if not chosen:
            return [title, "0", "0", "0.0", "-", "-", "-", "-"]
        x_values = sorted((cell.box[0] + cell.box[2]) / 2 / dbu for cell in chosen)
        y_values = sorted((cell.box[1] + cell.box[3]) / 2 / dbu for cell in chosen)
        center_x = sum((cell.box[0] + cell.box[2]) / 2 * cell.area for cell in chosen) / area / dbu
        center_y = sum((cell.box[1] + cell.box[3]) / 2 * cell.area for cell in chosen) / area / dbu
        return [title, f"{len(chosen):,}", f"{area / dbu / dbu:,.0f}", f"{100 * area / total:.1f}",
                f"{center_x:.0f}", f"{center_y:.0f}",
                f"{percentile(x_values, 0.1):.0f}-{percentile(x_values, 0.9):.0f}",
                f"{percentile(y_values, 0.1):.0f}-{percentile(y_values, 0.9):.0f}"]

    rows = []
    for group in GROUPS:
        rows.append(row(group, members.get((group, None), [])))
        if group == "SRAM read":
            rows += [row(f"  {wrapper}", members.get((group, wrapper), [])) for wrapper in SRAM_WRAPPERS]
    count = sum(1 for cell in cells if cell.kind != "macro")
    rows.append(["total", f"{count:,}", f"{total / dbu / dbu:,.0f}", "100.0", "", "", "", ""])
    return rows


def write_report(path, def_file, block, cells, macros, counts, bands, columns, regions, grid):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    lines = [f"Unit map of {block.getName()} from {def_file}", ""]
    lines.append(f"Die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, core ({core.xMin() / dbu:.2f}, "
                 f"{core.yMin() / dbu:.2f}) to ({core.xMax() / dbu:.2f}, {core.yMax() / dbu:.2f}) um, "
                 f"{len(macros)} SRAMs, {sum(1 for cell in cells if cell.kind != 'macro'):,} standard cells "
                 "(fill, tap and antenna cells left out).")
    lines += ["", "Labels by method", ""]
    lines += table(["method", "cells"], [[method, f"{counts[method]:,}"] for method in METHODS], {1})

    lines += ["", "Groups (centroid of cell area, span of the middle 80% of cell centers)", ""]
    lines += table(["group", "cells", "area um2", "share %", "x um", "y um", "x span um", "y span um"],
                   group_rows(cells, dbu), {1, 2, 3, 4, 5, 6, 7})

    if grid:
        title = f"Regions of a {grid[0]} x {grid[1]} grid over the core, rows north to south"
    else:
        title = "Regions of the floorplan, bands north to south split at the SRAM edges"
    lines += ["", title, "(area without the SRAMs, cells counted by center, cell area shared by overlap)", ""]
    rows = []
    for band_index in reversed(range(len(bands))):
        band, y0, y1 = bands[band_index]
        for column_index, (column, x0, x1) in enumerate(columns):
            region = regions[band_index, column_index]
            free = region["free"] / dbu / dbu
            used = region["area"] / dbu / dbu
            top = sorted(region["groups"].items(), key=lambda item: (-item[1], GROUPS.index(item[0])))[:3]
            rows.append([band, column, f"{x0 / dbu:.1f}-{x1 / dbu:.1f}", f"{y0 / dbu:.1f}-{y1 / dbu:.1f}",
                         f"{free:,.0f}", f"{used:,.0f}", f"{100 * used / free:.1f}" if free >= 1 else "-",
                         f"{region['count']:,}", ", ".join(f"{group} {count}" for group, count in top)])
    free = sum(region["free"] for region in regions.values()) / dbu / dbu
    used = sum(region["area"] for region in regions.values()) / dbu / dbu
    count = sum(region["count"] for region in regions.values())
    rows.append(["core", "", "", "", f"{free:,.0f}", f"{used:,.0f}", f"{100 * used / free:.1f}", f"{count:,}", ""])
    lines += table(["band", "column", "x um", "y um", "free um2", "cells um2", "util %", "cells", "top groups"],
                   rows, {4, 5, 6, 7})

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return rows


class Canvas:
    def __init__(self, width, height, color):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(color) * (width * height))

    def fill(self, x0, y0, x1, y1, color):
        x0, x1 = max(0, x0), min(self.width, x1)
        y0, y1 = max(0, y0), min(self.height, y1)
        if x0 >= x1 or y0 >= y1:
            return
        span = bytes(color) * (x1 - x0)
        for row in range(y0, y1):
            start = (row * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x0, y0, x1, y1, color, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, color)
        self.fill(x0, y1 - thickness, x1, y1, color)
        self.fill(x0, y0, x0 + thickness, y1, color)
        self.fill(x1 - thickness, y0, x1, y1, color)

    def text(self, x, y, words, color, scale=2):
        for char in words:
            rows = FONT.get(char, FONT[" "])
            top = y + 2 * scale if char in DESCENDERS else y
            for row in range(7):
                bits = int(rows[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, top + row * scale,
                                  x + (column + 1) * scale, top + (row + 1) * scale, color)
            x += 6 * scale
        return x

    def write(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_picture(path, def_file, block, cells, macros, bands, columns, width=1200):
    die = block.getDieArea()
    margin = 10
    title_height = 30
    scale = (width - 2 * margin) / die.dx()
    die_height = round(die.dy() * scale)
    legend_columns = 4
    legend_rows = -(-len(GROUPS) // legend_columns)
    height = title_height + die_height + 2 * margin + legend_rows * 24 + 10
    canvas = Canvas(width, height, (255, 255, 255))

    def to_x(value):
        return margin + round((value - die.xMin()) * scale)

    def to_y(value):
        return title_height + margin + round((die.yMax() - value) * scale)

    counts = {group: 0 for group in GROUPS}
    for cell in cells:
        if cell.kind != "macro":
            counts[LABELS[cell.label][0]] += 1
    canvas.text(margin, 8, f"{block.getName()}  {Path(def_file).name}  "
                f"{sum(counts.values())} cells by unit group", (0, 0, 0))

    # Draw the core, then the SRAMs with their names
    core = block.getCoreArea()
    canvas.fill(to_x(core.xMin()), to_y(core.yMax()), to_x(core.xMax()), to_y(core.yMin()), (238, 238, 238))
    for name, (x0, y0, x1, y1) in macros:
        canvas.fill(to_x(x0), to_y(y1), to_x(x1), to_y(y0), (180, 180, 180))
        canvas.frame(to_x(x0), to_y(y1), to_x(x1), to_y(y0), (110, 110, 110))
        label = name.split(".")[0]
        canvas.text((to_x(x0) + to_x(x1)) // 2 - 6 * len(label), (to_y(y0) + to_y(y1)) // 2 - 7,
                    label, (60, 60, 60))

    # Draw the largest groups first so the small ones stay visible
    order = sorted(GROUPS, key=lambda group: -counts[group])
    for group in order:
        color = GROUP_COLORS[group]
        for cell in cells:
            if cell.kind == "macro" or LABELS[cell.label][0] != group:
                continue
            x0, y0, x1, y1 = cell.box
            left, top = to_x(x0), to_y(y1)
            canvas.fill(left, top, max(to_x(x1), left + 1), max(to_y(y0), top + 1), color)

    # Mark the region edges with dashes
    for _, low, high in columns:
        for value in (low, high):
            for y in range(to_y(core.yMax()), to_y(core.yMin()), 8):
                canvas.fill(to_x(value), y, to_x(value) + 1, y + 4, (60, 60, 60))
    for _, low, high in bands:
        for value in (low, high):
            for x in range(to_x(core.xMin()), to_x(core.xMax()), 8):
                canvas.fill(x, to_y(value), x + 4, to_y(value) + 1, (60, 60, 60))
    canvas.frame(to_x(die.xMin()), to_y(die.yMax()), to_x(die.xMax()), to_y(die.yMin()), (0, 0, 0), 2)

    # Add the legend below the die
    top = title_height + die_height + 2 * margin
    column_width = (width - 2 * margin) // legend_columns
    for number, group in enumerate(GROUPS):
        x = margin + (number // legend_rows) * column_width
        y = top + (number % legend_rows) * 24
        canvas.fill(x, y, x + 14, y + 14, GROUP_COLORS[group])
        canvas.text(x + 22, y, f"{group} {counts[group]}", (0, 0, 0))
    canvas.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--grid", nargs=2, type=int, metavar=("COLUMNS", "ROWS"))
    args = parser.parse_args()
    if args.grid and min(args.grid) < 1:
        fail(f"the grid needs at least one column and one row, not {args.grid[0]} x {args.grid[1]}")
    start = time.time()

    # Hold on to the technology and the design, since freeing either one
    # frees the database under the block
    tech, design = read_layout(args.lef, args.def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells, macros, drivers, loads, unplaced = build_netlist(block)
    standard = sum(1 for cell in cells if cell.kind != "macro")
    progress(f"{standard} standard cells, {len(macros)} SRAMs, {len(drivers)} driven nets")

    # Refuse a layout that says nothing about placement, with every reason
    faults = []
    if standard == 0:
        faults.append(f"no standard cells in {args.def_file}")
    if unplaced:
        faults.append(f"{len(unplaced)} of {standard} standard cells are not placed, "
                      f"for example {', '.join(unplaced[:3])}")
    if not macros:
        faults.append(f"no SRAM in {args.def_file}, so the floorplan's regions are unknown")
    for fault in faults:
        print(f"unit_map: FAIL {fault}", flush=True)
    if faults:
        sys.exit(1)

    take_sram_wrappers(macros)
    progress(f"SRAM wrappers {', '.join(SRAM_WRAPPERS)}")
    counts = label_cells(cells, drivers, loads)
    progress("labels " + ", ".join(f"{method} {counts[method]}" for method in METHODS))

    core_rect = block.getCoreArea()
    core = (core_rect.xMin(), core_rect.yMin(), core_rect.xMax(), core_rect.yMax())
    if core[2] <= core[0] or core[3] <= core[1]:
        fail(f"no core area in {args.def_file}")
    if args.grid:
        bands, columns = grid_regions(core, *args.grid)
    else:
        bands, columns = floorplan_regions(core, macros, EDGE_TOLERANCE_UM * dbu)
    regions = fill_regions(cells, macros, bands, columns)
    progress(f"{len(bands)} bands by {len(columns)} columns")

    rows = write_report(args.report, args.def_file, block, cells, macros, counts, bands, columns, regions, args.grid)
    progress(f"report {args.report}")
    busiest = sorted((row for row in rows[:-1] if row[6] != "-"), key=lambda row: -float(row[6]))[:3]
    for row in busiest:
        progress(f"{row[0]} {row[1]} at {row[6]}% with {row[7]} cells, mostly {row[8]}")

    draw_picture(args.picture, args.def_file, block, cells, macros, bands, columns)
    progress(f"picture {args.picture}")
    progress(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
