#!/usr/bin/env python3
# ============================================================================
# pin_edges.py  Signal pins on their planned edges and spacing
# ============================================================================

import argparse
import fnmatch
import re
import sys

import layout_reader
import levels

# Element input north, drain south, everything else west
EDGE_RULES = [
    ("elem_*", "north"),
    ("drain_*", "south"),
    ("*", "west"),
]

SPACING_TOLERANCE = 0.0005

# Shape centre in the pin's own frame, turned by its orientation
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def planned_edge(name):
    base = name.split("[")[0]
    for pattern, edge in EDGE_RULES:
        if fnmatch.fnmatchcase(base, pattern):
            return edge
    return None


PIN_NAME = re.compile(r"^\s*-\s+(\S+)")
PIN_SHAPE = re.compile(r"\bLAYER\s+\S+[^(;]*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
PIN_PLACE = re.compile(r"\b(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)")


def pin_centres(path, design):
    """Centre of the first port's shapes of every placed pin."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise layout_reader.CheckError(f"DEF {path}: {error.strerror}")
    start = re.search(r"^\s*PINS\s+\d+\s*;", text, re.MULTILINE)
    end = text.find("END PINS", start.end()) if start else -1
    if end < 0:
        raise layout_reader.CheckError(f"DEF {path} has no PINS section")
    centres = {}
    for statement in text[start.end():end].split(";"):
        name = PIN_NAME.match(statement)
        place = PIN_PLACE.search(statement)
        if name is None or place is None:
            continue
        units = design.units
        boxes = [[float(value) / units for value in shape.groups()]
                 for shape in PIN_SHAPE.finditer(statement, 0, place.start())]
        offset = (0.0, 0.0)
        if boxes:
            offset = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                      (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        turn = ORIENTATIONS.get(place.group(3), ORIENTATIONS["N"])
        dx, dy = turn(*offset)
        centres[layout_reader.unescape(name.group(1))] = (float(place.group(1)) / units + dx,
                                                          float(place.group(2)) / units + dy)
    return centres


def pin_edge(design, x, y):
    left, bottom, right, top = design.die
    distances = {
        "west": abs(x - left),
        "east": abs(right - x),
        "south": abs(y - bottom),
        "north": abs(top - y),
    }
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def check_spacing(edge, pins, level, failures, lines):
    """Neighbouring pins along one edge, centre to centre."""
    spacing = levels.PIN_SPACING.get(edge)
    if spacing is None or len(pins) < 2:
        return
    along = 1 if edge in ("west", "east") else 0
    ordered = sorted(pins, key=lambda item: item[1][along])
    closest = None
    for (name_a, centre_a), (name_b, centre_b) in zip(ordered, ordered[1:]):
        distance = centre_b[along] - centre_a[along]
        if closest is None or distance < closest[0]:
            closest = (distance, name_a, name_b)
        if distance >= spacing - SPACING_TOLERANCE:
            continue
        frozen = level.pin_exceptions.get((name_a, name_b), level.pin_exceptions.get((name_b, name_a)))
        if frozen is not None and distance >= frozen - SPACING_TOLERANCE:
            lines.append(f"{edge:5s} stated exception of the frozen pins: {name_a} / {name_b} "
                         f"{distance:.3f} um (frozen at {frozen:.3f} um)")
            continue
        failures.append(f"{name_a} and {name_b} on the {edge} edge {distance:.3f} um apart, "
                        f"at least {spacing:.3f} um planned")
    lines.append(f"{edge:5s} closest centres {closest[0]:.3f} um ({closest[1]} / {closest[2]}), "
                 f"at least {spacing:.3f} um planned")


def check(design, level, centres):
    failures = []
    lines = []
    by_edge = {"north": [], "south": [], "west": [], "east": []}
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signal_pins:
        failures.append("the DEF has no signal pins")
    for pin in sorted(signal_pins, key=lambda p: p.name):
        if pin.x is None or pin.name not in centres:
            failures.append(f"{pin.name} is not placed")
            continue
        centre = centres[pin.name]
        edge, distance = pin_edge(design, *centre)
        # Pin shapes sit on the die boundary; anything further in is not an edge pin
        if distance > 1.0:
            failures.append(f"{pin.name} lies {distance:.2f} um inside the die")
            continue
        by_edge[edge].append((pin.name, centre))
        expected = planned_edge(pin.name)
        if edge != expected:
            failures.append(f"{pin.name} on the {edge} edge, planned {expected}")
    lines += [f"{edge:5s} {len(pins):5d} pins" for edge, pins in by_edge.items()]

    # Spacing along each edge
    lines.append(f"level {level.name}: {len(level.pin_exceptions)} stated exceptions of the frozen pins")
    for edge, pins in by_edge.items():
        check_spacing(edge, pins, level, failures, lines)
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="pin edges and spacing of a placed DEF")
    parser.add_argument("def_file")
    levels.add_argument(parser)
    arguments = parser.parse_args()
    try:
        level = levels.select(arguments.level)
        design = layout_reader.read_def(arguments.def_file, want_nets=False)
        centres = pin_centres(arguments.def_file, design)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("pin_edges", error)
    except (IndexError, ValueError) as error:
        layout_reader.fail_to_run("pin_edges", f"unreadable input ({error})")
    failures, lines = check(design, level, centres)
    return layout_reader.report("pin_edges", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
