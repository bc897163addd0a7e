#!/usr/bin/env python3
# Fan-in cones of the registers that a functional ECO adds
#
# The registers of the patched netlist that the routed netlist lacks are
# new. Each one's fan-in cone is walked back through the patched netlist's
# gates until it meets a signal that the routed database already carries:
# the output of a register or macro that both netlists hold, a port, a
# constant, or a net that an input pin of such a register or macro reads
# (its anchors). Gate and net names differ between the two syntheses, and
# register and macro names match, so only those cross over. The result is
# a Tcl file that the ECO stage sources.

import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")


# Read pin directions and the sequential cells from Liberty
def read_liberty(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell|memory)\b", line):
                    sequential.add(cell)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs, sequential


# Read a flat netlist: ports, and each instance's cell and pin nets
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_cones: no module in {path}")
    body = module.group(3)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "reg"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    return inputs, instances


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


# Name as the database spells it
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    outputs, sequential = read_liberty(args.lib)
    print(f"eco_cones: {len(outputs)} cells in Liberty, {len(sequential)} of them sequential")
    _, base = read_netlist(args.base)
    inputs, patched = read_netlist(args.patched)
    print(f"eco_cones: {len(base)} instances in the routed netlist, {len(patched)} in the patched one")

    for name, (cell, _) in patched.items():
        if cell not in outputs:
            sys.exit(f"eco_cones: cell {cell} of {name} is not in Liberty")

    # Drivers and loads of each patched net
    driver = {}
    loads = {}
    for name, (cell, pins) in patched.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[cell]:
                if net in driver:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def kept(name):
        cell = patched[name][0]
        return (cell in sequential or cell.startswith("RM_")) and name in base

    new_registers = sorted(name for name, (cell, _) in patched.items()
                           if cell in sequential and name not in base)
    if not new_registers:
        sys.exit("eco_cones: the patched netlist adds no register")
    print(f"eco_cones: {len(new_registers)} new registers")

    # Walk back from every input pin of the new registers
    gates = []
    copied = set(new_registers)
    boundary = {}
    pending = [net for name in new_registers for pin, net in patched[name][1].items()
               if pin.split("[")[0] not in outputs[patched[name][0]]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            boundary[net] = ("const", net[-1], [])
            continue
        anchors = [(name, pin) for name, pin in loads.get(net, []) if kept(name)]
        source = driver.get(net)
        if source is None:
            if net not in inputs:
                sys.exit(f"eco_cones: net {net} has no driver")
            boundary[net] = ("port", net, anchors)
        elif source[0] in copied:
            continue
        elif patched[source[0]][0] in sequential or patched[source[0]][0].startswith("RM_"):
            if source[0] not in base:
                sys.exit(f"eco_cones: {source[0]} drives the cone but is not in the routed netlist")
            boundary[net] = ("from", source, anchors)
        elif anchors:
            boundary[net] = ("anchors", None, anchors)
        else:
            copied.add(source[0])
            gates.append(source[0])
            cell, pins = patched[source[0]]
            pending.extend(net for pin, net in pins.items() if pin.split("[")[0] not in outputs[cell])

    # Write the cells with their pins, and the signals at the edge of the cones
    kinds = {}
    for kind, _, _ in boundary.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the patched and the routed netlists\n\n")
        for variable, names in (("eco_registers", new_registers), ("eco_gates", sorted(gates))):
            handle.write(f"set {variable} {{\n")
            for name in names:
                cell, pins = patched[name]
                pin_list = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
                handle.write(f"    {{{tcl_word(database_name(name))} {cell} {{{pin_list}}}}}\n")
            handle.write("}\n")
        handle.write("set eco_boundary {\n")
        for net in sorted(boundary):
            kind, source, anchors = boundary[net]
            if kind == "from":
                source_text = f"{tcl_word(database_name(source[0]))} {source[1]}"
            elif kind in ("port", "const"):
                source_text = source
            else:
                source_text = ""
            anchor_text = " ".join(f"{{{tcl_word(database_name(name))} {pin}}}" for name, pin in anchors)
            handle.write(f"    {tcl_word(net)} {{{kind} {{{source_text}}} {{{anchor_text}}}}}\n")
        handle.write("}\n")
    print(f"eco_cones: {len(gates)} gates to copy, {len(boundary)} signals at the edge "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print(f"eco_cones: wrote {args.out}")


if __name__ == "__main__":
    main()
