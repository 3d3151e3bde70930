#!/usr/bin/env python3
# ============================================================================
# floorplan_targets.py  Placed design and flow settings against floorplan targets
# ============================================================================

import argparse
import itertools
import re
import sys

import layout_reader
import levels
import outline
import pin_edges
import scan_chains

TOP_SIGNAL_LAYER = 7
BANK_COUNT = 8
BANKS_PER_COLUMN = 4
EDGE_TOLERANCE = 0.01
LIMIT_TOLERANCE = 0.0005
TURNED = ("E", "W", "FE", "FW")


def read_settings(path, settings=None):
    """The flow(...) entries of a Tcl settings file, over any given ones."""
    settings = {} if settings is None else settings
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+flow\((\w+)\)\s+(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}\"").strip()
    except OSError as error:
        raise layout_reader.CheckError(f"settings {path}: {error.strerror}")
    return settings


def layer_range(text):
    numbers = [int(value) for value in re.findall(r"M(\d+)", text)]
    return (min(numbers), max(numbers)) if numbers else None


def number(settings, key, failures):
    try:
        return float(settings[key])
    except (KeyError, ValueError):
        failures.append(f"flow setting {key} is missing or not a number")
        return None


def check_settings(settings, level, failures, lines):
    utilization = number(settings, "utilization", failures)
    if level.flow_utilization is not None:
        if utilization is not None and abs(utilization - level.flow_utilization) > 1e-9:
            failures.append(f"flow utilization {utilization}, planned {level.flow_utilization}")
    elif utilization is not None and not 0 < utilization <= 1:
        failures.append(f"flow utilization {utilization} is not a fraction of the core")

    # A fixed core comes from the settings, not from the utilization
    if level.fixed_core is not None:
        width = number(settings, "core_width", failures)
        height = number(settings, "core_height", failures)
        lines.append(f"settings: core {width} x {height} um, fixed core "
                     f"{level.fixed_core[0]:.3f} x {level.fixed_core[1]:.3f} um of {level.name}")
        if None not in (width, height) and (abs(width - level.fixed_core[0]) > 0.0005 or
                                            abs(height - level.fixed_core[1]) > 0.0005):
            failures.append(f"flow core {width} x {height} um is not the fixed core "
                            f"{level.fixed_core[0]:.3f} x {level.fixed_core[1]:.3f} um")

    aspect = number(settings, "aspect", failures)
    if aspect is not None and not levels.ASPECT_LOW <= aspect <= levels.ASPECT_HIGH:
        failures.append(f"flow aspect ratio {aspect} outside 1 to 1.3")
    chains = number(settings, "scan_chains", failures)
    if chains is not None and int(chains) != scan_chains.CHAINS:
        failures.append(f"flow builds {int(chains)} chains, planned {scan_chains.CHAINS}")
    balance = number(settings, "scan_balance", failures)
    if balance is not None and balance > scan_chains.BALANCE_PERCENT / 100:
        failures.append(f"flow balances chains within {balance}, planned 0.05")
    halo = number(settings, "bank_halo", failures)
    if halo is not None and halo <= 0:
        failures.append("flow sets no keep-out around the banks")
    for key in ("signal_layers", "clock_layers"):
        span = layer_range(settings.get(key, ""))
        if span is None:
            failures.append(f"flow setting {key} names no layers")
        elif span[0] < 1 or span[1] > TOP_SIGNAL_LAYER:
            failures.append(f"flow {key} {settings[key]} leave M1 to M{TOP_SIGNAL_LAYER}")
    lines.append(f"settings: utilization {utilization}, aspect {aspect}, {settings.get('scan_chains')} chains "
                 f"within {balance}, bank keep-out {halo} um, signals {settings.get('signal_layers')}, "
                 f"clocks {settings.get('clock_layers')}")
    return halo, utilization


