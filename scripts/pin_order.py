#!/usr/bin/env python3
# Pin order against a release's pin list

import argparse
import csv
import hashlib
import sys
from pathlib import Path

COLUMNS = ["side", "pin", "direction", "layer", "x_um", "y_um"]
KEPT = ["side", "pin", "direction", "layer"]
ALONG = {"west": "y_um", "east": "y_um", "south": "x_um", "north": "x_um"}


def progress(message):
    print(f"pin-order: {message}", flush=True)


def read_pins(path, faults):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not lines or lines[0].split(",") != COLUMNS:
        faults.append(f"{path} does not have the columns {','.join(COLUMNS)}")
        return []
    if not rows:
        faults.append(f"{path} lists no pin")
    return rows


def release_sum(sums, name):
    for line in Path(sums).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1] == name:
            return fields[0]
    return None


def compare(release, pins, faults):
    sides = list(dict.fromkeys(row["side"] for row in release))
    for side in sides + sorted({row["side"] for row in pins} - set(sides)):
        want = [row for row in release if row["side"] == side]
        have = [row for row in pins if row["side"] == side]
        if len(want) != len(have):
            faults.append(f"{side} edge has {len(have)} pins, release has {len(want)}")
        for place, (old, new) in enumerate(zip(want, have), 1):
            changed = [column for column in KEPT if old[column] != new[column]]
            if changed:
                faults.append(f"{side} edge, pin {place}: " + ", ".join(
                    f"{column} {new[column]} where release has {old[column]}" for column in changed))
                break
        if have:
            along = [float(row[ALONG.get(side, "x_um")]) for row in have]
            moved = sum(1 for old, new in zip(want, have) if (old["x_um"], old["y_um"]) != (new["x_um"], new["y_um"]))
            progress(f"{side} edge: {len(have)} pins from {min(along):.3f} to {max(along):.3f} um, "
                     f"{moved} of them at other positions than in the release")

    # Name every pin that changed edge, direction or layer, or came or went
    old_pins = {row["pin"]: row for row in release}
    new_pins = {row["pin"]: row for row in pins}
    for name in sorted(old_pins.keys() - new_pins.keys())[:5]:
        faults.append(f"{name} is missing")
    for name in sorted(new_pins.keys() - old_pins.keys())[:5]:
        faults.append(f"{name} is not in the release")
    for name in sorted(old_pins.keys() & new_pins.keys()):
        changed = [column for column in KEPT if old_pins[name][column] != new_pins[name][column]]
        if changed:
            faults.append(f"{name}: " + ", ".join(
                f"{column} {new_pins[name][column]}, release {old_pins[name][column]}" for column in changed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's pin list")
    parser.add_argument("--sums", required=True, help="the release's checksums")
    parser.add_argument("--name", required=True, help="name of the pin list among the checksums")
    parser.add_argument("--release-name", required=True)
    parser.add_argument("pins")
    args = parser.parse_args()

    # Take the release's list only where its checksum says it is that list
    faults = []
    for path in (args.release, args.sums, args.pins):
        if not Path(path).is_file():
            faults.append(f"no file {path}")
    if not faults:
        recorded = release_sum(args.sums, args.name)
        found = hashlib.sha256(Path(args.release).read_bytes()).hexdigest()
        if recorded is None:
            faults.append(f"{args.sums} has no sum of {args.name}")
        elif recorded != found:
            faults.append(f"{args.release} is not release {args.release_name}'s {args.name}")
        else:
            progress(f"{args.release} is release {args.release_name}'s {args.name} by its checksum")
    if not faults:
        release = read_pins(args.release, faults)
        pins = read_pins(args.pins, faults)
        if not faults:
            progress(f"{args.pins}: {len(pins)} pins, release {args.release_name} has {len(release)}")
            compare(release, pins, faults)

    for fault in faults:
        print(f"pin-order: FAIL {fault}", flush=True)
    if faults:
        sys.exit(1)
    progress(f"{args.pins} has release {args.release_name}'s pins in its order, edges, directions and layers")


if __name__ == "__main__":
    main()
