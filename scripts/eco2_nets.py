#!/usr/bin/env python3
# Decoded CONTROL address and write enable in the routed netlist

import argparse
import random
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl|sl|lg|sdl)|^RM_")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)]
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r"\n  cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            found = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if found:
                functions.setdefault(match.group(1), {})[pin.group(1)] = found.group(1)
    return functions


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"([A-Za-z_]\w*)", lambda match: f"values['{match.group(1)}']", python)
    return compile(python, expression, "eval")


def register(cells, name):
    for cell, (master, pins) in cells.items():
        if cell.split("$")[0] == name and SEQUENTIAL.search(master):
            return dict(pins)
    sys.exit(f"eco2_nets: no register {name} in the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--address", type=int, default=4, help="word address of CONTROL")
    parser.add_argument("--rounds", type=int, default=4)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    functions = read_functions(args.lib)
    print(f"eco2_nets: {len(cells)} cells, {len(functions)} cell functions")

    # Index the combinational drivers
    drivers = {}
    for cell, (master, pins) in cells.items():
        outputs = functions.get(master, {})
        if SEQUENTIAL.search(master) or not outputs:
            continue
        for pin, net in pins:
            if pin in outputs:
                drivers[net] = (cell, pin)

    init_pins = register(cells, "u_reg_file.init_cmd")
    wdata8 = register(cells, "u_ahb_bridge.held_wdata[8]")["Q"]
    word = [register(cells, f"u_ahb_bridge.held_word[{bit}]")["Q"] for bit in range(10)]

    # Take every register output at random, every value of the word address
    # once, then many more patterns at the CONTROL address, so that the
    # enable is seen true
    patterns = 1024
    extra = 1024 * args.rounds
    width = patterns + extra
    mask = (1 << width) - 1
    values = {}
    at_control = ((1 << extra) - 1) << patterns
    for bit, net in enumerate(word):
        value = sum(1 << pattern for pattern in range(patterns) if (pattern >> bit) & 1)
        values[net] = value | (at_control if (args.address >> bit) & 1 else 0)
    decoded = (1 << args.address) | at_control
    rng = random.Random(1)
    compiled = {}

    def evaluate(net, depth=0):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = mask
                continue
            if current not in drivers:
                values[current] = rng.getrandbits(width)
                continue
            cell, pin = drivers[current]
            master, pins = cells[cell]
            inputs = [other for name, other in pins if name not in functions[master]]
            missing = [other for other in inputs if other not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(functions[master][pin])
            operands = {name: values[other] for name, other in pins if name not in functions[master]}
            values[current] = eval(compiled[key], {"values": operands}) & mask
            stack.pop()
        return values[net]

    # Walk the fan-in of the INIT register's input
    cone = []
    pending = [init_pins["D"]]
    while pending:
        net = pending.pop()
        if net in cone or net not in drivers:
            continue
        cone.append(net)
        cell, _ = drivers[net]
        master, pins = cells[cell]
        pending.extend(other for name, other in pins if name not in functions[master])
    init_value = evaluate(init_pins["D"])
    wdata8_value = evaluate(wdata8)

    # Take the address nets, the decoded CONTROL word and its copies
    address_nets = sorted(net for net in cone if evaluate(net) == decoded)

    # Take the write enable: INIT's input is enable AND write data bit 8,
    # and the enable is true only while CONTROL is addressed
    enable_nets = []
    for net in sorted(cone):
        value = evaluate(net)
        if value == 0 or value == decoded or value == init_value or value & ~decoded & mask:
            continue
        if value & wdata8_value == init_value:
            enable_nets.append(net)

    print(f"eco2_nets: {len(cone)} nets in the fan-in of the INIT register")
    print(f"eco2_nets: decoded CONTROL address on {' '.join(address_nets) or 'no net'}")
    print(f"eco2_nets: CONTROL write enable on {' '.join(enable_nets) or 'no net'}")
    if not address_nets or not enable_nets:
        sys.exit("eco2_nets: FAIL a net was not found")

    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/eco2_nets.py from the routed netlist\n")
        handle.write(f"set eco2_address_nets {{{' '.join(address_nets)}}}\n")
        handle.write(f"set eco2_enable_nets {{{' '.join(enable_nets)}}}\n")


if __name__ == "__main__":
    main()
