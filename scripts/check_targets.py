#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import fnmatch
import math
import os
import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
BAND_WIDTH = 0.62
BAND_EVERY = 5
CHAINS = 8
CHAIN_BALANCE = 0.02
SPARE_SHARE = 0.02
SPARE_REACH = 140.0
SPARE_TIE_FANOUT = 7
SPARE_GRID = 10.0
TOP_SIGNAL_LAYER = "Metal5"
CLOCK_LAYERS = ("Metal4", "Metal5")

# Each design's own figures: start utilization and its tolerance, the
# fixed die and core, the SRAM, and the macro rows from north to south,
# each as (west, east, orientation). The clock tree and the repairs add
# about a point and a half by routing, so a design whose start tolerance
# is tighter than that holds its routed layout to a routed tolerance.
DESIGNS = {
    "rfi_slice": {
        "utilization": 0.52,
        "tolerance": 0.02,
        "die": (2143.26, 1428.84),
        "core": (10.08, 11.34, 2133.12, 1417.50),
        "sram": "RM_IHPSG13_1P_256x64_c2_bm_bist",
        "macro_rows": [
            ("u_pmat2", "u_pmat3", "N"),
            ("u_pmat0", "u_pmat1", "N"),
            ("u_hist0", "u_wgt0", "FS"),
            ("u_hist1", "u_wgt1", "FS"),
        ],
    },
    "rfi_slice_sram512": {
        "utilization": 0.52,
        "tolerance": 0.005,
        "routed_tolerance": 0.02,
        "die": (2046.87, 1364.58),
        "core": (10.08, 11.34, 2036.64, 1353.24),
        "sram": "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "macro_rows": [
            ("u_pmat0", "u_pmat1", "N"),
            ("u_hist", "u_wgt", "FS"),
        ],
    },
}

# Pin edges and layers, first match wins
PIN_RULES = [
    (re.compile(r"^(beam_|beamlet_in)"), "west", "Metal3"),
    (re.compile(r"^(clean_|beamlet_out)"), "east", "Metal3"),
    (re.compile(r"."), "south", "Metal2"),
]

SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[./])u_\w*sync\w*[./]stage1(_reg)?(\[|\$|$)")


class ParseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def tokens_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


class Lef:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.pins = {}
        self.layers = []
        self.directions = {}
        self.pitches = {}

    def read(self, path):
        macro = None
        pin = None
        layer = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key in ("MACRO", "SITE") and macro is None and len(words) == 2:
                    macro = words[1]
                    self.pins[macro] = {}
                    self.classes[macro] = "SITE" if key == "SITE" else ""
                elif key == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif key == "TYPE" and layer and "ROUTING" in words and layer not in self.layers:
                    self.layers.append(layer)
                elif key == "DIRECTION" and layer and macro is None:
                    self.directions[layer] = words[1]
                elif key == "PITCH" and layer and macro is None:
                    self.pitches[layer] = [float(value) for value in words[1:] if value != ";"]
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None and self.classes[macro] != "SITE":
                    self.classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    self.pins[macro][pin] = {"direction": "", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    self.pins[macro][pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    self.pins[macro][pin]["use"] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def layer_index(self, name):
        if name not in self.layers:
            raise ParseError(f"layer {name} is not a routing layer of the technology LEF")
        return self.layers.index(name)

    def outputs(self, master):
        return [pin for pin, info in self.pins.get(master, {}).items()
                if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL"]

    def inputs(self, master):
        return [pin for pin, info in self.pins.get(master, {}).items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = []
        self.nets = {}
        self.routed_layers = {}
        self.sections = set()
        self.read()

    def read(self):
        with open(self.path, errors="replace") as handle:
            text = handle.read()
        section = None
        for words in statements(tokens_of(text)):
            while words and words[0] == "END" and len(words) > 1 and section and words[1] == section:
                self.sections.add(section)
                words = words[2:]
                section = None
            if not words:
                continue
            if section is None:
                section = self.top_statement(words)
            elif words[0] == "-":
                self.section_statement(section, words)
        if self.units is None or self.die is None:
            raise ParseError(f"{self.path} has no UNITS or DIEAREA")
        if "COMPONENTS" not in self.sections or "PINS" not in self.sections:
            raise ParseError(f"{self.path} has no complete COMPONENTS or PINS section")

    def number(self, word):
        try:
            return float(word) / self.units
        except (TypeError, ValueError):
            raise ParseError(f"{self.path}: '{word}' is not a number")

    def points(self, words):
        found = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                found.append((self.number(words[index + 1]), self.number(words[index + 2])))
        return found

    def top_statement(self, words):
        key = words[0]
        if key == "UNITS":
            self.units = float(words[3])
        elif key == "DIEAREA":
            points = self.points(words)
            if len(points) < 2:
                raise ParseError(f"{self.path}: DIEAREA has fewer than two points")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            site, x, y = words[2], self.number(words[3]), self.number(words[4])
            count_x = int(words[words.index("DO") + 1]) if "DO" in words else 1
            step_x = self.number(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
            self.rows.append((site, x, y, count_x, step_x))
        elif key == "TRACKS":
            layers = words[words.index("LAYER") + 1:]
            start = self.number(words[2])
            count = int(words[4])
            step = self.number(words[6])
            for layer in layers:
                self.tracks.append((words[1], start, count, step, layer))
        elif key in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS",
                     "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                     "PINPROPERTIES", "STYLES"):
            return key
        return None

    def section_statement(self, section, words):
        if section == "COMPONENTS":
            self.component(words)
        elif section == "PINS":
            self.pin(words)
        elif section == "BLOCKAGES":
            self.blockage(words)
        elif section == "NETS":
            self.net(words)
        elif section == "REGIONS":
            self.region(words)

    def component(self, words):
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": "UNPLACED", "at": None, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                entry["status"] = word
                entry["at"] = (self.number(words[index + 2]), self.number(words[index + 3]))
                entry["orient"] = words[index + 5]
            elif word == "HALO" and words[index - 1] == "+":
                offset = index + 1
                if words[offset] == "SOFT":
                    offset += 1
                entry["halo"] = tuple(self.number(value) for value in words[offset:offset + 4])
        self.components[name] = entry

    def pin(self, words):
        name = unescape(words[1])
        entry = {"net": None, "direction": "", "use": "SIGNAL", "special": "SPECIAL" in words,
                 "layer": None, "shape": None, "at": None, "orient": "N"}
        for index, word in enumerate(words):
            if words[index - 1] != "+":
                continue
            if word == "NET":
                entry["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
                corners = self.points(words[index + 2:index + 10])
                if len(corners) != 2:
                    raise ParseError(f"{self.path}: pin {name} has a LAYER without a rectangle")
                entry["shape"] = corners
            elif word in ("PLACED", "FIXED", "COVER") and entry["at"] is None:
                entry["at"] = (self.number(words[index + 2]), self.number(words[index + 3]))
                entry["orient"] = words[index + 5]
        self.pins[name] = entry

    def blockage(self, words):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        corners = self.points(words)
        if len(corners) % 2:
            raise ParseError(f"{self.path}: a blockage has an odd number of corners")
        for first, second in zip(corners[0::2], corners[1::2]):
            box = (min(first[0], second[0]), min(first[1], second[1]),
                   max(first[0], second[0]), max(first[1], second[1]))
            self.blockages.append({"kind": kind, "layer": layer, "box": box})

    def region(self, words):
        corners = self.points(words)
        if not corners or len(corners) % 2:
            raise ParseError(f"{self.path}: region {words[1]} has no rectangle or an odd number of corners")
        for first, second in zip(corners[0::2], corners[1::2]):
            box = (min(first[0], second[0]), min(first[1], second[1]),
                   max(first[0], second[0]), max(first[1], second[1]))
            self.regions.append({"name": unescape(words[1]), "box": box})

    def net(self, words):
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                close = words.index(")", index)
                if close - index >= 3:
                    connections.append((unescape(words[index + 1]), words[index + 2]))
                index = close + 1
            else:
                index += 1
        self.nets[name] = connections
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and index + 1 < len(words):
                layers.add(words[index + 1])
        if layers:
            self.routed_layers[name] = layers


def transform(rect, at, orient):
    (x1, y1), (x2, y2) = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (-x, -y)
        elif orient == "E":
            point = (y, -x)
        elif orient == "W":
            point = (-y, x)
        elif orient == "FN":
            point = (-x, y)
        elif orient == "FS":
            point = (x, -y)
        elif orient == "FE":
            point = (y, x)
        elif orient == "FW":
            point = (-y, -x)
        else:
            raise ParseError(f"orientation {orient} is unknown")
        corners.append((point[0] + at[0], point[1] + at[1]))
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def component_box(component, lef):
    width, height = lef.sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def gap(first, second):
    return max(0.0, first[0] - second[2], second[0] - first[2], first[1] - second[3], second[1] - first[3])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def tcl_settings(text):
    found = {}
    for match in re.finditer(r"^[ \t]*set[ \t]+(?:::)?(\w+)[ \t]+", text, re.MULTILINE):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    found[match.group(1)] = text[start + 1:index]
                    break
        else:
            found[match.group(1)] = text[start:].split(None, 1)[0]
    return found


# Keys of signoff/pending under which a check's miss may stand open
PENDING_KEYS = {"utilization": "start_utilization"}


class Report:
    def __init__(self, pending=()):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.skipped = 0
        self.pending = set(pending)

    def skip(self, check, message):
        self.skipped += 1
        print(f"SKIP {check}: {message}", flush=True)

    def result(self, check, ok, message):
        if ok:
            self.passed += 1
            print(f"PASS {check}: {message}", flush=True)
        elif PENDING_KEYS.get(check) in self.pending:
            self.open += 1
            print(f"OPEN {check}: {message}, listed in the pending file as {PENDING_KEYS[check]}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {check}: {message}", flush=True)


def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


class ChangeLog:
    def __init__(self, path):
        self.rerouted = []
        self.used = {}
        self.connected = []
        self.cells = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "rerouted" and len(words) == 2:
                    self.rerouted.append(unescape(words[1]))
                elif words[0] == "used" and len(words) == 6 and words[2:5:2] == ["group", "kind"] and \
                        words[3].isdigit():
                    name = unescape(words[1])
                    if name in self.used:
                        raise ParseError(f"line {number} names {name} as used a second time")
                    self.used[name] = (int(words[3]), words[5])
                elif words[0] == "connected" and len(words) == 3 and "/" in words[1].strip("/"):
                    instance, pin = unescape(words[1]).rsplit("/", 1)
                    self.connected.append((instance, pin, unescape(words[2])))
                elif words[0] in ("added", "removed", "resized", "moved") and len(words) == 2:
                    self.cells.append((words[0], unescape(words[1])))
                else:
                    raise ParseError(f"line {number} is no line of a change log: {line.strip()}")

    def summary(self):
        cells = ", ".join(f"{verb} {name}" for verb, name in self.cells[:3]) or \
            "no cell added, removed, resized or moved"
        if len(self.cells) > 3:
            cells += f" and {len(self.cells) - 3} more"
        return (f"{len(self.rerouted)} nets routed again, {len(self.used)} spares used, "
                f"{len(self.connected)} connections, {cells}")


class Checker:
    def __init__(self, design, lef, settings, report, target):
        self.target = target
        self.sram_rows = target["macro_rows"]
        self.routed = False
        self.changes_path = None
        self.changes = None
        self.changes_error = None
        self.design = design
        self.lef = lef
        self.settings = settings
        self.report = report
        self.row_height = self.site_height()
        self.core = self.core_box()
        self.input_ports = {pin["net"]: name for name, pin in design.pins.items()
                            if pin["net"] and pin["direction"] == "INPUT"}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance == "PIN" and design.pins.get(pin, {}).get("direction") == "INPUT":
                    self.input_ports[net] = pin

    def site_height(self):
        heights = {self.lef.sizes.get(site, (0, 0))[1] for site, *_ in self.design.rows}
        heights.discard(0)
        if not heights:
            raise ParseError("the DEF has no ROW on a site that the LEF defines")
        return min(heights)

    def core_box(self):
        boxes = self.row_boxes()
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def macros(self):
        return {name: component for name, component in self.design.components.items()
                if self.lef.classes.get(component["master"], "").startswith("BLOCK")}

    def cells(self):
        for name, component in self.design.components.items():
            kind = self.lef.classes.get(component["master"])
            if kind is None:
                raise ParseError(f"component {name} has master {component['master']}, which no LEF defines")
            if kind.startswith("CORE") and kind != "CORE SPACER":
                yield name, component

    # Check the utilization at the first placement
    def utilization(self):
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        cell_area = 0.0
        unplaced = 0
        for _, component in self.cells():
            width, height = self.lef.sizes[component["master"]]
            cell_area += width * height
            unplaced += component["at"] is None
        macro_area = sum(math.prod(self.lef.sizes[component["master"]]) for component in self.macros().values())
        value = (cell_area + macro_area) / core_area
        goal, tolerance = self.target["utilization"], self.target["tolerance"]
        if self.routed:
            tolerance = self.target.get("routed_tolerance", tolerance)
        ok = abs(value - goal) <= tolerance and unplaced == 0
        self.report.result("utilization", ok,
                           f"{value:.1%} of a {core_area / 1e6:.3f} mm2 core (cells {cell_area:.0f} um2, "
                           f"macros {macro_area:.0f} um2, {unplaced} unplaced), "
                           f"target {goal:.0%} +/- {tolerance:.1%}{' on the routed layout' if self.routed else ''}")

    # Check the outline proportions
    def outline(self):
        x1, y1, x2, y2 = self.design.die
        width, height = x2 - x1, y2 - y1
        ratio = width / height if height else float("inf")
        die = self.target["die"]
        frozen = abs(width - die[0]) < 0.005 and abs(height - die[1]) < 0.005
        core_ok = all(abs(have - want) < 0.005 for have, want in zip(self.core, self.target["core"]))
        ok = width > height and abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE and frozen and core_ok
        self.report.result("outline", ok, f"die {width:.2f} x {height:.2f} um, west-east to south-north "
                           f"{ratio:.3f}, target {ASPECT} within {ASPECT_TOLERANCE:.0%}, frozen outline "
                           f"{die[0]:.2f} x {die[1]:.2f} um, core "
                           f"{' '.join(f'{value:.2f}' for value in self.core)}"
                           f"{'' if core_ok else ', not ' + ' '.join(f'{value:.2f}' for value in self.target['core'])}")

    # Check the macro rows, orientations and edges
    def macro_rows(self):
        macros = self.macros()
        found = {}
        ok = True
        for row in self.sram_rows:
            for name in row[:2]:
                matches = [instance for instance in macros
                           if instance == name or re.match(re.escape(name) + r"[./]", instance)]
                if len(matches) != 1:
                    self.report.result("macros", False, f"{name}: {len(matches)} macro instances")
                    ok = False
                    continue
                component = macros[matches[0]]
                if component["master"] != self.target["sram"] or component["at"] is None:
                    self.report.result("macros", False, f"{name}: {component['master']} {component['status']}")
                    ok = False
                    continue
                found[name] = component
        if len(macros) != 2 * len(self.sram_rows):
            self.report.result("macros", False, f"{len(macros)} macros, {2 * len(self.sram_rows)} expected")
            ok = False
        problems = []
        for west, east, orient in self.sram_rows:
            for name in (west, east):
                if name in found and found[name]["orient"] != orient:
                    problems.append(f"{name} is {found[name]['orient']}, not {orient}")
        if not ok:
            if problems:
                self.report.result("macros", False, "; ".join(problems))
            return
        tolerance = self.row_height
        tops = []
        for west, east, orient in self.sram_rows:
            west_box = component_box(found[west], self.lef)
            east_box = component_box(found[east], self.lef)
            if abs(west_box[0] - self.core[0]) > tolerance:
                problems.append(f"{west} is {west_box[0] - self.core[0]:.2f} um from the west core edge")
            if abs(east_box[2] - self.core[2]) > tolerance:
                problems.append(f"{east} is {self.core[2] - east_box[2]:.2f} um from the east core edge")
            if abs(west_box[1] - east_box[1]) > 0.01:
                problems.append(f"{west} and {east} are not level")
            tops.append((west_box[1], west_box[3]))
        if abs(tops[0][1] - self.core[3]) > tolerance:
            problems.append(f"the north row is {self.core[3] - tops[0][1]:.2f} um below the north core edge")
        if abs(tops[-1][0] - self.core[1]) > tolerance:
            problems.append(f"the south row is {tops[-1][0] - self.core[1]:.2f} um above the south core edge")
        gaps = [upper[0] - lower[1] for upper, lower in zip(tops, tops[1:])]
        center = self.center_gap()
        channels = gaps[:center] + gaps[center + 1:]
        if min(gaps) < 0:
            problems.append("rows overlap or are out of order")
        elif channels and gaps[center] <= max(channels):
            problems.append(f"the center band ({gaps[center]:.1f} um) is not the widest gap")
        self.report.result("macros", not problems, "; ".join(problems) or
                           f"{len(tops)} rows in order, "
                           f"{'channels ' + ' and '.join(f'{gap:.1f}' for gap in channels) + ' um, ' if channels else ''}"
                           f"center band {gaps[center]:.1f} um")

    # The center band lies between the last row with its pins south and
    # the first with its pins north
    def center_gap(self):
        return sum(1 for _, _, orient in self.sram_rows if orient == "N") - 1

    # Check the macro keep-outs
    def macro_keepouts(self):
        problems = []
        widths = []
        boxes = {}
        rows = self.row_boxes()
        for name, component in sorted(self.macros().items()):
            if component["at"] is None:
                problems.append(f"{name} is not placed")
                continue
            box = component_box(component, self.lef)
            if component["halo"]:
                width = min(component["halo"])
                keepout = (box[0] - component["halo"][0], box[1] - component["halo"][1],
                           box[2] + component["halo"][2], box[3] + component["halo"][3])
            else:
                width = min(gap(box, row) for row in rows)
                keepout = (box[0] - width, box[1] - width, box[2] + width, box[3] + width)
            if width <= 0:
                problems.append(f"{name} has no halo and rows reach its outline")
            widths.append(width)
            boxes[name] = (keepout[0] + 0.001, keepout[1] + 0.001, keepout[2] - 0.001, keepout[3] - 0.001)
        intruders = 0
        for name, component in self.cells():
            if component["at"] is None:
                continue
            box = component_box(component, self.lef)
            intruders += any(overlap(box, keepout) for keepout in boxes.values())
        if intruders:
            problems.append(f"{intruders} cells inside macro keep-outs")
        self.report.result("keepouts", not problems, "; ".join(problems) or
                           f"{len(boxes)} macro keep-outs of {min(widths):.2f} um or more, no cell inside")
        self.reserved_bands()

    def row_boxes(self):
        boxes = []
        for site, x, y, count_x, step_x in self.design.rows:
            width, height = self.lef.sizes[site]
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + height))
        return boxes

    # Check the reserved Metal5 bands
    def reserved_bands(self):
        layer = TOP_SIGNAL_LAYER
        if self.routed:
            self.report.skip("keepouts", f"the reserved {layer} bands are blockages of the placed design only; "
                             "on a routed layout the rules report checks them")
            return
        if self.lef.directions.get(layer) != "HORIZONTAL":
            raise ParseError(f"{layer} is not horizontal in the technology LEF")
        pitch = self.lef.pitches[layer][-1]
        origins = [start for axis, start, _, _, name in self.design.tracks if name == layer and axis == "Y"]
        bands = {}
        for block in self.design.blockages:
            box = block["box"]
            if block["layer"] == layer and abs((box[3] - box[1]) - BAND_WIDTH) < 0.011:
                center = round((box[1] + box[3]) / 2, 3)
                bands.setdefault(center, []).append((box[0], box[2]))
        problems = []
        if not origins:
            problems.append(f"no {layer} tracks")
        if not bands:
            problems.append(f"no {layer} blockage {BAND_WIDTH} um tall")
        if problems:
            self.report.result("keepouts", False, "; ".join(problems))
            return
        centers = sorted(bands)
        step = BAND_EVERY * pitch
        off_grid = [center for center in centers
                    if min(abs((center - origin) / pitch - round((center - origin) / pitch)) for origin in origins) > 0.02]
        uneven = [second - first for first, second in zip(centers, centers[1:]) if abs(second - first - step) > 0.005]
        short = 0
        for center in centers:
            spans = sorted(bands[center])
            reach = spans[0][0]
            for start, end in spans:
                if start > reach + 0.005:
                    break
                reach = max(reach, end)
            short += spans[0][0] > self.core[0] + 0.005 or reach < self.core[2] - 0.005
        expected = int((self.core[3] - self.core[1]) // step)
        if off_grid:
            problems.append(f"{len(off_grid)} bands off the {layer} track grid (first at y = {off_grid[0]})")
        if uneven:
            problems.append(f"{len(uneven)} band spacings differ from {step:.2f} um")
        if short:
            problems.append(f"{short} bands do not span the core")
        if len(centers) < expected:
            problems.append(f"{len(centers)} bands where the core height holds {expected}")
        self.report.result("keepouts", not problems, "; ".join(problems) or
                           f"{len(centers)} {layer} bands {BAND_WIDTH} um tall every {step:.2f} um across the core")

    # Check pin edges and layers
    def pin_sides(self):
        x1, y1, x2, y2 = self.design.die
        problems = []
        counts = {}
        for name, pin in sorted(self.design.pins.items()):
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["at"] is None or pin["shape"] is None:
                problems.append(f"{name} is not placed")
                continue
            box = transform(pin["shape"], pin["at"], pin["orient"])
            edges = [side for side, touching in (("west", box[0] <= x1 + 0.001), ("east", box[2] >= x2 - 0.001),
                                                  ("south", box[1] <= y1 + 0.001), ("north", box[3] >= y2 - 0.001))
                     if touching]
            for pattern, side, layer in PIN_RULES:
                if pattern.search(name):
                    break
            if edges != [side]:
                problems.append(f"{name} on {'/'.join(edges) or 'no edge'}, not {side}")
            if pin["layer"] != layer:
                problems.append(f"{name} on {pin['layer']}, not {layer}")
            if name.startswith("beamlet_") and not self.in_center_band(box):
                problems.append(f"{name} at y = {box[1]:.2f} is outside the center band")
            counts[side] = counts.get(side, 0) + 1
        if not counts:
            problems.append("no signal pins")
        summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
        shown = problems[:12] + ([f"and {len(problems) - 12} more"] if len(problems) > 12 else [])
        self.report.result("pins", not problems, "; ".join(shown) or f"{summary}, layers and band as planned")

    def in_center_band(self, box):
        macros = self.macros()
        rows = []
        center = self.center_gap()
        for index in (center, center + 1):
            name = self.sram_rows[index][0]
            matches = [component for instance, component in macros.items()
                       if (instance == name or re.match(re.escape(name) + r"[./]", instance)) and component["at"]]
            if not matches:
                return False
            rows.append(component_box(matches[0], self.lef))
        return rows[1][3] <= box[1] and box[3] <= rows[0][1]

    # Trace the scan chains
    def scan_chains(self):
        connections = {}
        for net, pins in self.design.nets.items():
            for instance, pin in pins:
                connections[(instance, pin)] = net
        ports = {}
        for name, pin in self.design.pins.items():
            if pin["net"]:
                ports.setdefault(pin["net"], []).append(name)
        for net, pins in self.design.nets.items():
            ports.setdefault(net, []).extend(pin for instance, pin in pins if instance == "PIN")
        ports = {net: sorted(set(names)) for net, names in ports.items()}
        starts = {port: net for net, names in ports.items() for port in names}
        flops = {name for name, component in self.design.components.items()
                 if re.match(r"sg13g2_s?df", component["master"])}
        plain = sorted(name for name in flops if not self.design.components[name]["master"].startswith("sg13g2_sdf"))
        problems = []
        lengths = {}
        chained = set()
        for index in range(CHAINS):
            start = f"scan_in[{index}]"
            if start not in self.design.pins:
                problems.append(f"no port {start}")
                continue
            chain, end, error = self.trace(starts.get(start), connections, ports)
            if error:
                problems.append(f"chain {index}: {error}")
                continue
            if end != f"scan_out[{index}]":
                problems.append(f"chain {index} ends at {end}")
            members = [name for name, kind in chain if kind == "flop"]
            lengths[index] = len(members)
            chained.update(members)
            if members and SYNCHRONIZER_FIRST_STAGE.search(members[-1]):
                problems.append(f"chain {index} ends on synchronizer stage {members[-1]}")
            problems.extend(f"chain {index}: {crossing}" for crossing in self.domain_hops(chain, connections))
        if plain:
            problems.append(f"{len(plain)} flip-flops without scan (first {plain[0]})")
        left = sorted(flops - chained - set(plain))
        if left:
            problems.append(f"{len(left)} scan flip-flops on no chain (first {left[0]})")
        if len(lengths) == CHAINS:
            mean = sum(lengths.values()) / CHAINS
            spread = max(lengths.values()) - min(lengths.values())
            if spread > max(1.0, CHAIN_BALANCE * mean):
                problems.append(f"lengths {min(lengths.values())} to {max(lengths.values())} differ by more "
                                f"than {CHAIN_BALANCE:.0%} of {mean:.1f}")
        shown = problems[:12] + ([f"and {len(problems) - 12} more"] if len(problems) > 12 else [])
        self.report.result("scan", not problems, "; ".join(shown) or
                           f"{CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flip-flops, "
                           f"{len(chained)} in all")

    def is_buffer(self, master):
        return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None

    def trace(self, net, connections, ports):
        chain = []
        seen = set()
        while True:
            if net is None or net in seen:
                return chain, None, "loops back or leaves a pin unconnected"
            seen.add(net)
            ends = []
            pending = [net]
            while pending:
                current = pending.pop()
                for port in ports.get(current, []):
                    if port.startswith("scan_out"):
                        ends.append(("port", port, None))
                for instance, pin in self.design.nets.get(current, []):
                    if instance == "PIN":
                        continue
                    master = self.design.components.get(instance, {}).get("master", "")
                    if self.is_buffer(master) and pin in self.lef.inputs(master):
                        pending.append(connections.get((instance, self.lef.outputs(master)[0])))
                    elif master.startswith("sg13g2_sdf") and pin == "SCD":
                        ends.append(("flop", instance, master))
                    elif master.startswith("sg13g2_dl") and pin == "D":
                        ends.append(("latch", instance, master))
            if len(ends) != 1:
                where = chain[-1][0] if chain else "the input"
                return chain, None, f"{len(ends)} scan successors after {where}"
            kind, name, master = ends[0]
            if kind == "port":
                return chain, name, None
            chain.append((name, kind))
            output = "Q" if (name, "Q") in connections else "Q_N"
            net = connections.get((name, output))

    def clock_source(self, instance, connections, pin):
        net = connections.get((instance, pin))
        for _ in range(200):
            if net is None:
                return None
            if net in self.input_ports:
                return self.input_ports[net]
            drivers = [(name, pin) for name, pin in self.design.nets.get(net, [])
                       if name != "PIN" and pin in self.lef.outputs(self.design.components.get(name, {}).get("master"))]
            if len(drivers) != 1:
                return None
            name, _ = drivers[0]
            master = self.design.components[name]["master"]
            if self.is_buffer(master):
                net = connections.get((name, self.lef.inputs(master)[0]))
            elif "gcp" in master:
                net = connections.get((name, "CLK"))
            else:
                return None
        return None

    def domain_hops(self, chain, connections):
        problems = []
        previous = None
        latch_between = False
        for name, kind in chain:
            if kind == "latch":
                latch_between = True
                continue
            domain = self.clock_source(name, connections, "CLK")
            if domain is None:
                problems.append(f"clock of {name} not traced to a port")
                return problems
            if previous == "hclk" and domain == "clk" and not latch_between:
                problems.append(f"hclk to clk without a lockup latch at {name}")
            previous = domain
            latch_between = False
        return problems

    # Hold the flow settings to the targets
    def flow_settings(self):
        values = {}
        for _, text in self.settings:
            values.update(tcl_settings(text))
        rows = " ".join(f"{west} {east} {'R0' if orient == 'N' else 'MX'}" for west, east, orient in self.sram_rows)
        expected = {
            "die_box": lambda value: [float(number) for number in value.split()] == [0.0, 0.0, *self.target["die"]],
            "core_box": lambda value: [float(number) for number in value.split()] == list(self.target["core"]),
            "reserved_layer": lambda value: value == TOP_SIGNAL_LAYER,
            "reserved_every": lambda value: int(value) == BAND_EVERY,
            "padding_sites": lambda value: int(value) >= 1,
            "padding_min_signal_pins": lambda value: int(value) <= 5,
            "side_pin_layer": lambda value: value == "Metal3",
            "south_pin_layer": lambda value: value == "Metal2",
            "scan_chain_count": lambda value: int(value) == CHAINS,
            "scan_balance": lambda value: float(value) <= CHAIN_BALANCE,
            "spare_reach": lambda value: float(value) <= SPARE_REACH,
            "spare_tie_fanout": lambda value: int(value) <= SPARE_TIE_FANOUT,
            "macro_rows": lambda value: re.sub(r"\b(north|second|third|south)\b|[{}]", " ", value).split()
            == rows.split(),
        }
        problems = []
        for name, test in expected.items():
            if name not in values:
                problems.append(f"{name} is not set")
            elif not test(values[name].strip()):
                problems.append(f"{name} is {' '.join(values[name].split())}")
        self.report.result("settings", not problems, "; ".join(problems) or
                           f"{len(expected)} settings agree with the targets")

    # Check routing layers in the settings and the database
    def routing_layers(self):
        top = self.lef.layer_index(TOP_SIGNAL_LAYER)
        problems = []
        signal = []
        clock = []
        for path, text in self.settings:
            values = tcl_settings(text)
            if "top_signal_layer" in values:
                signal.append(values["top_signal_layer"])
            if "clock_layers" in values:
                clock.extend(values["clock_layers"].split())
            elif "clock_layer_count" in values and "top_signal_layer" in values:
                level = self.lef.layer_index(values["top_signal_layer"])
                clock.extend(self.lef.layers[level - int(values["clock_layer_count"]) + 1:level + 1])
            for match in re.finditer(r"\bMAX_ROUTING_LAYER\b\s*(?:[:?+]?=|\))?\s*\"?(\w+)", text):
                signal.append(match.group(1))
            for match in re.finditer(r"set_routing_layers\b[^\n]*?-signal\s+\{?\$?(\w+)\}?-\{?\$?(\w+)", text):
                signal.append(match.group(2))
            for match in re.finditer(r"set_routing_layers\b[^\n]*?-clock\s+\{?(\w+)\}?-\{?(\w+)", text):
                clock.extend(match.groups())
            for match in re.finditer(r"\b(?:MIN|MAX)_CLK_ROUTING_LAYER\b\s*(?:[:?+]?=|\))?\s*\"?(\w+)", text):
                clock.append(match.group(1))
        if not signal:
            problems.append("no signal routing layer found in the settings")
        for layer in signal:
            if self.lef.layer_index(layer) > top:
                problems.append(f"signals may route on {layer}")
        if not clock:
            problems.append("no clock routing layers found in the settings")
        for layer in clock:
            if layer not in CLOCK_LAYERS:
                problems.append(f"clock trunks may route on {layer}")
        above = sorted(net for net, layers in self.design.routed_layers.items()
                       if any(layer in self.lef.layers and self.lef.layer_index(layer) > top for layer in layers))
        if above:
            problems.append(f"{len(above)} signal nets routed above {TOP_SIGNAL_LAYER} (first {above[0]})")
        self.report.result("layers", not problems, "; ".join(problems) or
                           f"signals up to {max(signal, key=self.lef.layer_index)}, clock trunks on "
                           f"{'/'.join(sorted(set(clock)))}, {len(self.design.routed_layers)} routed nets within")

    # Hold the spare cell field to its settings
    def spares(self):
        values = {}
        for _, text in self.settings:
            values.update(tcl_settings(text))
        needed = ("spare_prefix", "spare_groups", "spare_reach", "spare_tie_fanout", "spare_lower_row",
                  "spare_upper_row", "spare_forbidden_fences", "macro_halo")
        missing = [name for name in needed if name not in values]
        if missing:
            self.report.result("spares", False, f"{', '.join(missing)} not set in the settings")
            return
        prefix = values["spare_prefix"]
        kinds = {}
        for row in ("spare_lower_row", "spare_upper_row"):
            words = values[row].split()
            if not words or len(words) % 3:
                raise ParseError(f"{row} is not a list of kind, cell and padding")
            kinds.update(zip(words[0::3], words[1::3]))

        # Sort the spares into groups by name and master
        placed = dict(self.cells())
        spares = {name: component for name, component in placed.items() if name.startswith(prefix)}
        groups = {}
        strays = []
        for name, component in sorted(spares.items()):
            match = re.match(re.escape(prefix) + r"(g\d+)_(\w+)$", name)
            if match is None or kinds.get(match.group(2)) != component["master"] or component["at"] is None:
                strays.append(name)
                continue
            groups.setdefault(match.group(1), {})[match.group(2)] = name
        complete = {group: members for group, members in groups.items() if len(members) == len(kinds)}
        partial = sorted(set(groups) - set(complete), key=lambda group: int(group[1:]))

        # Count the groups and their share of the placed cells
        stated = int(values["spare_groups"])
        share = len(spares) / len(placed) if placed else 1.0
        problems = []
        if len(complete) != stated:
            numbers = {int(group[1:]) for group in complete}
            absent = [f"{prefix}g{number}" for number in range(max(numbers | {stated - 1}) + 1) if number not in numbers]
            named = ", ".join(absent[:3]) + (f" and {len(absent) - 3} more" if len(absent) > 3 else "")
            problems.append(f"{len(complete)} complete groups, {stated} stated" +
                            (f", {named} missing or incomplete" if absent else ""))
        if partial:
            lacking = sorted(set(kinds) - set(groups[partial[0]]))
            problems.append(f"{len(partial)} incomplete group{'s' if len(partial) > 1 else ''} (first "
                            f"{prefix}{partial[0]} without {' '.join(lacking)})")
        if strays:
            problems.append(f"{len(strays)} spare cells of no kind, master or place of a group (first {strays[0]})")
        if share > SPARE_SHARE:
            problems.append(f"spare cells over {SPARE_SHARE:.0%} of the placed cells")
        figures = (f"{len(complete)} groups of {len(kinds)} cells, {len(spares)} cells, {share:.2%} of "
                   f"{len(placed):,} placed cells")
        self.report.result("spares", not problems, "; ".join(problems + [figures]))

        # Find each complete group's center, the middle of the box around its cells
        centers = {}
        for group, members in complete.items():
            boxes = [component_box(placed[name], self.lef) for name in members.values()]
            centers[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        halos, channels = self.sram_keepouts(float(values["macro_halo"]))
        reach = float(values["spare_reach"])
        self.spare_reach(list(centers.values()), reach, halos + channels)
        if not spares:
            self.report.skip("spare_keepouts", "no spare cells")
            self.report.skip("spare_ties", "no spare cells")
            if self.changes_path:
                self.spare_free_reach(kinds, complete, centers, set(), reach, halos + channels)
            return
        forbidden = values["spare_forbidden_fences"].split()
        self.spare_keepouts({name: component for name, component in spares.items() if component["at"]},
                            halos, channels, forbidden)
        if self.changes_path is None:
            self.spare_ties(prefix, spares, int(values["spare_tie_fanout"]))
            return
        free = self.spare_ties_used(prefix, spares, int(values["spare_tie_fanout"]))
        self.spare_free_reach(kinds, complete, centers, free, reach, halos + channels)

    # SRAMs with their halos, and the channels between stacked SRAMs
    def sram_keepouts(self, halo):
        srams = [component_box(component, self.lef) for component in self.macros().values() if component["at"]]
        halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in srams]

        # Only a gap lower than the SRAMs makes a channel, so that the
        # center band between rows 2 and 3 stays standard-cell area
        channels = []
        for lower in srams:
            for upper in srams:
                span = min(lower[2], upper[2]) - max(lower[0], upper[0])
                height = upper[1] - lower[3]
                if span > 0 and 0 < height < min(lower[3] - lower[1], upper[3] - upper[1]):
                    channels.append((max(self.core[0], min(lower[0], upper[0]) - halo), lower[3],
                                     min(self.core[2], max(lower[2], upper[2]) + halo), upper[1]))
        return halos, channels

    # Lay the grid over the standard-cell area, outside the excluded boxes
    def reach_points(self, excluded):
        half = SPARE_GRID / 2
        columns = math.ceil((self.core[2] - self.core[0] - half) / SPARE_GRID)
        rows = math.ceil((self.core[3] - self.core[1] - half) / SPARE_GRID)
        points = {}
        for row in range(rows):
            y = self.core[1] + half + row * SPARE_GRID
            for column in range(columns):
                x = self.core[0] + half + column * SPARE_GRID
                if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in excluded):
                    points[(column, row)] = (x, y)
        return points

    # Check that every point of the standard-cell area has a group within reach
    def spare_reach(self, centers, reach, excluded):
        points = self.reach_points(excluded)
        if not points:
            self.report.result("spare_reach", False, "no grid point in the standard-cell area")
            return
        distances = {cell: min((abs(x - cx) + abs(y - cy) for cx, cy in centers), default=math.inf)
                     for cell, (x, y) in points.items()}
        farthest = max(distances, key=distances.get)
        where = f"farthest ({points[farthest][0]:.1f}, {points[farthest][1]:.1f}) um"
        where += f" at {distances[farthest]:.1f} um" if centers else ", no complete group"
        beyond = {cell for cell, distance in distances.items() if distance > reach}
        if not beyond:
            self.report.result("spare_reach", True,
                               f"{len(points):,} points of a {SPARE_GRID:g} um grid over the standard-cell area "
                               f"within {reach:g} um of a group, {where}")
            return

        # Join the points beyond reach into patches of touching grid cells
        patches = []
        left = set(beyond)
        while left:
            pending = [left.pop()]
            patch = []
            while pending:
                column, row = pending.pop()
                patch.append(points[(column, row)])
                for step in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)):
                    neighbour = (column + step[0], row + step[1])
                    if neighbour in left:
                        left.remove(neighbour)
                        pending.append(neighbour)
            patches.append(patch)
        patches.sort(key=len, reverse=True)
        shown = [f"{len(patch)} around ({sum(x for x, _ in patch) / len(patch):.0f}, "
                 f"{sum(y for _, y in patch) / len(patch):.0f}) um" for patch in patches[:4]]
        if len(patches) > 4:
            shown.append(f"{sum(len(patch) for patch in patches[4:])} in {len(patches) - 4} more")
        self.report.result("spare_reach", False,
                           f"{len(beyond):,} of {len(points):,} points of the standard-cell area beyond {reach:g} um "
                           f"of every complete group, in {len(patches)} patch{'es' if len(patches) > 1 else ''}: "
                           f"{', '.join(shown)}; {where}")

    # Keep the spares out of the SRAM halos, channels, port fences and
    # blockages. A spare in another fence lies wholly inside it.
    def spare_keepouts(self, spares, halos, channels, forbidden):
        areas = [("an SRAM halo", box) for box in halos] + [("a channel", box) for box in channels]
        shared = []
        for region in self.design.regions:
            if any(fnmatch.fnmatch(region["name"], pattern) for pattern in forbidden):
                areas.append((f"fence {region['name']}", region["box"]))
            else:
                shared.append(region)
        blockages = [block["box"] for block in self.design.blockages if block["kind"] == "PLACEMENT"]
        areas += [("a placement blockage", box) for box in blockages]
        intruders = []
        for name, component in sorted(spares.items()):
            box = component_box(component, self.lef)
            intruders.extend(f"{name} in {area}" for area, box_of_area in areas if overlap(box, box_of_area))
            for region in shared:
                inner = region["box"]
                if overlap(box, inner) and not (inner[0] <= box[0] and box[2] <= inner[2] and
                                                inner[1] <= box[1] and box[3] <= inner[3]):
                    intruders.append(f"{name} across the edge of fence {region['name']}")
        shown = intruders[:12] + ([f"and {len(intruders) - 12} more"] if len(intruders) > 12 else [])
        self.report.result("spare_keepouts", not intruders, "; ".join(shown) or
                           f"{len(spares)} spare cells clear of {len(halos)} SRAM halos, {len(channels)} channels, "
                           f"{len(self.design.regions)} fences and {len(blockages)} placement blockages")

    def pin_nets(self):
        connections = {}
        for net, pins in self.design.nets.items():
            for instance, pin in pins:
                connections[(instance, pin)] = net
        return connections

    # Find where one spare departs from a free one. The rules for a
    # flip-flop's output and a tie's loads come apart, since only the ECO
    # layout applies them.
    def spare_pins(self, prefix, name, connections):
        master = self.design.components[name]["master"]
        group = re.match(re.escape(prefix) + r"(g\d+)_", name)
        flop = master.startswith("sg13g2_sdf")
        findings = []
        extra = []
        tied = 0
        for pin in self.lef.inputs(master):
            if flop and pin in ("CLK", "SCD", "SCE"):
                continue
            net = connections.get((name, pin))
            if net is None:
                findings.append((f"{pin} is open", f"{pin} open"))
                continue
            drivers = [instance for instance, driver_pin in self.design.nets[net] if instance != "PIN" and
                       driver_pin in self.lef.outputs(self.design.components.get(instance, {}).get("master"))]
            tie = drivers[0] if len(drivers) == 1 else ""
            if group is None or not tie.startswith(f"{prefix}{group.group(1)}_") or \
                    self.lef.inputs(self.design.components[tie]["master"]):
                findings.append((f"{pin} on {net}, not on a tie of its group", f"{pin} on {net}"))
            else:
                tied += 1
        tie_loads = []
        for pin in self.lef.outputs(master):
            net = connections.get((name, pin))
            count = len(self.design.nets[net]) - 1 if net else 0
            loads = [load for load in self.design.nets[net] if load != (name, pin)] if net else []
            if not self.lef.inputs(master):
                tie_loads.append(count)
                outside = [f"{instance}/{load_pin}" for instance, load_pin in loads
                           if group is None or not instance.startswith(f"{prefix}{group.group(1)}_")]
                if outside:
                    extra.append(f"{pin} drives {outside[0]}" +
                                 (f" and {len(outside) - 1} more" if len(outside) > 1 else "") + " outside its group")
            elif not flop and count:
                text = f"{pin} drives {count} pin{'s' if count > 1 else ''}"
                findings.append((text, text))
            elif flop and len(loads) > 1:
                extra.append(f"{pin} drives {len(loads)} pins, more than its chain's one")
        return findings, extra, tied, tie_loads

    # Check that the spare inputs are tied within their group and gate outputs are open
    def spare_ties(self, prefix, spares, fanout):
        connections = self.pin_nets()
        problems = []
        tied = 0
        most = 0
        for name in sorted(spares):
            findings, _, count, tie_loads = self.spare_pins(prefix, name, connections)
            problems.extend(f"{name}/{full}" for full, _ in findings)
            tied += count
            for loads in tie_loads:
                most = max(most, loads)
                if loads > fanout:
                    problems.append(f"{name} drives {loads} loads, more than {fanout}")
        shown = problems[:12] + ([f"and {len(problems) - 12} more"] if len(problems) > 12 else [])
        self.report.result("spare_ties", not problems, "; ".join(shown) or
                           f"{tied} spare inputs on ties of their groups, at most {most} loads a tie, "
                           f"gate outputs open")

    # Hold the spares to the change log of an ECO. A spare that the log
    # names as used is exempt from the tie rules but must be in use, every
    # other spare must still be free, and every logged connection must be
    # in the DEF. Returns the free spares.
    def spare_ties_used(self, prefix, spares, fanout):
        if self.changes is None:
            self.report.result("spare_ties", False,
                               f"change log {self.changes_path} cannot be read: {self.changes_error}")
            return None
        problems = []
        for name, (number, kind) in sorted(self.changes.used.items()):
            if name not in spares:
                problems.append(f"{name} is logged as used but is no spare cell of the layout")
            elif name != f"{prefix}g{number}_{kind}":
                problems.append(f"{name} is logged as used as the {kind} of group {number}")

        # Sort the spares into used and free
        connections = self.pin_nets()
        free = set()
        used = 0
        tied = 0
        most = 0
        for name in sorted(spares):
            findings, extra, count, tie_loads = self.spare_pins(prefix, name, connections)
            for loads in tie_loads:
                most = max(most, loads)
                if loads > fanout:
                    problems.append(f"{name} drives {loads} loads, more than {fanout}")
            departures = [short for _, short in findings] + extra
            if name in self.changes.used:
                if departures:
                    used += 1
                else:
                    problems.append(f"{name} is logged as used but still free")
            elif departures:
                problems.append(f"{name} is neither free nor logged as used: {', '.join(departures)}")
            else:
                free.add(name)
                tied += count

        # Find every logged connection in the DEF
        for instance, pin, net in self.changes.connected:
            if (instance, pin) in self.design.nets.get(net, ()):
                continue
            if instance not in self.design.components:
                where = "no such instance"
            elif (instance, pin) in connections:
                where = f"it is on {connections[(instance, pin)]}"
            else:
                where = "it is on no net"
            problems.append(f"the DEF does not show {instance}/{pin} on {net}, {where}")
        shown = problems[:12] + ([f"and {len(problems) - 12} more"] if len(problems) > 12 else [])
        self.report.result("spare_ties", not problems, "; ".join(shown) or
                           f"{used} spares logged as used and in use, {len(free)} free with {tied} inputs on "
                           f"ties of their groups and gate outputs open, at most {most} loads a tie, "
                           f"{len(self.changes.connected)} logged connections in the DEF")
        return free

    # Report how far the free cells of each kind reach, the groups whose
    # cell of that kind is in use left out. A point beyond reach is a
    # figure for the next fix, not a failure.
    def spare_free_reach(self, kinds, complete, centers, free, reach, excluded):
        if free is None:
            self.report.result("spare_free_reach", False,
                               f"change log {self.changes_path} cannot be read: {self.changes_error}")
            return
        points = self.reach_points(excluded)
        if not points:
            self.report.result("spare_free_reach", False, "no grid point in the standard-cell area")
            return
        figures = {}
        known = {}
        for kind in kinds:
            groups = frozenset(group for group, members in complete.items() if members[kind] in free)
            if not groups:
                continue
            if groups not in known:
                near = [centers[group] for group in groups]
                distances = {cell: min(abs(x - cx) + abs(y - cy) for cx, cy in near)
                             for cell, (x, y) in points.items()}
                farthest = max(distances, key=distances.get)
                known[groups] = (points[farthest], distances[farthest],
                                 sum(distance > reach for distance in distances.values()))
            figures[kind] = (len(groups), *known[groups])
            (x, y), distance, beyond = known[groups]
            print(f"spare_free_reach {kind}: free in {len(groups)} of {len(complete)} groups, farthest "
                  f"({x:.1f}, {y:.1f}) um at {distance:.1f} um, {beyond:,} of {len(points):,} points beyond "
                  f"{reach:g} um", flush=True)
        lacking = [kind for kind in kinds if kind not in figures]
        if lacking:
            self.report.result("spare_free_reach", False,
                               f"no free {', '.join(lacking)} in any complete group")
            return
        worst = max(figures, key=lambda kind: figures[kind][2])
        far = [f"{kind} {figures[kind][3]:,}" for kind in kinds if figures[kind][3]]
        counts = [count for count, *_ in figures.values()]
        spread = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
        self.report.result("spare_free_reach", True,
                           f"every kind free in {spread} of {len(complete)} groups, "
                           + (f"points beyond {reach:g} um of a free cell by kind: {', '.join(far)}" if far
                              else f"every point within {reach:g} um of a free cell of each kind")
                           + f", farthest {figures[worst][2]:.1f} um ({worst})")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--design", choices=sorted(DESIGNS), default="rfi_slice", help="design whose targets hold")
    parser.add_argument("settings", nargs="+", help="flow settings files")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--lef", action="append", default=None, help="LEF files, technology first")
    parser.add_argument("--pending", help="pending file whose keys leave a listed miss open")
    parser.add_argument("--routed", action="store_true", help="the DEF is a routed layout, not the placed design")
    parser.add_argument("--changes", metavar="LOG", help="change log of an ECO on the DEF, whose used spares "
                        "are exempt from the tie rules")
    arguments = parser.parse_args()
    target = DESIGNS[arguments.design]
    lefs = arguments.lef or [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                             os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                             os.path.join(kit, "sg13g2_sram", "lef", target["sram"] + ".lef")]
    report = Report(read_pending(arguments.pending) if arguments.pending else ())
    try:
        lef = Lef()
        for path in lefs:
            print(f"reading {path}", flush=True)
            lef.read(path)
        settings = []
        for path in arguments.settings:
            print(f"reading {path}", flush=True)
            with open(path) as handle:
                settings.append((path, handle.read()))
        print(f"reading {arguments.def_file}", flush=True)
        design = Def(arguments.def_file)
        print(f"targets of {arguments.design}", flush=True)
        checker = Checker(design, lef, settings, report, target)
        checker.routed = arguments.routed
        if arguments.changes:
            print(f"reading {arguments.changes}", flush=True)
            checker.changes_path = arguments.changes
            try:
                checker.changes = ChangeLog(arguments.changes)
                print(f"change log: {checker.changes.summary()}", flush=True)
            except (ParseError, OSError, UnicodeDecodeError) as error:
                checker.changes_error = getattr(error, "strerror", None) or str(error)
                print(f"change log: {checker.changes_error}", flush=True)
        for check in (checker.utilization, checker.outline, checker.macro_rows, checker.macro_keepouts,
                      checker.pin_sides, checker.scan_chains, checker.flow_settings, checker.routing_layers,
                      checker.spares):
            check()
    except (ParseError, OSError, KeyError, IndexError, ValueError) as error:
        report.result("parse", False, f"{type(error).__name__}: {error}")
        print(f"{report.passed} passed, {report.failed} failed", flush=True)
        return 2
    print(f"{report.passed} passed, {report.open} open, {report.failed} failed, {report.skipped} skipped", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
