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


def edge_orders(design, centres):
    """Signal pins of each edge in order, west from the north, north and south from the west."""
    orders = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.name not in centres:
            continue
        edge, _ = pin_edge(design, *centres[pin.name])
        orders.setdefault(edge, []).append(pin.name)
    for edge, names in orders.items():
        if edge in ("west", "east"):
            names.sort(key=lambda name: -centres[name][1])
        else:
            names.sort(key=lambda name: centres[name][0])
    return orders


def add_reference_argument(parser):
    parser.add_argument("--pin-reference", metavar="DEF",
                        help="layout whose pins the level keeps, in place of the level's own")


def read_reference(level, path=None):
    """Pins of the layout that the level keeps, or None."""
    reference = levels.pin_reference(level)
    if reference is None:
        if path:
            raise layout_reader.CheckError(f"level {level.name} keeps the pins of no other layout")
        return None
    name, path = reference[0], path or reference[1]
    design = layout_reader.read_def(path, want_nets=False)
    return name, path, design, pin_centres(path, design)


def check_reference(design, centres, reference, failures, lines):
    """Edges, layers and order of every signal pin against the reference."""
    name, path, reference_design, reference_centres = reference
    lines.append(f"pins of {name}: {path}")
    orders = edge_orders(design, centres)
    reference_orders = edge_orders(reference_design, reference_centres)
    reference_edges = {pin: edge for edge, names in reference_orders.items() for pin in names}
    edges = {pin: edge for edge, names in orders.items() for pin in names}
    for pin in sorted(set(reference_edges) - set(edges)):
        failures.append(f"{pin} of {name} is missing")
    for pin in sorted(set(edges) - set(reference_edges)):
        failures.append(f"{pin} is not a pin of {name}")
    for pin in sorted(set(edges) & set(reference_edges)):
        if edges[pin] != reference_edges[pin]:
            failures.append(f"{pin} on the {edges[pin]} edge, on the {reference_edges[pin]} edge in {name}")
        layers = design.pins[pin].layers
        reference_layers = reference_design.pins[pin].layers
        if layers != reference_layers:
            failures.append(f"{pin} on {' '.join(layers) or 'no layer'}, on {' '.join(reference_layers)} in {name}")

    # Order along each edge, of the pins that both hold there
    for edge in ("north", "south", "west", "east"):
        common = {pin for pin in orders.get(edge, []) if reference_edges.get(pin) == edge}
        order = [pin for pin in orders.get(edge, []) if pin in common]
        reference_order = [pin for pin in reference_orders.get(edge, []) if pin in common]
        if not order and not reference_orders.get(edge):
            continue
        moved = next((index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b), None)
        if moved is not None:
            failures.append(f"{edge} edge: place {moved + 1} holds {order[moved]}, {reference_order[moved]} in "
                            f"{name}")
        layer_names = sorted({layer for pin in order for layer in design.pins[pin].layers})
        lines.append(f"{edge:5s} {len(order)} pins on {' '.join(layer_names) or 'no layer'}, order of {name} "
                     f"{'kept' if moved is None else 'not kept'}")


def check(design, level, centres, reference=None):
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
    if reference is not None:
        check_reference(design, centres, reference, failures, lines)
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="pin edges and spacing of a placed DEF")
    parser.add_argument("def_file")
    levels.add_argument(parser)
    add_reference_argument(parser)
    arguments = parser.parse_args()
    try:
        level = levels.select(arguments.level)
        design = layout_reader.read_def(arguments.def_file, want_nets=False)
        centres = pin_centres(arguments.def_file, design)
        reference = read_reference(level, arguments.pin_reference)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("pin_edges", error)
    except (IndexError, ValueError) as error:
        layout_reader.fail_to_run("pin_edges", f"unreadable input ({error})")
    failures, lines = check(design, level, centres, reference)
    levels.judge_top(design, level, failures)
    return layout_reader.report("pin_edges", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
