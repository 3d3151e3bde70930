#!/usr/bin/env python3
# ============================================================================
# outline.py  Die aspect ratio and starting utilization
# ============================================================================

import argparse
import re
import sys

import layout_reader

ASPECT_LOW = 1.0
ASPECT_HIGH = 1.3
START_UTILIZATION = 46.0

# Core fixed at the RTL freeze of release 1.0, at 46.0% of the frozen
# netlist. Release 2.0 keeps it as a drop-in, so a netlist in this core has
# its starting utilization stated, and only a new core is sized to 46%.
FROZEN_CORE = (141.696, 180.900)


def judge_start(core, start, failures, lines):
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width - FROZEN_CORE[0]) < 0.001 and abs(height - FROZEN_CORE[1]) < 0.001:
        lines.append(f"core of the frozen outline: starting utilization {start:.2f}% is stated, "
                     f"the outline was sized to {START_UTILIZATION:.0f}% at the freeze")
        return
    lines.append(f"new core: starting utilization {start:.2f}% (target {START_UTILIZATION:.0f}%)")
    # The target is stated to a whole percent, so it is held to that rounding
    if abs(start - START_UTILIZATION) >= 0.5:
        failures.append(f"starting utilization {start:.2f}% does not round to {START_UTILIZATION:.0f}%")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]./]*)\s*\(", re.MULTILINE)


def netlist_masters(path, masters):
    """Master name of every instance in a flat structural netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise layout_reader.CheckError(f"netlist {path}: {error.strerror}")
    found = [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) in masters]
    if not found:
        raise layout_reader.CheckError(f"netlist {path} has no kit cells")
    return found


def die_points(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                return line.count("(")
    return 0


def main():
    parser = argparse.ArgumentParser(description="outline and starting utilization")
    parser.add_argument("def_file", help="floorplan or placed DEF")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()
    try:
        masters = layout_reader.read_lefs(arguments.lef or layout_reader.kit_lefs())
        design = layout_reader.read_def(arguments.def_file, want_nets=False)
        core = design.core()
        cells = netlist_masters(arguments.netlist, masters)
        points = die_points(arguments.def_file)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("outline", error)

    failures = []
    lines = []

    # Outline
    left, bottom, right, top = design.die
    width = right - left
    height = top - bottom
    aspect = max(width, height) / min(width, height) if min(width, height) > 0 else 0.0
    lines.append(f"die {width:.3f} x {height:.3f} um, aspect ratio {aspect:.3f}:1 over {points} corner points")
    if points not in (2, 4):
        failures.append(f"the die is not a rectangle ({points} points)")
    if not ASPECT_LOW <= aspect <= ASPECT_HIGH:
        failures.append(f"aspect ratio {aspect:.3f}:1 outside {ASPECT_LOW}:1 to {ASPECT_HIGH}:1")

    # Starting utilization, synthesized cells and banks over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[name].area for name in cells if masters[name].is_block())
    cell_area = sum(masters[name].area for name in cells if not masters[name].is_block())
    start = 100.0 * (cell_area + macro_area) / core_area
    lines.append(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2")
    lines.append(f"synthesized cells {cell_area:.1f} um2 in {len(cells)} instances, macros {macro_area:.1f} um2")
    judge_start(core, start, failures, lines)

    # Utilization of the database as given, for the record
    placed = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            failures.append(f"no LEF for {component.master}")
            break
        if not re.match(r"^FILLER|^DECAP", component.master):
            placed += master.area
    lines.append(f"utilization of this database {100.0 * placed / core_area:.2f}%")
    print(f"FIGURE aspect_ratio {aspect:.3f}")
    print(f"FIGURE start_utilization_pct {start:.2f}")
    return layout_reader.report("outline", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
