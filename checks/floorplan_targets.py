#!/usr/bin/env python3
# ============================================================================
# floorplan_targets.py  Placed design and flow settings against floorplan targets
# ============================================================================

import argparse
import re
import sys

import layout_reader
import outline
import pin_edges
import scan_chains

TOP_SIGNAL_LAYER = 7
BANK_MASTER = "fakeram_256x64"
BANKS_PER_COLUMN = 4
EDGE_TOLERANCE = 0.01


def read_settings(path):
    """The flow(...) entries of a Tcl settings file."""
    settings = {}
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


def check_settings(settings, failures, lines):
    utilization = number(settings, "utilization", failures)
    if utilization is not None and abs(utilization - 0.46) > 1e-9:
        failures.append(f"flow utilization {utilization}, planned 0.46")
    aspect = number(settings, "aspect", failures)
    if aspect is not None and not outline.ASPECT_LOW <= aspect <= outline.ASPECT_HIGH:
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
    return halo


def master_size(masters, component):
    master = masters[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        return master.height, master.width
    return master.width, master.height


def check_banks(design, masters, halo, failures, lines):
    core = design.core()
    left_edge = min(core[0], design.die[0])
    right_edge = max(core[2], design.die[2])
    banks = [c for c in design.components.values() if c.master == BANK_MASTER]
    if len(banks) != 2 * BANKS_PER_COLUMN:
        failures.append(f"{len(banks)} banks, planned {2 * BANKS_PER_COLUMN}")
    boxes = []
    west = east = 0
    for bank in banks:
        width, height = master_size(masters, bank)
        box = (bank.x, bank.y, bank.x + width, bank.y + height)
        boxes.append((bank.name, box))
        if bank.status not in ("FIXED", "PLACED", "COVER"):
            failures.append(f"{bank.name} is not placed")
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
    lowest = min((box[1] for _, box in boxes), default=0.0)
    lines.append(f"banks: {west} west, {east} east, lowest {lowest - core[1]:.2f} um above the core's south edge")

    # Keep-out around the banks
    if halo is None:
        return
    intruders = []
    for component in design.components.values():
        if component.master == BANK_MASTER or component.status == "UNPLACED":
            continue
        master = masters.get(component.master)
        if master is None:
            failures.append(f"no LEF for {component.master}")
            return
        width, height = master_size(masters, component)
        cell = (component.x, component.y, component.x + width, component.y + height)
        for name, box in boxes:
            if (cell[0] < box[2] + halo - EDGE_TOLERANCE and cell[2] > box[0] - halo + EDGE_TOLERANCE and
                    cell[1] < box[3] + halo - EDGE_TOLERANCE and cell[3] > box[1] - halo + EDGE_TOLERANCE):
                intruders.append(f"{component.name} ({component.master}) within {halo} um of {name}")
    failures.extend(intruders[:20])
    if len(intruders) > 20:
        failures.append(f"{len(intruders)} cells inside the bank keep-out in all")
    lines.append(f"keep-out: {len(intruders)} cells within {halo} um of a bank")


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
    parser.add_argument("settings", help="flow settings")
    parser.add_argument("--lef", nargs="*", default=None)
    arguments = parser.parse_args()
    try:
        masters = layout_reader.read_lefs(arguments.lef or layout_reader.kit_lefs())
        design = layout_reader.read_def(arguments.def_file)
        core = design.core()
        cells = outline.netlist_masters(arguments.netlist, masters)
        settings = read_settings(arguments.settings)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("floorplan_targets", error)

    failures = []
    lines = []
    halo = check_settings(settings, failures, lines)

    # Outline and starting utilization
    left, bottom, right, top = design.die
    aspect = max(right - left, top - bottom) / min(right - left, top - bottom)
    if not outline.ASPECT_LOW <= aspect <= outline.ASPECT_HIGH:
        failures.append(f"die aspect ratio {aspect:.3f}:1 outside 1:1 to 1.3:1")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100.0 * sum(masters[name].area for name in cells) / core_area
    outline.judge_start(core, start, failures, lines)
    lines.append(f"outline: die {right - left:.3f} x {top - bottom:.3f} um, aspect {aspect:.3f}, "
                 f"starting utilization {start:.2f}%")

    check_banks(design, masters, halo, failures, lines)

    edge_failures, edge_lines = pin_edges.check(design)
    failures += edge_failures
    lines += ["pins: " + line.strip() for line in edge_lines]
    check_pin_layers(design, settings, failures, lines)

    _, chain_failures, chain_lines = scan_chains.check(design, masters)
    failures += chain_failures
    lines += [line for line in chain_lines if not line.startswith("scan_in")]
    return layout_reader.report("floorplan_targets", failures, lines)


if __name__ == "__main__":
    sys.exit(main())
