#!/usr/bin/env python3
"""State match for a miter"""

import argparse
import fnmatch
import os
import subprocess
import sys
import tempfile


def read_commands(sby_file):
    commands = []
    section = None
    for line in open(sby_file):
        line = line.strip()
        if line.startswith("["):
            section = line
        elif section == "[script]" and line.startswith(("read_", "chformal")):
            commands.append(line)
    return commands


def register_names(sby_file, instance):
    # Elaborate the miter with an empty match, then list its flip-flops and latches
    with open("state_match.svh", "w") as stub:
        stub.write("wire state_equal = 1'b1;\n")
    with tempfile.NamedTemporaryFile("r", suffix=".txt") as listing:
        script = "; ".join(read_commands(sby_file)) + (
            "; hierarchy -top miter; proc; opt_clean; "
            f"tee -q -o {listing.name} select -list "
            "t:$*ff* t:$*dff* t:$*latch* %u %co:+[Q] w:* %i"
        )
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        names = [line.split("/", 1)[1] for line in listing.read().split()]
    os.remove("state_match.svh")
    prefix = instance + "."
    return sorted(n[len(prefix):] for n in names if n.startswith(prefix) and "$" not in n)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sby_file")
    parser.add_argument("--skip", nargs="*", default=[])
    parser.add_argument("--only", nargs="*", default=["*"])
    parser.add_argument("--original", default="original")
    parser.add_argument("--mutant", default="mutant")
    args = parser.parse_args()

    original = register_names(args.sby_file, args.original)
    mutant = set(register_names(args.sby_file, args.mutant))
    kept = [n for n in original
            if n in mutant
            and any(fnmatch.fnmatchcase(n, p) for p in args.only)
            and not any(fnmatch.fnmatchcase(n, p) for p in args.skip)]
    print(f"state match: {len(kept)} of {len(original)} registers", file=sys.stderr)

    # Write one equality for every register that both units keep
    if not kept:
        print("wire state_equal = 1'b1;")
        return
    print(f"wire [{len(kept) - 1}:0] state_match;")
    for index, name in enumerate(kept):
        print(f"assign state_match[{index}] = {args.original}.{name} == {args.mutant}.{name};")
    print("wire state_equal = &state_match;")


if __name__ == "__main__":
    main()
