# Block abstract check

import argparse
import re
import sys
import tomllib

from openroad import Tech


def read_tcl_settings(paths, names):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (\S+)$", line.strip())
                if match and match.group(1) in names:
                    values[match.group(1)] = match.group(2)
    missing = sorted(set(names) - set(values))
    if missing:
        sys.exit(f"abstract: FAIL settings without {', '.join(missing)}")
    return values


def boxes(shapes):
    return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), box)
            for box in shapes if box.getTechLayer() is not None]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--limits", required=True)
    args = parser.parse_args()

    settings = read_tcl_settings(
        [args.settings, args.rules],
        {"reserved_layer", "reserved_every", "reserved_phase", "reserved_pitch", "reserved_offset", "reserved_band"})
    with open(args.limits, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        sys.exit("abstract: FAIL the limits give no top_layer and top_supply_layer under [routing]")

    # Read the abstract back
    tech = Tech()
    tech.readLef(args.tech_lef)
    print(f"abstract: reading {args.lef}", flush=True)
    tech.readLef(args.lef)
    db = tech.getDB()
    master = db.findMaster(args.macro)
    if master is None:
        sys.exit(f"abstract: FAIL no macro {args.macro} in {args.lef}")
    dbu = db.getTech().getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    print(f"abstract: {args.macro} is {master.getType()}, {width / dbu:.2f} x {height / dbu:.2f} um, "
          f"{len(master.getMTerms())} pins", flush=True)

    faults = []
    if master.getType() != "BLOCK":
        faults.append(f"{args.macro} is of class {master.getType()}, not BLOCK")

    layer = db.getTech().findLayer(settings["reserved_layer"])
    supply_layer = db.getTech().findLayer(routing["top_supply_layer"])
    top_signal_layer = db.getTech().findLayer(routing["top_layer"])
    obstructions = boxes(master.getObstructions())
    pin_shapes = []
    supply_pins = {}
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for shape in boxes(mpin.getGeometry()):
                pin_shapes.append((mterm.getName(),) + shape)
                if mterm.getSigType() in ("POWER", "GROUND"):
                    supply_pins.setdefault(mterm.getSigType(), []).append((mterm.getName(), shape[0]))

    # Every reserved track open over the block's width
    pitch = round(float(settings["reserved_pitch"]) * dbu)
    step = int(settings["reserved_every"]) * pitch
    first = round(float(settings["reserved_offset"]) * dbu) + int(settings["reserved_phase"]) * pitch
    half_band = round(float(settings["reserved_band"]) * dbu / 2)
    half_wire = layer.getWidth() // 2
    tracks = list(range(first, height + 1, step))
    blocked = {}
    for name, *shape in [("OBS",) + shape for shape in obstructions] + pin_shapes:
        layer_name, x0, y0, x1, y1, box = shape
        if layer_name != layer.getName() or x1 <= 0 or x0 >= width:
            continue
        index = max(0, (y0 - half_band - first) // step)
        while index < len(tracks) and tracks[index] - half_band < y1:
            y = tracks[index]
            if y + half_band > y0:
                blocked.setdefault(y, []).append(f"{name} {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f}")
            index += 1
        # A wide obstruction needs its wide spacing to a wire on the track
        rule_width = box.getDesignRuleWidth() if name == "OBS" else -1
        shape_width = rule_width if rule_width >= 0 else min(x1 - x0, y1 - y0)
        spacing = layer.findV55Spacing(shape_width, x1 - x0)
        for y in tracks[max(0, (y0 - first) // step - 1):(y1 - first) // step + 2]:
            gap = y0 - y - half_wire if y0 >= y else y - half_wire - y1
            if 0 <= gap < spacing:
                blocked.setdefault(y, []).append(
                    f"{name} {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f} "
                    f"{gap / dbu:.3f} um from a wire on the track, {spacing / dbu:.3f} needed")
    print(f"abstract: {len(tracks)} reserved {layer.getName()} tracks from {first / dbu:.3f} um every "
          f"{step / dbu:.3f} um, {len(blocked)} of them blocked", flush=True)
    for y, shapes in sorted(blocked.items()):
        faults.append(f"reserved track at {y / dbu:.3f} um blocked by {shapes[0]}"
                      + (f" and {len(shapes) - 1} more" if len(shapes) > 1 else ""))
    if not tracks:
        faults.append("no reserved track fits the macro")

    # Supply pins on the top supply layer, and nothing of the block above it
    for kind in ("POWER", "GROUND"):
        pins = supply_pins.get(kind, [])
        elsewhere = sorted({f"{name} on {layer_name}" for name, layer_name in pins
                            if layer_name != supply_layer.getName()})
        print(f"abstract: {len(pins)} {kind.lower()} pin shapes, "
              f"{len(pins) - len(elsewhere)} on {supply_layer.getName()}", flush=True)
        if not pins:
            faults.append(f"no {kind.lower()} pin")
        for text in elsewhere:
            faults.append(f"supply pin {text}, not {supply_layer.getName()}")
    for name, layer_name, *_ in pin_shapes:
        level = db.getTech().findLayer(layer_name).getRoutingLevel()
        if name not in [pin for pins in supply_pins.values() for pin, _ in pins] and \
                level > top_signal_layer.getRoutingLevel():
            faults.append(f"signal pin {name} on {layer_name}, above {top_signal_layer.getName()}")
    supply_shapes = [shape for name, *shape in pin_shapes if name in
                     {pin for pins in supply_pins.values() for pin, _ in pins}]
    for layer_name, x0, y0, x1, y1, _ in obstructions:
        level = db.getTech().findLayer(layer_name).getRoutingLevel()
        if level > supply_layer.getRoutingLevel():
            faults.append(f"obstruction on {layer_name}, a layer that the block leaves to the chip")
        elif layer_name == supply_layer.getName() and any(
                pin[0] == layer_name and x0 < pin[3] and pin[1] < x1 and y0 < pin[4] and pin[2] < y1
                for pin in supply_shapes):
            faults.append(f"obstruction on {layer_name} over a supply pin at {x0 / dbu:.3f} {y0 / dbu:.3f}")

    for fault in faults:
        print(f"abstract: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("abstract: every reserved track open, supply pins on "
          f"{supply_layer.getName()}, nothing on the layers above")


if __name__ == "__main__":
    main()
