#!/usr/bin/env python3
# ============================================================================
# outline.py  Die outline and starting utilization by level
# ============================================================================

import argparse
import re
import sys

import layout_reader
import levels

AREA_TOLERANCE = 0.001


def same_core(core, size):
    return abs(core[2] - core[0] - size[0]) < 0.001 and abs(core[3] - core[1] - size[1]) < 0.001


def judge_die(design, level, area_limit, failures, lines):
    left, bottom, right, top = design.die
    width = right - left
    height = top - bottom
    aspect = max(width, height) / min(width, height) if min(width, height) > 0 else 0.0
    lines.append(f"die {width:.3f} x {height:.3f} um = {width * height:.1f} um2, "
                 f"aspect ratio {aspect:.3f}:1")
    if not levels.ASPECT_LOW <= aspect <= levels.ASPECT_HIGH:
        failures.append(f"aspect ratio {aspect:.3f}:1 outside {levels.ASPECT_LOW}:1 to {levels.ASPECT_HIGH}:1")
    if area_limit is not None:
        lines.append(f"die area {width * height:.1f} um2, goal at most {area_limit:.1f} um2")
        if width * height > area_limit + AREA_TOLERANCE:
            failures.append(f"die area {width * height:.1f} um2 over the goal of {area_limit:.1f} um2")
    return aspect


def judge_start(core, start, level, failures, lines):
    width = core[2] - core[0]
    height = core[3] - core[1]

    # Core fixed by the level, start stated
    if level.fixed_core is not None:
        fixed = level.fixed_core
        lines.append(f"core {width:.3f} x {height:.3f} um, fixed core {fixed[0]:.3f} x {fixed[1]:.3f} um: "
                     f"starting utilization {start:.2f}% is stated")
        if not same_core(core, fixed):
            failures.append(f"core {width:.3f} x {height:.3f} um is not the fixed core "
                            f"{fixed[0]:.3f} x {fixed[1]:.3f} um of {level.name}")
        return

    # Core chosen under the die goal, start stated
    target = level.start_target
    if target is None:
        lines.append(f"core {width:.3f} x {height:.3f} um under the die goal: starting utilization {start:.2f}% "
                     f"is stated")
        return

    if level.frozen_core is not None and same_core(core, level.frozen_core):
        lines.append(f"core of the frozen outline: starting utilization {start:.2f}% is stated, "
                     f"the outline was sized to {target:.0f}% at the freeze")
        return
    lines.append(f"new core: starting utilization {start:.2f}% (target {target:.0f}%)")
    # The target is stated to a whole percent, so it is held to that rounding
    if abs(start - target) >= 0.5:
        failures.append(f"starting utilization {start:.2f}% does not round to {target:.0f}%")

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
    levels.add_argument(parser)
    arguments = parser.parse_args()
    try:
        level = levels.select(arguments.level)
        area_limit = levels.die_area_limit(level)
        masters = layout_reader.read_lefs(arguments.lef or layout_reader.kit_lefs())
        design = layout_reader.read_def(arguments.def_file, want_nets=False)
        core = design.core()
        cells = netlist_masters(arguments.netlist, masters)
        points = die_points(arguments.def_file)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("outline", error)
    except (IndexError, ValueError) as error:
        layout_reader.fail_to_run("outline", f"unreadable input ({error})")

    failures = []
    lines = [f"level {level.name}"]
    levels.judge_top(design, level, failures)

    # Outline
    aspect = judge_die(design, level, area_limit, failures, lines)
    lines.append(f"die outline over {points} corner points")
    if points not in (2, 4):
        failures.append(f"the die is not a rectangle ({points} points)")

    # Starting utilization, synthesized cells and banks over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[name].area for name in cells if masters[name].is_block())
    cell_area = sum(masters[name].area for name in cells if not masters[name].is_block())
    start = 100.0 * (cell_area + macro_area) / core_area
    lines.append(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {core_area:.1f} um2")
    lines.append(f"synthesized cells {cell_area:.1f} um2 in {len(cells)} instances, macros {macro_area:.1f} um2")
    judge_start(core, start, level, failures, lines)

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
