#!/usr/bin/env python3
"""Timing model summary by port group"""

import argparse
import re
import sys

GROUPS = [
    ("beam_*", r"beam_(ast|ref|chan|valid|sof)"),
    ("beamlet_in", r"beamlet_in"),
    ("beamlet_out", r"beamlet_out"),
    ("clean_*", r"clean_"),
    ("epoch", r"epoch$"),
    ("ahb_* inputs", r"ahb_(sel|addr|trans|write|size|ready$|wdata|resetn)"),
    ("ahb_* outputs", r"ahb_(rdata|readyout|resp)"),
]

KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock to output",
}


def table_values(text):
    """Take each table's first point, at its least transition and load"""
    values = []
    for block in re.findall(r'values\s*\(([^;]*)\)\s*;', text, re.S):
        numbers = re.findall(r'-?[0-9]+\.?[0-9]*(?:[eE]-?[0-9]+)?', block)
        if numbers:
            values.append(float(numbers[0]))
    return values


def read_arcs(path):
    """Return (pin, kind, worse of rise and fall) for every timing group of every pin"""
    text = open(path).read()
    arcs = []
    for pin_match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        position = start
        while depth > 0 and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        starts = [match.end() for match in re.finditer(r'timing\s*\(\s*\)\s*\{', body)]
        for index, begin in enumerate(starts):
            group = body[begin:starts[index + 1] if index + 1 < len(starts) else len(body)]
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', group)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
            if not kind or kind.group(1) not in KINDS or not related or related.group(1) not in ("clk", "hclk"):
                continue
            values = table_values(group)
            if values:
                arcs.append((pin, KINDS[kind.group(1)], max(values)))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+", help="timing models to compare, first one the reference")
    args = parser.parse_args()

    summaries = []
    for path in args.libs:
        arcs = read_arcs(path)
        if not arcs:
            print(f"lib_summary: FAIL no clocked arc in {path}")
            return 1
        print(f"lib_summary: {path}, {len(arcs)} clocked arcs")
        summary = {}
        unmatched = set()
        for pin, kind, value in arcs:
            name = next((label for label, pattern in GROUPS if re.match(pattern, pin)), None)
            if name is None:
                unmatched.add(pin)
                continue
            key = (name, kind)
            summary[key] = max(summary.get(key, value), value)
        if unmatched:
            print(f"lib_summary: arcs on pins outside the groups: {', '.join(sorted(unmatched))}")
        summaries.append(summary)

    keys = sorted(set().union(*summaries), key=lambda key: ([label for label, _ in GROUPS].index(key[0]), key[1]))
    print("lib_summary: " + f"{'ports':<15} {'arc':<16}" + "".join(f" {index:>9}" for index in range(len(args.libs))))
    for key in keys:
        cells = "".join(f" {summary[key]:9.3f}" if key in summary else f" {'--':>9}" for summary in summaries)
        print(f"lib_summary: {key[0]:<15} {key[1]:<16}{cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
