#!/usr/bin/env python3
# Reference netlist of the metal-only ECO: the base synthesis with the change

import argparse
import re
import sys

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
REGISTER = "sg13g2_dfrbpq_1"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)]
        cells[name.lstrip("\\")] = (master, dict(pins))
    return text, cells


def plain(name):
    return name.replace("\\", "")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base design")
    parser.add_argument("--final", required=True, help="netlist of the ECO database")
    parser.add_argument("--changes", required=True, help="change log of the ECO stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_text, base_cells = read_netlist(args.base)
    _, final_cells = read_netlist(args.final)
    base_nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", base_text, re.M))
    base_nets = {plain(name).strip() for name in base_nets}
    print(f"eco2_reference: {len(base_cells)} cells in {args.base}, {len(final_cells)} in {args.final}")

    used = []
    connections = []
    for line in open(args.changes):
        words = line.split()
        if words and words[0] == "used":
            used.append(words[1])
        elif words and words[0] == "connected":
            instance, pin = words[1].rsplit("/", 1)
            connections.append((plain(instance), pin, plain(words[2])))
    if not used:
        sys.exit("eco2_reference: FAIL the change log names no used spare cell")

    # Drivers of the ECO netlist, to trace a buffered copy to its source
    drivers = {}
    for name, (master, pins) in final_cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q"):
                drivers[plain(net).strip()] = (name, master, pins)

    new_nets = {net for _, _, net in connections if net.startswith("eco2_")}
    for name in used:
        if final_cells[name][0].startswith("sg13g2_sdf"):
            new_nets.add(plain(final_cells[name][1]["Q"]).strip())

    def source(net):
        if net in new_nets:
            return net
        seen = net
        while seen not in base_nets:
            if seen not in drivers or not BUFFER.match(drivers[seen][1]):
                sys.exit(f"eco2_reference: FAIL {net} reaches no net of the base netlist through buffers")
            seen = plain(drivers[seen][2]["A"]).strip()
        return seen

    # Make each used spare cell a cell of the reference, a flip-flop without scan
    added = []
    for name in used:
        master, pins = final_cells[name]
        if master.startswith("sg13g2_sdf"):
            clock = plain(base_cells["u_reg_file.init_cmd$_DFF_PN0_"][1]["CLK"]).strip()
            joined = {"CLK": clock, "D": source(plain(pins["D"]).strip()),
                      "RESET_B": source(plain(pins["RESET_B"]).strip()), "Q": plain(pins["Q"]).strip()}
            master = REGISTER
        else:
            joined = {pin: source(plain(net).strip()) for pin, net in pins.items()}
        added.append((master, name, joined))

    # Move the pins of base cells that the ECO moved
    text = base_text
    for instance, pin, net in connections:
        if instance in used:
            continue
        if instance not in base_cells:
            sys.exit(f"eco2_reference: FAIL {instance} is not in the base netlist")
        pattern = re.compile(r"(^\s*" + re.escape(base_cells[instance][0]) + r"\s+" + re.escape(verilog_name(instance)) +
                             r"\s*\(.*?\." + pin + r"\()([^)]*)(\))", re.M | re.S)
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(source(net)) + match.group(3), text, 1)
        if count != 1:
            sys.exit(f"eco2_reference: FAIL no pin {instance}/{pin} in the base netlist")
        print(f"eco2_reference: {instance}/{pin} moved to {net}")

    # Declare the new nets and add the cells before the end of the module
    wires = "".join(f"  wire {verilog_name(net)};\n" for net in sorted(new_nets))
    cells = "".join(f"  {master} {verilog_name(name)} (" +
                    ",".join(f"\n    .{pin}({verilog_name(net)})" for pin, net in sorted(joined.items())) + ");\n"
                    for master, name, joined in added)
    end = text.rfind("endmodule")
    text = text[:end] + wires + cells + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco2_reference: {len(added)} cells and {len(new_nets)} nets added, written {args.out}")


if __name__ == "__main__":
    main()
