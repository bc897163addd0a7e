#!/usr/bin/env python3
# Layout with one spare group removed

import argparse
import re
import sys


def statements(lines):
    current = []
    for line in lines:
        if not current and not line.lstrip().startswith("- "):
            yield [line]
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        yield current


def sections(lines):
    section = None
    for statement in statements(lines):
        words = statement[0].split()
        if section is None and words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            yield None, statement
        elif section and words[:2] == ["END", section]:
            section = None
            yield None, statement
        else:
            yield section, statement


def name_of(statement):
    return statement[0].split()[1].replace("\\", "")


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def connections(statement):
    head = " ".join(statement)
    head = re.split(r"\s\+\s", head, 1)[0]
    return [(instance.replace("\\", ""), pin, f"( {instance} {pin} )") for instance, pin in CONNECTION.findall(head)]


def main():
    parser = argparse.ArgumentParser(description="Removes one spare group's cells and tie nets from a DEF.")
    parser.add_argument("settings", nargs="+", help="the flow's settings and the design's own, for the spare prefix")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--chains", nargs=2, metavar=("IN", "OUT"), help="chain report to drop the flip-flop from")
    parser.add_argument("--group", help="group to remove, by default the one nearest the core's center")
    arguments = parser.parse_args()

    # Read the prefix and the layout
    text = ""
    for path in arguments.settings:
        with open(path) as handle:
            text += handle.read()
    match = re.search(r"^set spare_prefix (\S+)", text, re.M)
    if match is None:
        sys.exit(f"drop_group: no spare_prefix in {' '.join(arguments.settings)}")
    prefix = match.group(1)
    print(f"drop_group: reading {arguments.def_in}", flush=True)
    with open(arguments.def_in) as handle:
        lines = handle.readlines()

    # Find the core and the groups' positions
    rows = []
    for line in lines:
        words = line.split()
        if words[:1] == ["ROW"]:
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step, y))
    if not rows:
        sys.exit(f"drop_group: no rows in {arguments.def_in}")
    middle = ((min(row[0] for row in rows) + max(row[2] for row in rows)) / 2,
              (min(row[1] for row in rows) + max(row[3] for row in rows)) / 2)
    places = {}
    for section, statement in sections(lines):
        if section == "COMPONENTS":
            name = name_of(statement)
            group = re.match(re.escape(prefix) + r"g\d+(?=_)", name)
            at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(statement))
            if group and at:
                places.setdefault(group.group(0), []).append((int(at.group(1)), int(at.group(2))))
    if not places:
        sys.exit(f"drop_group: no {prefix} cells in {arguments.def_in}")

    def distance(group):
        xs = [x for x, _ in places[group]]
        ys = [y for _, y in places[group]]
        return abs(sum(xs) / len(xs) - middle[0]) + abs(sum(ys) / len(ys) - middle[1])

    group = arguments.group or min(places, key=distance)
    if group not in places:
        sys.exit(f"drop_group: no group {group} in {arguments.def_in}")
    xs = [x for x, _ in places[group]]
    ys = [y for _, y in places[group]]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:100])).group(1))
    print(f"drop_group: removing {group}, {len(places[group])} cells around "
          f"({sum(xs) / len(xs) / units:.0f}, {sum(ys) / len(ys) / units:.0f}) um", flush=True)
    member = f"{group}_"

    # Find the chain's nets into and out of the group's flip-flop
    into = None
    behind = None
    loads = []
    for section, statement in sections(lines):
        if section != "NETS":
            continue
        pins = connections(statement)
        if any(instance.startswith(member) and pin == "SCD" for instance, pin, _ in pins):
            into = name_of(statement)
        if any(instance.startswith(member) and pin == "Q" for instance, pin, _ in pins):
            behind = name_of(statement)
            loads = [text for instance, _, text in pins if not instance.startswith(member)]

    # Drop the cells and their tie nets, and join the chain around the flip-flop
    kept = []
    dropped_cells = 0
    dropped_nets = 0
    for section, statement in sections(lines):
        if section == "COMPONENTS" and name_of(statement).startswith(member):
            dropped_cells += 1
            continue
        if section == "NETS":
            name = name_of(statement)
            pins = connections(statement)
            if name == behind or pins and all(instance.startswith(member) for instance, _, _ in pins):
                dropped_nets += 1
                continue
            if any(instance.startswith(member) for instance, _, _ in pins):
                statement = [re.sub(r"\(\s*" + re.escape(member) + r"\S+\s+\S+\s*\)", "", line) for line in statement]
            if name == into and loads:
                first = statement[0].split(None, 2)
                statement[0] = statement[0].replace(first[1], f"{first[1]} {' '.join(loads)}", 1)
        kept.extend(statement)

    # Correct the section counts
    text = "".join(kept)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - dropped_cells} ;",
                  text, count=1, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) - dropped_nets} ;",
                  text, count=1, flags=re.M)
    with open(arguments.def_out, "w") as handle:
        handle.write(text)
    print(f"drop_group: {dropped_cells} cells and {dropped_nets} nets removed, the chain joined on net {into}, "
          f"wrote {arguments.def_out}", flush=True)

    # Drop the flip-flop from the chain report
    if arguments.chains:
        with open(arguments.chains[0]) as handle:
            report = handle.readlines()
        kept = [line for line in report if not line.split()[1].startswith(member)]
        with open(arguments.chains[1], "w") as handle:
            handle.writelines(kept)
        print(f"drop_group: {len(report) - len(kept)} chain members removed, wrote {arguments.chains[1]}", flush=True)
        if len(report) - len(kept) != 1:
            sys.exit(f"drop_group: the chain report held {len(report) - len(kept)} members of {group}, not 1")
    if dropped_cells == 0 or into is None or behind is None:
        sys.exit(f"drop_group: {group} has no cells or no flip-flop in the chains")


if __name__ == "__main__":
    main()
