#!/usr/bin/env python3
# Spare used on a layout, with its change log and bad copies of it

import argparse
import os
import re
import sys

from drop_group import connections, name_of, sections


def setting(text, name):
    match = re.search(r"^set " + name + r" (\{[^}]*\}|\S+)", text, re.M)
    if match is None:
        sys.exit(f"change_logs: no {name} in the settings")
    return match.group(1).strip("{}").split()


def write(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"change_logs: wrote {path}", flush=True)


def expect(folder, name, fields):
    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"changes_{name}.expect")
    with open(template) as handle:
        text = handle.read().format(**fields)
    write(folder, f"{name}.expect", [text])


def main():
    parser = argparse.ArgumentParser(description="Moves the first input of one spare inverter onto a signal net "
                                     "in a copy of a DEF, as a metal-only change would, and writes its change log "
                                     "and bad copies of the log, each with the messages that its check must give.")
    parser.add_argument("settings", nargs="+", help="the flow's settings and the design's own, for the spare "
                        "prefix and groups")
    parser.add_argument("def_in")
    parser.add_argument("out", help="folder for the layout, the logs and the expected messages")
    arguments = parser.parse_args()

    # Read the settings and the layout
    text = ""
    for path in arguments.settings:
        with open(path) as handle:
            text += handle.read()
    prefix = setting(text, "spare_prefix")[0]
    groups = int(setting(text, "spare_groups")[0])
    gates = setting(text, "spare_upper_row")[0::3]
    print(f"change_logs: reading {arguments.def_in}", flush=True)
    with open(arguments.def_in) as handle:
        lines = handle.readlines()
    os.makedirs(arguments.out, exist_ok=True)

    # Take the inverter of group 0 and the first plain signal net of two
    # pins, none of them a spare's or a port
    spare = f"{prefix}g0_{gates[0]}"
    tie = None
    target = None
    for section, statement in sections(lines):
        if section != "NETS":
            continue
        pins = connections(statement)
        if (spare, "A") in [(instance, pin) for instance, pin, _ in pins]:
            tie = name_of(statement)
        elif target is None and len(pins) == 2 and "USE SIGNAL" in " ".join(statement) and \
                not any(instance == "PIN" or instance.startswith(prefix) for instance, _, _ in pins):
            target = name_of(statement)
    if tie is None or target is None:
        sys.exit(f"change_logs: no tie net on {spare}/A or no signal net of two pins in {arguments.def_in}")

    # Move the pin
    kept = []
    for section, statement in sections(lines):
        if section == "NETS" and name_of(statement) == tie:
            statement = [re.sub(r"\(\s*" + re.escape(spare) + r"\s+A\s*\)\s?", "", line) for line in statement]
        elif section == "NETS" and name_of(statement) == target:
            first = statement[0].split(None, 2)
            statement[0] = statement[0].replace(first[1], f"{first[1]} ( {spare} A )", 1)
        kept.extend(statement)
    write(arguments.out, "changed.def", kept)
    print(f"change_logs: {spare}/A moved from {tie} to {target}", flush=True)

    # The change log
    log = [f"used {spare} group 0 kind {gates[0]}\n", f"connected {spare}/A {target}\n", f"rerouted {tie}\n",
           f"rerouted {target}\n"]
    write(arguments.out, "good.rpt", log)

    # Leave out the used spare
    write(arguments.out, "unlogged.rpt", log[1:])
    expect(arguments.out, "unlogged", {"spare": spare})

    # Name as used a gate of the same group that is still free
    other = f"{prefix}g0_{gates[1]}"
    write(arguments.out, "still_free.rpt", log + [f"used {other} group 0 kind {gates[1]}\n"])
    expect(arguments.out, "still_free", {"spare": other})

    # Log the connection on the tie net it left
    write(arguments.out, "unshown.rpt", [log[0], f"connected {spare}/A {tie}\n"] + log[2:])
    expect(arguments.out, "unshown", {"pin": f"{spare}/A", "net": tie})

    # Add a line that no change log has
    write(arguments.out, "unknown_line.rpt", log + [f"rewired {spare}\n"])
    expect(arguments.out, "unknown_line", {"line": len(log) + 1})

    # Name as used a spare of a group beyond the field
    absent = f"{prefix}g{groups}_{gates[0]}"
    write(arguments.out, "absent.rpt", log + [f"used {absent} group {groups} kind {gates[0]}\n"])
    expect(arguments.out, "absent", {"spare": absent})


if __name__ == "__main__":
    main()
