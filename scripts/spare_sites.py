#!/usr/bin/env python3
# Sites and cell places of the spare cell groups

import argparse
import fnmatch
import re
import sys

import numpy


def read_settings(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)[ \t]*$", text, re.M):
            found[match.group(1)] = match.group(2).strip("{}")
    return found


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_design(path, macro_master):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Rows, which beside an SRAM come in pieces
    rows = {}
    site_width = None
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(match.group(k)) for k in range(1, 5))
        rows.setdefault(round(y / units, 3), []).append((x / units, (x + count * step) / units))
        site_width = step / units
    if not rows:
        sys.exit(f"spare_sites: FAIL no rows in {path}")
    row_ys = sorted(rows)
    row_height = row_ys[1] - row_ys[0]
    core = (min(span[0] for spans in rows.values() for span in spans), row_ys[0],
            max(span[1] for spans in rows.values() for span in spans), row_ys[-1] + row_height)

    # SRAMs by their master, fences, placement blockages
    components = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    macros = [(int(match.group(1)) / units, int(match.group(2)) / units) for match in
              re.finditer(r"-\s+\S+\s+" + re.escape(macro_master) + r"\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)",
                          components, re.S)]
    regions = []
    section = text[text.find("\nREGIONS"):text.find("END REGIONS")] if "\nREGIONS" in text else ""
    for match in re.finditer(r"-\s+(\S+)\s+\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        regions.append((match.group(1), tuple(int(match.group(k)) / units for k in range(2, 6))))
    blockages = []
    section = text[text.find("\nBLOCKAGES"):text.find("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        blockages.append(tuple(int(match.group(k)) / units for k in range(1, 5)))

    # Vertical top straps, whose supply stacks reach down to every rail
    straps = []
    section = text[text.find("\nSPECIALNETS"):text.find("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        width, x0, y0, x1, y1 = (int(match.group(k)) for k in range(1, 6))
        if x0 == x1 and y0 != y1:
            straps.append(((x0 - width / 2) / units, (x0 + width / 2) / units))
    return core, rows, row_height, site_width, macros, regions, blockages, sorted(set(straps))


def inside(xs, ys, box):
    return (xs >= box[0]) & (xs <= box[2]) & (ys >= box[1]) & (ys <= box[3])


def distances(xs, ys, sites_x, sites_y):
    return numpy.abs(xs[:, None] - sites_x[None, :]) + numpy.abs(ys[:, None] - sites_y[None, :])


# Pack a row's cells from a left edge, each past any supply stack that it
# would cover, and give back each cell's left edge and the row's end
def pack_row(left, widths, stacks, site_width, origin):
    lefts = []
    for width in widths:
        for low, high in stacks:
            if left < high - 1e-6 and left + width > low + 1e-6:
                left = origin + numpy.ceil((high - origin) / site_width - 1e-6) * site_width
        lefts.append(left)
        left += width
    return lefts, left


# Pack both rows about a column, each with the shift that centers it best
def pack_group(middle, layout, stacks, site_width, origin):
    placed = []
    for cells in layout:
        widths = [width + 2 * padded * site_width for kind, width, padded in cells]
        start = origin + round((middle - sum(widths) / 2 - origin) / site_width) * site_width
        best = None
        for shift in range(-40, 41):
            lefts, right = pack_row(start + shift * site_width, widths, stacks, site_width, origin)
            offset = abs((lefts[0] + right) / 2 - middle)
            if best is None or offset < best[0] - 1e-9:
                best = (offset, lefts)
        placed.append([(kind, left + padded * site_width, width)
                       for (kind, width, padded), left in zip(cells, best[1])])
    low = min(left for row in placed for kind, left, width in row)
    high = max(left + width for row in placed for kind, left, width in row)
    return placed, low, high


# Drop every group whose points the others cover
def prune(sites, demand_x, demand_y, centers_x, centers_y, reach):
    reached = distances(demand_x, demand_y, centers_x[sites], centers_y[sites]) <= reach
    holders = reached.sum(axis=1)
    for position in sorted(range(len(sites)), key=lambda k: reached[:, k].sum()):
        if (holders[reached[:, position]] >= 2).all():
            holders -= reached[:, position]
            reached[:, position] = False
    return [site for position, site in enumerate(sites) if reached[:, position].any()]


# Of the sites that reach every given point, pick one that reaches most.
# Under the Manhattan distance a site reaches a set of points when its
# x + y and x - y lie within reach of both ends of theirs.
def covering_site(points_x, points_y, centers_x, centers_y, weight_x, weight_y, reach):
    point_sum = points_x + points_y
    point_difference = points_x - points_y
    center_sum = centers_x + centers_y
    center_difference = centers_x - centers_y
    fits = numpy.flatnonzero((center_sum >= point_sum.max() - reach) & (center_sum <= point_sum.min() + reach) &
                             (center_difference >= point_difference.max() - reach) &
                             (center_difference <= point_difference.min() + reach))
    if len(fits) == 0:
        return None
    if len(fits) > 400:
        fits = fits[::len(fits) // 400 + 1]
    if len(weight_x) == 0:
        return int(fits[0])
    reached = (distances(weight_x, weight_y, centers_x[fits], centers_y[fits]) <= reach).sum(axis=0)
    return int(fits[reached.argmax()])


# Replace two groups by one wherever a single site reaches every point
# that only those two reached
def merge_pairs(sites, demand_x, demand_y, centers_x, centers_y, reach):
    sites = list(sites)
    merged = True
    while merged:
        merged = False
        reached = distances(demand_x, demand_y, centers_x[sites], centers_y[sites]) <= reach
        holders = reached.sum(axis=1)
        for first in range(len(sites)):
            for second in range(first + 1, len(sites)):
                gap = abs(centers_x[sites[first]] - centers_x[sites[second]]) + \
                    abs(centers_y[sites[first]] - centers_y[sites[second]])
                if gap > 2 * reach:
                    continue
                alone = holders - reached[:, first] - reached[:, second] == 0
                if not alone.any():
                    continue
                choice = covering_site(demand_x[alone], demand_y[alone], centers_x, centers_y,
                                       demand_x, demand_y, reach)
                if choice is None:
                    continue
                sites = [site for position, site in enumerate(sites) if position not in (first, second)] + [choice]
                merged = True
                break
            if merged:
                break
    return sites


# Move each group, within what it alone reaches, to where it also reaches
# the most points that one other group alone reaches, then prune and merge
def relocate(sites, demand_x, demand_y, centers_x, centers_y, reach):
    sites = list(sites)
    for sweep in range(3):
        reached = distances(demand_x, demand_y, centers_x[sites], centers_y[sites]) <= reach
        holders = reached.sum(axis=1)
        for position in range(len(sites)):
            own = reached[:, position] & (holders == 1)
            if not own.any():
                continue
            single = (holders - reached[:, position]) == 1
            choice = covering_site(demand_x[own], demand_y[own], centers_x, centers_y,
                                   demand_x[single], demand_y[single], reach)
            column = numpy.abs(demand_x - centers_x[choice]) + numpy.abs(demand_y - centers_y[choice]) <= reach
            holders = holders - reached[:, position] + column
            reached[:, position] = column
            sites[position] = choice
        sites = merge_pairs(prune(sites, demand_x, demand_y, centers_x, centers_y, reach),
                            demand_x, demand_y, centers_x, centers_y, reach)
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the floorplan with its power grid")
    parser.add_argument("--settings", action="append", required=True,
                        help="the flow's settings and the design's own, in that order")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--step", type=float, default=10.0, help="grid of the covered points in um")
    parser.add_argument("--out", required=True, help="Tcl file of the plan")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    try:
        macro_master = settings["macro_master"]
        halo = float(settings["macro_halo"])
        reach = float(settings["spare_reach"])
        forbidden_fences = settings["spare_forbidden_fences"].split()
        steps = int(settings["spare_lattice_steps"])
        rows_of_kinds = [settings["spare_lower_row"].split(), settings["spare_upper_row"].split()]
    except KeyError as missing:
        sys.exit(f"spare_sites: FAIL no {missing} in {' '.join(args.settings)}")
    sizes = read_lef_sizes(args.lef)
    layout = []
    for words in rows_of_kinds:
        cells = []
        for kind, master, padded in zip(words[0::3], words[1::3], words[2::3]):
            if master not in sizes:
                sys.exit(f"spare_sites: FAIL no size of {master} in the LEFs")
            cells.append((kind, sizes[master][0], int(padded)))
        layout.append(cells)
    if macro_master not in sizes:
        sys.exit(f"spare_sites: FAIL no size of {macro_master} in the LEFs")
    macro_width, macro_height = sizes[macro_master]

    core, rows, row_height, site_width, macros, regions, blockages, straps = read_design(args.def_path, macro_master)
    if not macros or not straps:
        sys.exit(f"spare_sites: FAIL no {macro_master} or no vertical top straps in {args.def_path}")
    print(f"spare_sites: core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}, {len(macros)} SRAMs, "
          f"{len(regions)} fences, {len(blockages)} placement blockages, {len(straps)} top straps")

    # SRAMs with their halos, and the channels between stacked SRAMs
    srams = [(x - halo, y - halo, x + macro_width + halo, y + macro_height + halo) for x, y in macros]
    channels = []
    for lower in macros:
        for upper in macros:
            overlap = min(lower[0], upper[0]) + macro_width - max(lower[0], upper[0])
            gap = upper[1] - (lower[1] + macro_height)
            if overlap > 0 and 0 < gap < macro_height:
                channels.append((max(core[0], min(lower[0], upper[0]) - halo), lower[1] + macro_height,
                                 min(core[2], max(lower[0], upper[0]) + macro_width + halo), upper[1]))
    print(f"spare_sites: {len(channels)} channels between stacked SRAMs")

    # Points to cover: the standard-cell area outside the channels
    half = args.step / 2
    grid_x, grid_y = numpy.meshgrid(numpy.arange(core[0] + half, core[2], args.step),
                                    numpy.arange(core[1] + half, core[3], args.step))
    grid_x = grid_x.ravel()
    grid_y = grid_y.ravel()
    covered_area = numpy.ones(grid_x.shape, bool)
    for box in srams + channels:
        covered_area &= ~inside(grid_x, grid_y, box)
    demand_x, demand_y = grid_x[covered_area], grid_y[covered_area]

    # Pack a group about each column of the grid, clear of the supply stacks
    stacks = [(low - site_width, high + site_width) for low, high in straps]
    columns = {}
    for x in numpy.unique(numpy.round(grid_x, 3)):
        columns[x] = pack_group(x, layout, stacks, site_width, core[0])

    # Sites lie on row boundaries, where a group's two rows meet; a group
    # keeps out of the SRAMs, channels, port fences and blockages, lies in
    # another fence wholly or not at all, and needs both rows under it
    candidates = []
    forbidden = [box for name, box in regions if any(fnmatch.fnmatch(name, pattern) for pattern in forbidden_fences)]
    shared = [box for name, box in regions if box not in forbidden]
    for x, (placed, low, high) in columns.items():
        for boundary in numpy.arange(core[1] + row_height, core[3] - row_height / 2, row_height):
            box = (low, boundary - row_height, high, boundary + row_height)
            if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in srams + channels + forbidden + blockages):
                continue
            if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] and
                   not (other[0] <= box[0] and box[2] <= other[2] and other[1] <= box[1] and box[3] <= other[3])
                   for other in shared):
                continue
            under = [rows.get(round(boundary - row_height, 3), []), rows.get(round(boundary, 3), [])]
            if not all(any(start <= low and high <= end for start, end in spans) for spans in under):
                continue
            candidates.append((x, boundary, (low + high) / 2))
    site_x = numpy.array([entry[0] for entry in candidates])
    site_y = numpy.array([entry[1] for entry in candidates])
    centers_x = numpy.array([entry[2] for entry in candidates])
    centers_y = site_y
    print(f"spare_sites: {len(demand_x)} points to cover, {len(candidates)} sites where a group may stand")

    # Checkerboard lattice at each offset, steps of them over a reach, then
    # groups for what it leaves
    results = []
    for offset_x in numpy.arange(0, 2 * reach, reach / steps):
        for offset_y in numpy.arange(0, reach, reach / steps):
            sites = []
            row = 0
            y = core[1] + offset_y - reach
            while y < core[3] + reach:
                x = core[0] + offset_x - 2 * reach + (reach if row % 2 else 0)
                while x < core[2] + 2 * reach:
                    gap = numpy.abs(centers_x - x) + numpy.abs(centers_y - y)
                    nearest = int(gap.argmin())
                    if gap[nearest] <= reach / 2 and nearest not in sites:
                        sites.append(nearest)
                    x += 2 * reach
                y += reach
                row += 1
            on_lattice = len(sites)
            uncovered = distances(demand_x, demand_y, centers_x[sites], centers_y[sites]).min(axis=1) > reach \
                if sites else numpy.ones(demand_x.shape, bool)
            while uncovered.any():
                gain = (distances(demand_x[uncovered], demand_y[uncovered], centers_x, centers_y) <= reach).sum(axis=0)
                choice = int(gain.argmax())
                if gain[choice] == 0:
                    sys.exit(f"spare_sites: FAIL {int(uncovered.sum())} points lie beyond reach of every site")
                sites.append(choice)
                uncovered &= numpy.abs(demand_x - centers_x[choice]) + numpy.abs(demand_y - centers_y[choice]) > reach
            sites = merge_pairs(prune(sites, demand_x, demand_y, centers_x, centers_y, reach),
                                demand_x, demand_y, centers_x, centers_y, reach)
            results.append((len(sites), on_lattice, offset_x, offset_y, sites))

    # Improve the best few by moving groups
    results.sort(key=lambda entry: entry[0])
    best = None
    for count, on_lattice, offset_x, offset_y, sites in results[:4]:
        sites = relocate(sites, demand_x, demand_y, centers_x, centers_y, reach)
        if best is None or len(sites) < len(best[0]):
            best = (sites, on_lattice, offset_x, offset_y)
    sites, on_lattice, offset_x, offset_y = best

    order = sorted(sites, key=lambda index: (site_y[index], site_x[index]))
    worst = distances(demand_x, demand_y, centers_x[order], centers_y[order]).min(axis=1).max()
    largest_shift = max(abs(centers_x[index] - site_x[index]) for index in order)
    print(f"spare_sites: {len(order)} groups (best lattice at offset {offset_x:.0f} {offset_y:.0f} um with "
          f"{on_lattice} on it), farthest point {worst:.1f} um from a group's center, "
          f"centers at most {largest_shift:.2f} um off their columns")
    with open(args.out, "w") as handle:
        handle.write("# Spare groups, written by scripts/spare_sites.py: for each group the\n")
        handle.write("# boundary between its two rows and the left edge of each cell, in um\n")
        handle.write("set spare_plan {\n")
        for index in order:
            placed = columns[site_x[index]][0]
            cells = " ".join(f"{kind} {left:.2f}" for row in placed for kind, left, width in row)
            handle.write(f"    {{{site_y[index]:.2f} {{{cells}}}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