def master_size(masters, component):
    master = masters[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        return master.height, master.width
    return master.width, master.height


def check_banks(design, masters, level, halo, failures, lines):
    core = design.core()
    plan = level.banks
    banks = {c.name: c for c in design.components.values() if c.master == level.bank_master}
    for component in design.components.values():
        master = masters.get(component.master)
        if component.master != level.bank_master and master is not None and master.is_block():
            failures.append(f"{component.name} is {component.master}, the bank of {level.name} is "
                            f"{level.bank_master}")
    if len(banks) != BANK_COUNT:
        failures.append(f"{len(banks)} banks, planned {BANK_COUNT}")
    boxes = {}
    for name in sorted(banks):
        bank = banks[name]
        width, height = master_size(masters, bank)
        boxes[name] = (bank.x, bank.y, bank.x + width, bank.y + height)
        if bank.status not in ("FIXED", "PLACED", "COVER"):
            failures.append(f"{name} is not placed")
        # The supply bars are horizontal M4, which a turned bank leaves without vias to the straps
        if bank.orient in TURNED:
            failures.append(f"{name} is turned by 90 degrees ({bank.orient})")
        lines.append(f"bank {name} {bank.orient} at ({bank.x - core[0]:.3f}, {bank.y - core[1]:.3f}) "
                     f"um from the core's south-west corner")

    lines.append(f"banks: {plan.name}")
    check_bank_grid(design, banks, failures, lines)
    if plan.columns or plan.pairs:
        check_plan(core, plan, banks, boxes, failures, lines)
    else:
        check_columns_of_four(design, core, banks, boxes, failures, lines)
    if not plan.abutment:
        check_apart(boxes, failures, lines)

    # Keep-out around the banks
    if halo is None:
        return
    intruders = []
    for component in design.components.values():
        if component.master == level.bank_master or component.status == "UNPLACED":
            continue
        master = masters.get(component.master)
        if master is None:
            failures.append(f"no LEF for {component.master}")
            return
        width, height = master_size(masters, component)
        cell = (component.x, component.y, component.x + width, component.y + height)
        for name, box in boxes.items():
            if (cell[0] < box[2] + halo - EDGE_TOLERANCE and cell[2] > box[0] - halo + EDGE_TOLERANCE and
                    cell[1] < box[3] + halo - EDGE_TOLERANCE and cell[3] > box[1] - halo + EDGE_TOLERANCE):
                intruders.append(f"{component.name} ({component.master}) within {halo} um of {name}")
    failures.extend(intruders[:20])
    if len(intruders) > 20:
        failures.append(f"{len(intruders)} cells inside the bank keep-out in all")
    lines.append(f"keep-out: {len(intruders)} cells within {halo} um of a bank")


def check_bank_grid(design, banks, failures, lines):
    """Bank origins on the 2.16 um grid in y, counted from the die origin."""
    grid = round(levels.BANK_GRID * design.units)
    origin = round(design.die[1] * design.units)
    on_grid = 0
    for name in sorted(banks):
        offset = (round(banks[name].y * design.units) - origin) % grid
        if offset:
            failures.append(f"{name} origin at y {banks[name].y:.3f} um is {offset / design.units:.3f} um "
                            f"off the {levels.BANK_GRID} um grid")
        else:
            on_grid += 1
    lines.append(f"bank origins: {on_grid} of {len(banks)} on the {levels.BANK_GRID} um grid in y")


def check_columns_of_four(design, core, banks, boxes, failures, lines):
    left_edge = min(core[0], design.die[0])
    right_edge = max(core[2], design.die[2])
    west = east = 0
    for name in sorted(banks):
        bank = banks[name]
        box = boxes[name]
        if abs(box[0] - core[0]) <= EDGE_TOLERANCE or abs(box[0] - left_edge) <= EDGE_TOLERANCE:
            west += 1
            # The west column is mirrored so its pin edge faces the center
            if bank.orient != "FN":
                failures.append(f"{bank.name} in the west column is {bank.orient}, planned MY")
        elif abs(box[2] - core[2]) <= EDGE_TOLERANCE or abs(box[2] - right_edge) <= EDGE_TOLERANCE:
            east += 1
            if bank.orient != "N":
                failures.append(f"{bank.name} in the east column is {bank.orient}, planned R0")
        else:
            failures.append(f"{bank.name} is flush with neither the west nor the east core edge")
    if (west, east) != (BANKS_PER_COLUMN, BANKS_PER_COLUMN):
        failures.append(f"{west} banks in the west column and {east} in the east, planned four and four")
    lowest = min((box[1] for box in boxes.values()), default=0.0)
    lines.append(f"banks: {west} west, {east} east, lowest {lowest - core[1]:.2f} um above the core's south edge")


def check_plan(core, plan, banks, boxes, failures, lines):
    planned = [name for column in plan.columns for name in column.banks]
    planned += [name for pair in plan.pairs for name in (pair.west, pair.east)]
    for name in planned:
        if name not in banks:
            failures.append(f"no bank {name}")

    # Columns, pin edges facing the centre
    for column in plan.columns:
        edge = column.edge
        names = [name for name in column.banks if name in banks]
        for name in names:
            box = boxes[name]
            offset = box[0] - core[0] if edge == "west" else core[2] - box[2]
            if abs(offset) > EDGE_TOLERANCE:
                failures.append(f"{name} is {offset:.3f} um from the {edge} core edge, planned flush")
            if banks[name].orient != column.orient:
                failures.append(f"{name} in the {edge} column is {banks[name].orient}, planned {column.orient}")
        for upper, lower in zip(names, names[1:]):
            if boxes[upper][1] < boxes[lower][3] - EDGE_TOLERANCE:
                failures.append(f"{upper} is not north of {lower} in the {edge} column")
        tops = ", ".join(f"{boxes[name][3] - core[1]:.2f}" for name in names)
        lines.append(f"{edge} column: {len(names)} banks, tops at {tops} um above the core's south edge")
        if plan.south_columns and names:
            check_column_foot(core, plan, edge, names, boxes, failures, lines)

    # South pairs back to back, pin edges facing out
    for pair in plan.pairs:
        if pair.west in banks and pair.east in banks:
            check_pair(core, pair, banks, boxes, failures, lines)


def check_column_foot(core, plan, edge, names, boxes, failures, lines):
    """Lowest bank on the south edge, and the pitch up the column."""
    height = boxes[names[-1]][1] - core[1]
    if not -LIMIT_TOLERANCE <= height <= levels.SOUTH_EDGE_DISTANCE + LIMIT_TOLERANCE:
        failures.append(f"the south edge of {names[-1]} is {height:.3f} um above the core's, "
                        f"within {levels.SOUTH_EDGE_DISTANCE} um planned")
    pitches = [boxes[upper][1] - boxes[lower][1] for upper, lower in zip(names, names[1:])]
    for (upper, lower), pitch in zip(zip(names, names[1:]), pitches):
        steps = pitch / levels.BANK_GRID
        if abs(steps - round(steps)) * levels.BANK_GRID > LIMIT_TOLERANCE:
            failures.append(f"{upper} stands {pitch:.3f} um above {lower}, not a multiple of {levels.BANK_GRID} um")
        elif plan.pitch is not None and abs(pitch - plan.pitch) > LIMIT_TOLERANCE:
            failures.append(f"{upper} stands {pitch:.3f} um above {lower}, planned pitch {plan.pitch} um")
    listed = ", ".join(f"{pitch:.2f}" for pitch in pitches) or "none"
    lines.append(f"{edge} column: pitch {listed} um, south edge {height:.2f} um above the core's")


def check_pair(core, pair, banks, boxes, failures, lines):
    west = boxes[pair.west]
    east = boxes[pair.east]
    if banks[pair.west].orient != "N":
        failures.append(f"{pair.west} is {banks[pair.west].orient}, planned N with its pin edge facing west")
    if banks[pair.east].orient != "FN":
        failures.append(f"{pair.east} is {banks[pair.east].orient}, planned FN with its pin edge facing east")
    gap = east[0] - west[2]
    if pair.gap is not None and abs(gap - pair.gap) > EDGE_TOLERANCE:
        failures.append(f"the east edge of {pair.west} is {gap:.3f} um from the west edge of {pair.east}, "
                        f"planned back to back")
    if pair.gap is None and gap <= EDGE_TOLERANCE:
        failures.append(f"the east edge of {pair.west} is {gap:.3f} um from the west edge of {pair.east}, "
                        f"planned back to back with a gap")
    if abs(east[1] - west[1]) > EDGE_TOLERANCE:
        failures.append(f"{pair.west} at y {west[1]:.3f} um and {pair.east} at {east[1]:.3f} um, planned level")

    # Place along the south edge
    middle = (core[0] + core[2]) / 2
    if pair.place == "middle":
        centre = (west[0] + east[2]) / 2 - middle
        place = f"centre {centre:+.3f} um from the core's"
        if abs(centre) > levels.SOUTH_PAIR_OFFSET + LIMIT_TOLERANCE:
            failures.append(f"the south pair's centre is {centre:+.3f} um from the core's centre, "
                            f"within {levels.SOUTH_PAIR_OFFSET} um planned")
    else:
        place = f"in the {pair.place}"
        if pair.place == "west half" and east[2] > middle + EDGE_TOLERANCE:
            failures.append(f"{pair.east} reaches {east[2] - middle:.3f} um east of the core's centre, "
                            f"planned in the west half")
        if pair.place == "east half" and west[0] < middle - EDGE_TOLERANCE:
            failures.append(f"{pair.west} reaches {middle - west[0]:.3f} um west of the core's centre, "
                            f"planned in the east half")

    heights = []
    for name, box in ((pair.west, west), (pair.east, east)):
        height = box[1] - core[1]
        heights.append(f"{height:.2f}")
        if not -LIMIT_TOLERANCE <= height <= levels.SOUTH_EDGE_DISTANCE + LIMIT_TOLERANCE:
            failures.append(f"the south edge of {name} is {height:.3f} um above the core's, "
                            f"within {levels.SOUTH_EDGE_DISTANCE} um planned")
    lines.append(f"south pair: {pair.west} and {pair.east} {gap:.3f} um apart, {place}, "
                 f"south edges {' and '.join(heights)} um above the core's")


def check_apart(boxes, failures, lines):
    """No bank abuts or overlaps another."""
    closest = None
    for first, second in itertools.combinations(sorted(boxes), 2):
        a = boxes[first]
        b = boxes[second]
        distance = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        if closest is None or distance < closest[0]:
            closest = (distance, first, second)
        if distance < -EDGE_TOLERANCE:
            failures.append(f"{first} and {second} overlap, planned apart")
        elif distance <= EDGE_TOLERANCE:
            failures.append(f"{first} and {second} abut, planned apart")
    if closest is not None:
        lines.append(f"banks apart: closest {closest[1]} and {closest[2]}, {closest[0]:.3f} um")


def check_pin_layers(design, settings, failures, lines):
    corner = float(settings.get("corner_keepout", "0") or 0)
    left, bottom, right, top = design.die
    wrong_layer = 0
    near_corner = 0
    for pin in design.pins.values():
        supply = pin.use in ("POWER", "GROUND")
        for layer in pin.layers:
            level = int(re.sub(r"\D", "", layer) or 0)
            if not supply and level > TOP_SIGNAL_LAYER:
                wrong_layer += 1
                failures.append(f"signal pin {pin.name} on {layer}")
        if not supply and pin.x is not None:
            for corner_x, corner_y in ((left, bottom), (left, top), (right, bottom), (right, top)):
                if abs(pin.x - corner_x) < corner and abs(pin.y - corner_y) < corner:
                    near_corner += 1
                    failures.append(f"pin {pin.name} within {corner} um of a die corner")
    lines.append(f"pins: {wrong_layer} signal pins above M{TOP_SIGNAL_LAYER}, {near_corner} in the corner keep-out")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed design")
    parser.add_argument("def_file", help="placed DEF with stitched chains")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("settings", nargs="+", help="flow settings, each file over the ones before it")
    parser.add_argument("--lef", nargs="*", default=None)
    levels.add_argument(parser)
    pin_edges.add_reference_argument(parser)
    arguments = parser.parse_args()
    try:
        level = levels.select(arguments.level)
        area_limit = levels.die_area_limit(level)
        masters = layout_reader.read_lefs(arguments.lef or layout_reader.kit_lefs())
        design = layout_reader.read_def(arguments.def_file)
        core = design.core()
        centres = pin_edges.pin_centres(arguments.def_file, design)
        reference = pin_edges.read_reference(level, arguments.pin_reference)
        cells = outline.netlist_masters(arguments.netlist, masters)
        settings = {}
        for path in arguments.settings:
            read_settings(path, settings)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("floorplan_targets", error)
    except (IndexError, ValueError) as error:
        layout_reader.fail_to_run("floorplan_targets", f"unreadable input ({error})")

    failures = []
    lines = [f"level {level.name}, settings {' over '.join(reversed(arguments.settings))}"]
    levels.judge_top(design, level, failures)
    halo, utilization = check_settings(settings, level, failures, lines)

    # Outline and starting utilization
    aspect = outline.judge_die(design, level, area_limit, failures, lines)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100.0 * sum(masters[name].area for name in cells) / core_area
    outline.judge_start(core, start, level, failures, lines)
    lines.append(f"outline: aspect {aspect:.3f}, starting utilization {start:.2f}%")

    # The flow utilization states the start where the level fixes no target
    if level.flow_utilization is None and utilization is not None:
        stated = 100.0 * utilization
        lines.append(f"stated start {stated:.2f}% (flow utilization {utilization}), measured {start:.2f}%")
        if abs(start - stated) >= 0.5:
            failures.append(f"starting utilization {start:.2f}% does not round to the stated {stated:.2f}%")

    check_banks(design, masters, level, halo, failures, lines)

    edge_failures, edge_lines = pin_edges.check(design, level, centres, reference)
    failures += edge_failures
    lines += ["pins: " + line.strip() for line in edge_lines]
    check_pin_layers(design, settings, failures, lines)

    _, chain_failures, chain_lines = scan_chains.check(design, masters)
    failures += chain_failures
    lines += [line for line in chain_lines if not line.startswith("scan_in")]
    return layout_reader.report("floorplan_targets", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
