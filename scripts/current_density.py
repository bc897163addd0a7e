# Supply grid current density

import argparse
import csv
import re
import sys
from pathlib import Path

from openroad import Design, Tech

VIA_BIN = 10000
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_limits(tech_lef):
    limits = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "DCCURRENTDENSITY" and layer is not None:
                match = re.fullmatch(r"DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;", " ".join(words))
                if not match:
                    sys.exit(f"current: FAIL cannot read the limit of {layer}: {line.strip()}")
                limits[layer] = float(match.group(1))
    if not limits:
        sys.exit(f"current: FAIL no DCCURRENTDENSITY in {tech_lef}")
    return limits


def placed_box(inst, box):
    # Only the orientations that rows and the floorplan use
    x, y = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient == "R0":
        return x + x0, y + y0, x + x1, y + y1
    if orient == "MX":
        return x + x0, y + height - y1, x + x1, y + height - y0
    if orient == "MY":
        return x + width - x1, y + y0, x + width - x0, y + y1
    if orient == "R180":
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    sys.exit(f"current: FAIL {inst.getName()} has orientation {orient}, which this check does not read")


def net_shapes(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"current: FAIL no net {net_name} in the layout")
    rects = {}
    vias = {}
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                cuts = sum(1 for box in via.getBoxes()
                           if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT")
                pair = frozenset((via.getBottomLayer().getName(), via.getTopLayer().getName()))
                key = (pair, (sbox.xMin() + sbox.xMax()) // 2 // VIA_BIN, (sbox.yMin() + sbox.yMax()) // 2 // VIA_BIN)
                vias.setdefault(key, []).append(((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), cuts))
            else:
                rects.setdefault(sbox.getTechLayer().getName(), []).append(
                    (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))

    # Add the SRAMs' supply pins, which carry current along their length
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.getMaster().isBlock():
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                    rects.setdefault(box.getTechLayer().getName(), []).append(placed_box(inst, box))
    return rects, vias


def width_of(segment, rects):
    x0, y0, x1, y1 = segment
    best = None
    for a, b, c, d in rects:
        if a <= min(x0, x1) and max(x0, x1) <= c and b <= min(y0, y1) and max(y0, y1) <= d:
            width = d - b if y0 == y1 else c - a
            best = width if best is None else max(best, width)
    return best


def cuts_of(bottom, top, points, vias, reach):
    # The solver's via nodes stand off the via itself, so take the nearest
    # via of the same pair of layers within reach of the segment
    x0 = min(x for x, _ in points) - reach
    y0 = min(y for _, y in points) - reach
    x1 = max(x for x, _ in points) + reach
    y1 = max(y for _, y in points) + reach
    best = None
    for cell_x in range(x0 // VIA_BIN, x1 // VIA_BIN + 1):
        for cell_y in range(y0 // VIA_BIN, y1 // VIA_BIN + 1):
            for box, cuts in vias.get((frozenset((bottom, top)), cell_x, cell_y), []):
                a, b, c, d = box
                gap = max(a - x1 + reach, x0 + reach - c, 0) + max(b - y1 + reach, y0 + reach - d, 0)
                if gap <= reach and (best is None or gap < best[0]):
                    best = (gap, cuts)
    return None if best is None else best[1]


def check_net(csv_path, block, limits, cut_between, dbu):
    net_name = csv_path.name.split(".")[0]
    rects, vias = net_shapes(block, net_name)
    worst = {}
    faults = []
    with open(csv_path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != HEADER:
            sys.exit(f"current: FAIL {csv_path} does not start with the expected header")
        count = 0
        pin_joins = 0
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                sys.exit(f"current: FAIL {csv_path} line {number} has {len(row)} fields")
            try:
                first = (row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                second = (row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                milliamps = abs(float(row[6])) * 1e3
            except ValueError:
                sys.exit(f"current: FAIL {csv_path} line {number} cannot be read: {','.join(row)}")
            count += 1
            if first[0] == second[0]:
                layer = first[0]
                width = width_of((first[1], first[2], second[1], second[2]), rects.get(layer, []))
                if width is None:
                    # A segment on no wire of the grid joins it to a cell's own supply pin. It is
                    # judged at the layer's minimum width, which is never wider than that pin.
                    width = block.getTech().findLayer(layer).getWidth()
                    pin_joins += 1
                density = milliamps / (width / dbu)
            else:
                layer = cut_between.get(frozenset((first[0], second[0])))
                if layer is None:
                    sys.exit(f"current: FAIL {net_name} line {number} joins {first[0]} and {second[0]}, "
                             "which no cut layer joins")
                cuts = cuts_of(first[0], second[0], [first[1:], second[1:]], vias, 5 * dbu)
                if cuts is None:
                    sys.exit(f"current: FAIL {net_name} via on line {number} matches no via of the layout")
                density = milliamps / cuts
            if layer not in limits:
                sys.exit(f"current: FAIL {layer} has no current limit in the technology LEF")
            if density > worst.get(layer, (0.0, 0))[0]:
                worst[layer] = (density, number)
            if density > limits[layer]:
                faults.append((net_name, layer, density, limits[layer], number))
    if count == 0:
        sys.exit(f"current: FAIL {csv_path} holds no segments")
    print(f"current: {net_name}, {pin_joins} segments into cell pins judged at minimum width", flush=True)
    return count, worst, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--currents", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    missing = [path for path in args.currents if not Path(path).is_file()]
    if missing:
        sys.exit(f"current: FAIL no current file {' '.join(missing)}; run the sign-off ir check first")

    limits = read_limits(args.lef[0])
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    print(f"current: reading {args.def_file}", flush=True)
    design.readDef(args.def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Cut layer between each pair of routing layers
    cut_between = {}
    layers = list(block.getTech().getLayers())
    for index, layer in enumerate(layers):
        if layer.getType() == "CUT" and 0 < index < len(layers) - 1:
            below = layer.getLowerLayer()
            above = layer.getUpperLayer()
            if below is not None and above is not None:
                cut_between[frozenset((below.getName(), above.getName()))] = layer.getName()

    all_faults = []
    with open(args.report, "w") as report:
        for path in args.currents:
            count, worst, faults = check_net(Path(path), block, limits, cut_between, dbu)
            all_faults += faults
            print(f"current: {Path(path).name}, {count} segments, {len(faults)} over their limit", flush=True)
            for layer, (density, number) in sorted(worst.items()):
                unit = "mA/cut" if block.getTech().findLayer(layer).getType() == "CUT" else "mA/um"
                line = (f"{Path(path).name.split('.')[0]} {layer} worst {density:.4g} {unit} "
                        f"limit {limits[layer]:g} ({100 * density / limits[layer]:.1f}%) line {number}")
                report.write(line + "\n")
                print(f"current: {line}", flush=True)
        for net_name, layer, density, limit, number in all_faults:
            report.write(f"fault {net_name} {layer} {density:.4g} over {limit:g} line {number}\n")

    if all_faults:
        print(f"current: FAIL {len(all_faults)} segments over the technology's DC current limit")
        sys.exit(1)
    print("current: every segment within the technology's DC current limit")


if __name__ == "__main__":
    main()
