# Manufacturability rules report

import argparse
import fnmatch
import re
import sys

import odb
from openroad import Design, Tech

PIN_ACCESS_UM = 2.0
LOW_LAYERS = ("Metal1", "Metal2", "Metal3")


def read_tcl_settings(paths, names):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (.*)$", line.strip())
                if not match or match.group(1) not in names:
                    continue
                value = match.group(2).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                values[match.group(1)] = value
    missing = sorted(set(names) - set(values))
    if missing:
        sys.exit(f"rules: FAIL settings without {', '.join(missing)}")
    return values


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        boxes.append((box.getTechLayer().getName(),
                      x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return boxes


def wire_boxes(net):
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    yield from via_boxes_at(via, shape.getBox())
                else:
                    yield (shape.getTechLayer().getName(),
                           shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                yield from via_boxes(via, x, y)
            else:
                yield (sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())


def via_boxes_at(via, bbox):
    boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for box in via.getBoxes()]
    x0 = min(box[1] for box in boxes)
    y0 = min(box[2] for box in boxes)
    dx = bbox.xMin() - x0
    dy = bbox.yMin() - y0
    return [(layer, a + dx, b + dy, c + dx, d + dy) for layer, a, b, c, d in boxes]


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        rect = iterm.getBBox()
        boxes.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def is_repeater(master):
    inputs = outputs = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT":
            inputs += 1
        elif mterm.getIoType() == "OUTPUT":
            outputs += 1
    return inputs == 1 and outputs == 1


def uncovered_length(shape, boxes):
    x0, y0, x1, y1 = shape
    along_x = x1 - x0 >= y1 - y0
    start, end = (x0, x1) if along_x else (y0, y1)
    covered = []
    for a, b, c, d in boxes:
        if along_x and b <= y0 and y1 <= d and a < x1 and c > x0:
            covered.append((max(a, x0), min(c, x1)))
        elif not along_x and a <= x0 and x1 <= c and b < y1 and d > y0:
            covered.append((max(b, y0), min(d, y1)))
    length = 0
    position = start
    for low, high in sorted(covered):
        if low > position:
            length += low - position
        position = max(position, high)
    return length + max(0, end - position)


# Judge every clock net that drives a tree buffer, whatever else it drives
def trunk_faults(block, dbu):
    reach = round(PIN_ACCESS_UM * dbu)
    trunk_nets = 0
    mixed_nets = 0
    faults = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
        if not any(is_repeater(iterm.getInst().getMaster()) for iterm in loads):
            continue
        trunk_nets += 1
        if not all(is_repeater(iterm.getInst().getMaster()) for iterm in loads):
            mixed_nets += 1
        access = [(x0 - reach, y0 - reach, x1 + reach, y1 + reach) for x0, y0, x1, y1 in pin_boxes(net)]
        for layer, x0, y0, x1, y1 in wire_boxes(net):
            if layer not in LOW_LAYERS:
                continue
            beyond = uncovered_length((x0, y0, x1, y1), access)
            if beyond > 0:
                faults.append((net.getName(), layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu, beyond / dbu))
    return trunk_nets, mixed_nets, faults


def padding_faults(block, padding_masters, fill_patterns, sites):
    rows = {}
    site_width = None
    for row in block.getRows():
        site_width = row.getSite().getWidth()
        break
    if site_width is None:
        sys.exit("rules: FAIL the layout has no rows")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        if any(fnmatch.fnmatch(master.getName(), pattern) for pattern in fill_patterns):
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    padded = 0
    faults = []
    gap = sites * site_width
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for index, (x0, x1, inst) in enumerate(cells):
            if inst.getMaster().getName() not in padding_masters:
                continue
            padded += 1
            left = cells[index - 1] if index > 0 else None
            right = cells[index + 1] if index + 1 < len(cells) else None
            if left is not None and left[1] > x0 - gap:
                faults.append((inst.getName(), "left", left[2].getName()))
            if right is not None and right[0] < x1 + gap:
                faults.append((inst.getName(), "right", right[2].getName()))
    return padded, faults


def band_faults(block, layer_name, first_track, step, half_band):
    box = block.getDieArea()
    tracks = []
    y = first_track
    while y <= box.yMax():
        tracks.append(y)
        y += step
    faults = []

    def in_band(y0, y1):
        index = max(0, int((y0 - half_band - first_track) // step))
        while index < len(tracks) and tracks[index] - half_band < y1:
            if tracks[index] + half_band > y0:
                return tracks[index]
            index += 1
        return None

    for net in block.getNets():
        for layer, x0, y0, x1, y1 in wire_boxes(net):
            if layer != layer_name:
                continue
            track = in_band(y0, y1)
            if track is not None:
                faults.append((net.getName(), x0, y0, x1, y1, track))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for pin_box in bpin.getBoxes():
                    if pin_box.getTechLayer().getName() != layer_name:
                        continue
                    track = in_band(pin_box.yMin(), pin_box.yMax())
                    if track is not None:
                        faults.append((net.getName(), pin_box.xMin(), pin_box.yMin(),
                                       pin_box.xMax(), pin_box.yMax(), track))
    return len(tracks), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_tcl_settings(
        [args.settings, args.rules],
        {"padding_masters", "padding_sites", "reserved_pitch", "reserved_offset", "reserved_band",
         "reserved_layer", "reserved_every", "reserved_phase", "fill_cells"})

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    print(f"rules: reading {args.def_file}", flush=True)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None or block.getInsts() is None:
        sys.exit(f"rules: FAIL no design in {args.def_file}")
    dbu = block.getDbUnitsPerMicron()

    # Clock trunks on the low layers
    trunk_nets, mixed_nets, trunk = trunk_faults(block, dbu)
    print(f"rules: {trunk_nets} clock trunk nets, {mixed_nets} of them also driving a clock gate, "
          f"register or SRAM, {len(trunk)} shapes on Metal1 to Metal3 beyond {PIN_ACCESS_UM} um of a pin",
          flush=True)
    if trunk_nets == 0:
        sys.exit("rules: FAIL no clock trunk net found, so the clock rule cannot be judged")

    # Padding of the cells with many signal pins
    padding_masters = set(settings["padding_masters"])
    fill_patterns = settings["fill_cells"]
    padded, padding = padding_faults(block, padding_masters, fill_patterns, int(settings["padding_sites"]))
    print(f"rules: {padded} padded cells, {len(padding)} sides without a free site", flush=True)

    # Block shapes in the reserved bands
    pitch = round(float(settings["reserved_pitch"]) * dbu)
    first_track = round(float(settings["reserved_offset"]) * dbu) + int(settings["reserved_phase"]) * pitch
    step = int(settings["reserved_every"]) * pitch
    half_band = round(float(settings["reserved_band"]) * dbu / 2)
    bands, band = band_faults(block, settings["reserved_layer"], first_track, step, half_band)
    print(f"rules: {bands} reserved {settings['reserved_layer']} bands, {len(band)} block shapes inside one",
          flush=True)

    with open(args.report, "w") as report:
        report.write(f"clock_trunk_nets {trunk_nets}\n")
        report.write(f"clock_trunk_nets_with_sinks {mixed_nets}\n")
        report.write(f"trunk_wire_low_layers {len(trunk)}\n")
        report.write(f"padding_violations {len(padding)}\n")
        report.write(f"reserved_track_wire {len(band)}\n")
        report.write(f"pin_access_um {PIN_ACCESS_UM}\n\n")
        for net, layer, x0, y0, x1, y1, beyond in trunk:
            report.write(f"trunk {net} {layer} ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) {beyond:.3f} um beyond\n")
        for inst, side, neighbour in padding:
            report.write(f"padding {inst} {side} {neighbour}\n")
        for net, x0, y0, x1, y1, track in band:
            report.write(f"band {net} ({x0 / dbu:.3f} {y0 / dbu:.3f}) ({x1 / dbu:.3f} {y1 / dbu:.3f}) "
                         f"track {track / dbu:.3f}\n")

    for net in sorted({fault[0] for fault in trunk}):
        beyond = sum(fault[6] for fault in trunk if fault[0] == net)
        print(f"rules: FAIL trunk net {net} has {beyond:.3f} um on Metal1 to Metal3 beyond pin access")
    failed = [name for name, items in (("trunk wire on Metal1 to Metal3", trunk),
                                        ("padding violations", padding),
                                        ("block wire on reserved tracks", band)) if items]
    for name in failed:
        print(f"rules: FAIL {name}")
    if failed:
        sys.exit(1)
    print("rules: all three counts are zero")


if __name__ == "__main__":
    main()
