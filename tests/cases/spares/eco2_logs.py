#!/usr/bin/env python3
# Bad inputs of the ECO's spare checks

import argparse
import os
import re
import sys


def setting(text, name):
    match = re.search(r"^set " + name + r" (\{[^}]*\}|\S+)", text, re.M)
    if match is None:
        sys.exit(f"eco2_logs: no {name} in the settings")
    return match.group(1).strip("{}").split()


def write(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"eco2_logs: wrote {path}", flush=True)


def expect(folder, name, fields):
    template = os.path.join(os.path.dirname(os.path.abspath(__file__)), f"eco2_{name}.expect")
    with open(template) as handle:
        text = handle.read().format(**fields)
    write(folder, f"{name}.expect", [text])


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of an ECO's change log and chain report, "
                                     "each with the messages that its check must give.")
    parser.add_argument("settings", help="the flow's settings, for the spare prefix, kinds and groups")
    parser.add_argument("log", help="the ECO's change log")
    parser.add_argument("chains", help="the chain report of the layout")
    parser.add_argument("out", help="folder for the bad inputs")
    arguments = parser.parse_args()

    # Read the settings, the log and the chains
    with open(arguments.settings) as handle:
        text = handle.read()
    prefix = setting(text, "spare_prefix")[0]
    groups = int(setting(text, "spare_groups")[0])
    gates = setting(text, "spare_upper_row")[0::3]
    with open(arguments.log) as handle:
        lines = handle.readlines()
    used = [(number, line.split()) for number, line in enumerate(lines) if line.startswith("used ")]
    connected = [(number, line.split()) for number, line in enumerate(lines) if line.startswith("connected ")]
    with open(arguments.chains) as handle:
        chains = handle.readlines()
    if not used or len(connected) < 2:
        sys.exit(f"eco2_logs: {arguments.log} has no used spare or fewer than two connections")
    os.makedirs(arguments.out, exist_ok=True)

    # Leave out the first used spare
    number, words = used[0]
    write(arguments.out, "unlogged.rpt", lines[:number] + lines[number + 1:])
    expect(arguments.out, "unlogged", {"spare": words[1]})

    # Name as used a gate of the same group that the log leaves free
    group = words[3]
    taken = {words[5] for _, words in used if words[3] == group}
    free = [kind for kind in gates if kind not in taken]
    if not free:
        sys.exit(f"eco2_logs: every gate of group {group} is used")
    spare = f"{prefix}g{group}_{free[0]}"
    write(arguments.out, "still_free.rpt", lines + [f"used {spare} group {group} kind {free[0]}\n"])
    expect(arguments.out, "still_free", {"spare": spare})

    # Log the first connection on the net of another one
    number, words = connected[0]
    other = next((other for _, other in connected if other[2] != words[2]), None)
    if other is None:
        sys.exit(f"eco2_logs: every connection of {arguments.log} is on one net")
    wrong = lines[:number] + [f"connected {words[1]} {other[2]}\n"] + lines[number + 1:]
    write(arguments.out, "unshown.rpt", wrong)
    expect(arguments.out, "unshown", {"pin": words[1], "net": other[2]})

    # Add a line that no change log has
    write(arguments.out, "unknown_line.rpt", lines + [f"rewired {used[0][1][1]}\n"])
    expect(arguments.out, "unknown_line", {"line": len(lines) + 1})

    # Name as used a spare of a group beyond the field
    spare = f"{prefix}g{groups}_{gates[0]}"
    write(arguments.out, "absent.rpt", lines + [f"used {spare} group {groups} kind {gates[0]}\n"])
    expect(arguments.out, "absent", {"spare": spare})

    # Take the used flip-flops out of the chain report
    flops = {words[1] for _, words in used if words[5] == "flop"}
    if not flops:
        print("eco2_logs: no used spare flip-flop, so no chain case", flush=True)
        return
    kept = [line for line in chains if len(line.split()) < 2 or line.split()[1] not in flops]
    if len(chains) - len(kept) != len(flops):
        sys.exit(f"eco2_logs: {arguments.chains} holds {len(chains) - len(kept)} of the {len(flops)} used flip-flops")
    write(arguments.out, "unchained.rpt", kept)
    expect(arguments.out, "unchained", {"spare": sorted(flops)[0]})


if __name__ == "__main__":
    main()
