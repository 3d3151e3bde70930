#!/usr/bin/env python3
# ============================================================================
# pin_edges.py  Signal pins on their planned die edges
# ============================================================================

import argparse
import fnmatch
import sys

import layout_reader

# Element input north, drain south, everything else west
EDGE_RULES = [
    ("elem_*", "north"),
    ("drain_*", "south"),
    ("*", "west"),
]


def planned_edge(name):
    base = name.split("[")[0]
    for pattern, edge in EDGE_RULES:
        if fnmatch.fnmatchcase(base, pattern):
            return edge
    return None


def pin_edge(design, pin):
    left, bottom, right, top = design.die
    distances = {
        "west": abs(pin.x - left),
        "east": abs(right - pin.x),
        "south": abs(pin.y - bottom),
        "north": abs(top - pin.y),
    }
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def check(design):
    failures = []
    counts = {"north": 0, "south": 0, "west": 0, "east": 0}
    signal_pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signal_pins:
        failures.append("the DEF has no signal pins")
    for pin in sorted(signal_pins, key=lambda p: p.name):
        if pin.x is None:
            failures.append(f"{pin.name} is not placed")
            continue
        edge, distance = pin_edge(design, pin)
        # Pin shapes sit on the die boundary; anything further in is not an edge pin
        if distance > 1.0:
            failures.append(f"{pin.name} lies {distance:.2f} um inside the die")
            continue
        counts[edge] += 1
        expected = planned_edge(pin.name)
        if edge != expected:
            failures.append(f"{pin.name} on the {edge} edge, planned {expected}")
    lines = [f"{edge:5s} {count:5d} pins" for edge, count in counts.items()]
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="pin edges of a placed DEF")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        design = layout_reader.read_def(arguments.def_file, want_nets=False)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("pin_edges", error)
    failures, lines = check(design)
    return layout_reader.report("pin_edges", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
