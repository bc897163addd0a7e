# Scan netlist with two flip-flops swapped

import re
import sys

netlist_in, report, netlist_out = sys.argv[1:4]
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 5

# Pick two neighbouring flip-flops in the middle of the chain
members = []
with open(report) as lines:
    for line in lines:
        index, name = line.split(None, 1)
        name = name.strip().replace("\\[", "[").replace("\\]", "]")
        if int(index) == chain and not name.startswith("scan_lockup"):
            members.append(name)
middle = len(members) // 2
first, second = members[middle], members[middle + 1]

# Find the scan input net of each
with open(netlist_in) as source:
    text = source.read()
scan_inputs = {}
for name in (first, second):
    instance = re.search(r"(?:\\" + re.escape(name) + r" |(?<=\s)" + re.escape(name) + r")\s*\((.*?)\);", text, re.S)
    if instance is None:
        sys.exit(f"swap_flops: {name} is not in {netlist_in}")
    pin = re.search(r"\.SCD\(([^()]*)\)", instance.group(1))
    if pin is None:
        sys.exit(f"swap_flops: {name} has no SCD connection")
    scan_inputs[name] = (instance.start(1) + pin.start(1), instance.start(1) + pin.end(1), pin.group(1))

# Exchange the two connections, the later one first so that offsets hold
nets = {first: scan_inputs[second][2], second: scan_inputs[first][2]}
for name in sorted(scan_inputs, key=lambda key: scan_inputs[key][0], reverse=True):
    start, end, _ = scan_inputs[name]
    text = text[:start] + nets[name] + text[end:]
with open(netlist_out, "w") as target:
    target.write(text)
print(f"swap_flops: chain {chain}, swapped SCD of {first} ({scan_inputs[first][2].strip()}) "
      f"and {second} ({scan_inputs[second][2].strip()})")
