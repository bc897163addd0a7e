#!/usr/bin/env python3
"""Power at the workload by class of cell."""

import argparse
import csv
import sys

CLASSES = [
    ("clock", "clock tree buffers and inverters", {"clock"}),
    ("clock_gates", "clock gates", {"clock_gate"}),
    ("flops", "flip-flops and lockup latches", {"flop", "lockup"}),
    ("srams", "SRAM macros", {"macro"}),
    ("logic", "logic", {"logic"}),
    ("hold", "hold delay cells", {"hold"}),
    ("repair", "repair buffers", {"repair"}),
    ("ties", "tie cells", {"tie"}),
    ("spares", "spare cells", {"spare", "spare_used"}),
    ("unpowered", "fill, tap, decap and diodes", {"fill", "tap", "decap", "antenna"}),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off run")
    parser.add_argument("--classes", required=True, help="instance kinds written by the census")
    parser.add_argument("--total-mw", type=float, required=True, help="the sign-off run's power figure")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    kinds = {}
    with open(args.classes) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                failures.append(f"unread line {number} of {args.classes}")
                continue
            kinds[fields[0].replace("\\", "")] = fields[1]
    class_of_kind = {kind: name for name, _, members in CLASSES for kind in members}

    totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name, _, _ in CLASSES}
    seen = set()
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not needed <= set(reader.fieldnames or []):
            print(f"power: FAIL {args.instances} lacks the columns {sorted(needed)}")
            return 1
        for row in reader:
            name = row["instance"].replace("\\", "")
            kind = kinds.get(name)
            if kind is None:
                failures.append(f"{name} ({row['cell']}) has no kind in the census")
                continue
            if kind not in class_of_kind:
                failures.append(f"{name}: kind {kind} belongs to no class")
                continue
            seen.add(name)
            entry = totals[class_of_kind[kind]]
            entry[0] += 1
            for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
                entry[index] += float(row[column]) * 1e3
    missing = [name for name in kinds if name not in seen]
    if missing:
        failures.append(f"{len(missing)} cells of the census have no power, {missing[0]} among them")

    summed = sum(entry[4] for entry in totals.values())
    lines = [f"{'class':<34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>8} {'share':>6}"]
    for name, label, _ in CLASSES:
        count, internal, switching, leakage, total = totals[name]
        share = 100 * total / summed if summed else 0.0
        lines.append(f"{label:<34} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {total:8.3f} {share:5.1f}%")
    leakage = sum(entry[3] for entry in totals.values())
    lines.append(f"{'all cells':<34} {sum(e[0] for e in totals.values()):7d} "
                 f"{sum(e[1] for e in totals.values()):9.3f} {sum(e[2] for e in totals.values()):9.3f} "
                 f"{leakage:9.4f} {summed:8.3f}")
    lines.append(f"leakage of all cells {leakage:.4f} mW; power in mW")
    if abs(summed - args.total_mw) > 0.01 * args.total_mw:
        failures.append(f"classes add up to {summed:.3f} mW, the sign-off figure is {args.total_mw:.3f} mW")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
        for failure in failures:
            stream.write(f"FAIL {failure}\n")
    for line in lines:
        print(f"power: {line}")
    for failure in failures[:20]:
        print(f"power: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
