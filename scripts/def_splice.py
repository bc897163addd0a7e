#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import sys


def net_entries(path):
    """Return the lines before NETS, the entries by name, and the rest."""
    lines = open(path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            order.append(current)
            entries[current] = []
        if current is None:
            sys.exit(f"def_splice: {path}: text before the first net")
        entries[current].append(line)
    return lines[:start + 1], order, entries, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF whose nets are kept")
    parser.add_argument("--routed", required=True, help="DEF with the routed changed nets")
    parser.add_argument("--changes", required=True, help="change log with the rerouted nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    for line in open(args.changes):
        words = line.split()
        if words and words[0] == "rerouted":
            changed.append(words[1])
    head, order, entries, tail = net_entries(args.into)
    _, _, routed, _ = net_entries(args.routed)
    print(f"def_splice: {len(order)} nets in {args.into}, {len(routed)} ordinary nets in {args.routed}")

    # Take each changed net's entry from the routed DEF
    plain = {key.replace("\\", ""): key for key in entries}
    for name in changed:
        key = plain.get(name.replace("\\", ""), name)
        if key not in entries or key not in routed:
            sys.exit(f"def_splice: FAIL net {name} is missing from one of the DEFs")
        if not any("ROUTED" in line for line in routed[key]):
            sys.exit(f"def_splice: FAIL net {name} has no wiring in {args.routed}")
        entries[key] = routed[key]
    wanted = {name.replace("\\", "") for name in changed}
    extra = [name for name in routed if name.replace("\\", "") not in wanted
             and any("ROUTED" in line for line in routed[name])]
    if extra:
        sys.exit(f"def_splice: FAIL {len(extra)} other nets with wiring in {args.routed}, {extra[:5]}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(head + [line for name in order for line in entries[name]] + tail))
    print(f"def_splice: {len(changed)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
