#!/usr/bin/env python3
# ============================================================================
# spare_cells.py  Spare-cell islands, their record and the metal revision
# ============================================================================

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

import floorplan_targets
import layout_reader
import scan_chains

REGISTER_REACH_UM = 15.0
GATE_REACH_UM = 25.0
RECORD_TOLERANCE_UM = 0.5
TWIN_SPACING_UM = 3.0
REVISION_BITS = 8

# Island kinds, numbered in this order
GRID_COLUMNS = 6
GRID_ROWS = 9
CHANNEL_INSET_UM = 2.5
CONTROL_ISLANDS = 2
REACH_ISLANDS = 2
CONTROL_SHARE = 0.25
SITE_TOLERANCE_UM = 12.0

# The buf2 stays RVT as a hold delay. Every other spare is LVT, because a
# cell's Vt cannot change on metal alone.
LOW_VT = "_ASAP7_75t_L"
REGULAR_VT = "_ASAP7_75t_R"
ISLAND_CELLS = {
    "tie":     "TIELOx1" + LOW_VT,
    "inv1":    "INVx1" + LOW_VT,
    "inv4":    "INVx4" + LOW_VT,
    "buf2":    "BUFx2" + REGULAR_VT,
    "buf4":    "BUFx4" + LOW_VT,
    "nand2_0": "NAND2x1" + LOW_VT,
    "nand2_1": "NAND2x1" + LOW_VT,
    "nor2_0":  "NOR2x1" + LOW_VT,
    "nor2_1":  "NOR2x1" + LOW_VT,
    "aoi22":   "AOI22x1" + LOW_VT,
    "oai22":   "OAI22x1" + LOW_VT,
    "xor2":    "XOR2x1" + LOW_VT,
    "flop_0":  "SDFHx1" + LOW_VT,
    "flop_1":  "SDFHx1" + LOW_VT,
}
FLOP_ROLES = ("flop_0", "flop_1")
GATE_ROLES = tuple(role for role in ISLAND_CELLS if role != "tie" and role not in FLOP_ROLES)

RECORD_COLUMNS = ("island", "x_um", "y_um", "cells", "flop_domain", "clk_leaf", "clk_leaf_driver", "clk_leaf_um",
                  "ctl_leaf", "ctl_leaf_driver", "ctl_leaf_um", "flop_leaf", "nearby_gates")
DOMAINS = ("clk", "clk_ctl")

SPARE = re.compile(r"^spare_(\d+)_(.+)$")
ISLAND_FIELD = re.compile(r"^(?:spare_)?(\d+)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
METAL_BIT = re.compile(r"metal_bit_?\[?(\d+)\]?")
TIE_KIND = re.compile(r"u_tie_(high|low)")
TIE_MASTER = {"high": re.compile(r"^TIEHIx1_ASAP7_75t_"), "low": re.compile(r"^TIELOx1_ASAP7_75t_")}
TIE_CELL = re.compile(r"^TIE(HI|LO)")
USED_COLUMNS = ("spare", "master", "island", "role", "function")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Layout(scan_chains.Netlist):
    """Connectivity, cell centres and clock structure of one DEF."""

    def __init__(self, design, masters, clock_port, ctl_gate):
        super().__init__(design, masters)
        self.outputs = {}
        for net, connections in design.nets.items():
            count = 0
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.pins.get(pin)
                    count += port is not None and port.direction == "INPUT"
                else:
                    count += self.direction(instance, pin) == "OUTPUT"
            self.outputs[net] = count
        self.clock_port = clock_port
        self.ctl_gate = self._find_ctl_gate(ctl_gate)
        self.leaves = self._clock_leaves()

    def centre(self, instance):
        component = self.design.components[instance]
        master = self.masters.get(component.master)
        width, height = (master.width, master.height) if master else (0.0, 0.0)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x + width / 2.0, component.y + height / 2.0

    def input_pins(self, instance):
        master = self.masters.get(self.master(instance))
        if master is None:
            return []
        return [pin for pin, info in master.pins.items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    def output_pins(self, instance):
        master = self.masters.get(self.master(instance))
        if master is None:
            return []
        return [pin for pin, info in master.pins.items() if info["direction"] == "OUTPUT"]

    def is_open(self, instance, pin):
        net = self.instance_nets.get(instance, {}).get(pin)
        return net is None or self.design.nets.get(net, []) == [(instance, pin)]

    def is_tie_net(self, net):
        driver = self.driver.get(net)
        return driver is not None and driver[0] != "PIN" and bool(TIE_CELL.match(self.master(driver[0])))

    def functional_loads(self, net, seen=None):
        """Loads of a net beyond the scan path, through buffers, inverters and lockups."""
        seen = set() if seen is None else seen
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    found.append((instance, pin))
                continue
            master = self.master(instance)
            if scan_chains.SCAN_FLOP.match(master) and pin == "SI":
                continue
            if (scan_chains.BUFFER.match(master) or scan_chains.INVERTER.match(master)
                    or (scan_chains.LOCKUP.match(master) and pin == "D")):
                found += self.functional_loads(self.output_net(instance), seen)
                continue
            found.append((instance, pin))
        return found

    def single_input_net(self, instance, pin=None):
        nets = self.instance_nets.get(instance, {})
        if pin is not None:
            return nets.get(pin)
        inputs = [nets[p] for p in self.input_pins(instance) if p in nets]
        return inputs[0] if len(inputs) == 1 else None

    def _find_ctl_gate(self, name):
        found = [c.name for c in self.design.components.values()
                 if CLOCK_GATE.match(c.master) and (c.name == name or c.name.startswith(name + ".")
                                                     or c.name.startswith(name + "/"))]
        return found[0] if len(found) == 1 else None

    # Clock leaves, from the clock port down
    def _clock_leaves(self):
        port = self.design.pins.get(self.clock_port)
        if port is None:
            raise layout_reader.CheckError(f"the DEF has no port {self.clock_port}")
        leaves = []
        stack = [(port.net, ())]
        seen = set()
        while stack:
            net, gates = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            registers = 0
            for instance, pin in self.loads.get(net, []):
                if instance == "PIN":
                    continue
                master = self.master(instance)
                if CLOCK_BUFFER.match(master):
                    stack.append((self.output_net(instance), gates))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    stack.append((self.output_net(instance), gates + (instance,)))
                elif REGISTER.match(master) and pin == "CLK":
                    registers += 1
            driver = self.driver.get(net)
            if registers and driver and driver[0] != "PIN" and CLOCK_BUFFER.match(self.master(driver[0])):
                x, y = self.centre(driver[0])
                leaves.append({"net": net, "driver": driver[0], "gates": gates, "x": x, "y": y,
                               "registers": registers})
        return leaves

    def domain_leaves(self, domain):
        wanted = () if domain == "clk" else (self.ctl_gate,)
        if domain != "clk" and self.ctl_gate is None:
            return []
        return [leaf for leaf in self.leaves if leaf["gates"] == wanted]

    def clock_source(self, net):
        """Port reached back from a clock pin's net, with the gates and inversions passed."""
        gates = []
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None, gates, inversions
            instance, pin = driver
            if instance == "PIN":
                return pin, gates, inversions
            master = self.master(instance)
            if CLOCK_GATE.match(master):
                gates.append(instance)
                net = self.single_input_net(instance, "CLK")
            elif CLOCK_BUFFER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.single_input_net(instance)
            else:
                return None, gates + [instance], inversions
        return None, gates, inversions

    def enable_source(self, net):
        """Port reached back through buffers and inverters, with the inversions passed."""
        inversions = 0
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions
            instance, pin = driver
            if instance == "PIN":
                return pin, inversions
            master = self.master(instance)
            if not CLOCK_BUFFER.match(master):
                return None, inversions
            inversions += bool(INVERTER.match(master))
            net = self.single_input_net(instance)
        return None, inversions


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def nearest(point, leaves):
    if not leaves:
        return None, None
    leaf = min(leaves, key=lambda item: distance(point, (item["x"], item["y"])))
    return leaf, distance(point, (leaf["x"], leaf["y"]))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_record(path):
    if not os.path.isfile(path):
        raise layout_reader.CheckError(f"record {path} not found")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        columns = [name.strip() for name in (reader.fieldnames or [])]
        missing = [name for name in RECORD_COLUMNS if name not in columns]
        if missing:
            raise layout_reader.CheckError(f"record {path} lacks the columns {', '.join(missing)}")
        rows = {}
        for line, raw in enumerate(reader, start=2):
            row = {key.strip(): (value or "").strip() for key, value in raw.items() if key is not None}
            try:
                number = int(ISLAND_FIELD.match(row["island"]).group(1))
                for column in ("x_um", "y_um", "clk_leaf_um", "ctl_leaf_um"):
                    row[column] = float(row[column])
            except (ValueError, AttributeError):
                raise layout_reader.CheckError(f"record {path} line {line} does not parse: {raw}")
            if number in rows:
                raise layout_reader.CheckError(f"record {path} lists island {number} twice")
            for column in ("clk_leaf", "clk_leaf_driver", "ctl_leaf", "ctl_leaf_driver", "flop_leaf"):
                row[column] = layout_reader.unescape(row[column])
            row["nearby_gates"] = sorted(layout_reader.unescape(name) for name in row["nearby_gates"].split())
            rows[number] = row
    return rows


def read_chains(path, def_path):
    if not os.path.isfile(path):
        raise layout_reader.CheckError(f"chain file {path} not found")
    try:
        with open(path) as handle:
            content = json.load(handle)
        chains = content["chains"]
        traced = content.get("def", "")
    except (ValueError, KeyError, TypeError) as error:
        raise layout_reader.CheckError(f"chain file {path} does not parse: {error}")
    same = os.path.isfile(traced) and os.path.samefile(traced, def_path)
    return chains, traced, same


def read_used(path):
    if not os.path.isfile(path):
        raise layout_reader.CheckError(f"used-spare list {path} not found")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        columns = [name.strip() for name in (reader.fieldnames or [])]
        missing = [name for name in USED_COLUMNS if name not in columns]
        if missing:
            raise layout_reader.CheckError(f"used-spare list {path} lacks the columns {', '.join(missing)}")
        rows = {}
        for line, raw in enumerate(reader, start=2):
            row = {key.strip(): (value or "").strip() for key, value in raw.items() if key is not None}
            name = layout_reader.unescape(row["spare"])
            if not name:
                raise layout_reader.CheckError(f"used-spare list {path} line {line} names no spare")
            if name in rows:
                raise layout_reader.CheckError(f"used-spare list {path} lists {name} twice")
            row["line"] = line
            rows[name] = row
    return rows


def bank_settings(paths):
    """Bank halo and the slack of the grid area, from the flow settings."""
    settings = {}
    for path in paths:
        floorplan_targets.read_settings(path, settings)
    values = []
    for key in ("bank_halo", "spare_area_slack"):
        try:
            values.append(float(settings.get(key)))
        except (TypeError, ValueError):
            raise layout_reader.CheckError(f"settings {' '.join(paths)} give no {key}")
    return values


def find_islands(design):
    islands = {}
    strays = []
    for component in design.components.values():
        match = SPARE.match(component.name)
        if not match:
            if component.name.startswith("spare_"):
                strays.append(component.name)
            continue
        islands.setdefault(int(match.group(1)), {})[match.group(2)] = component
    return islands, strays


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.items = []

    def add(self, name, failures, lines):
        status = layout_reader.report(name, failures, lines)
        self.items.append({"name": name, "status": "FAIL" if status else "PASS",
                           "failures": failures, "lines": lines})

    def failed(self):
        return [item["name"] for item in self.items if item["status"] == "FAIL"]


def check_mix(islands, strays, centres, result):
    failures = []
    lines = []
    cells = sum(len(members) for members in islands.values())
    lines.append(f"{len(islands)} islands, {cells} cells, {len(ISLAND_CELLS)} planned in each")
    for name in strays:
        failures.append(f"{name} belongs to no island")
    for number, members in sorted(islands.items()):
        for role, master in ISLAND_CELLS.items():
            component = members.get(role)
            if component is None:
                failures.append(f"island {number:02d} lacks spare_{number:02d}_{role}")
            elif component.master != master:
                failures.append(f"spare_{number:02d}_{role} is {component.master}, planned {master}")
        for role in sorted(set(members) - set(ISLAND_CELLS)):
            failures.append(f"island {number:02d} holds the unplanned cell spare_{number:02d}_{role}")
    masters = collections.Counter(c.master for members in islands.values() for c in members.values())
    lines.append("cells: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    if len(centres) > 1:
        spacing = [min(distance(centres[a], centres[b]) for b in centres if b != a) for a in centres]
        spacing.sort()
        lines.append(f"nearest island spacing {spacing[0]:.1f} to {spacing[-1]:.1f} um, "
                     f"median {spacing[len(spacing) // 2]:.1f} um")
    result.add("island cells and Vt", failures, lines)


# ----------------------------------------------------------------------------
# Island kinds
# ----------------------------------------------------------------------------

def register_domains(layout, spares):
    """Centre and clock domain of every register other than the spares."""
    registers = {}
    domain_of_net = {}
    for component in layout.design.components.values():
        if not REGISTER.match(component.master) or component.name in spares:
            continue
        net = layout.instance_nets.get(component.name, {}).get("CLK")
        if net not in domain_of_net:
            gates = layout.clock_source(net)[1]
            domain_of_net[net] = "clk_ctl" if layout.ctl_gate in gates else "clk"
        registers[component.name] = (layout.centre(component.name), domain_of_net[net])
    return registers


def most_common(values, highest):
    """Value counted most often, ties to the lowest or the highest."""
    counts = collections.Counter(values)
    best = max(counts.values())
    tied = [value for value, count in counts.items() if count == best]
    return max(tied) if highest else min(tied)


def off_banks(point, banks, area):
    """Nearest point off every bank box and inside the area."""
    x, y = point
    candidates = [(0.0, x, y)]
    for x0, y0, x1, y1 in banks:
        for px, py in ((x0, y), (x1, y), (x, y0), (x, y1)):
            candidates.append((distance(point, (px, py)), px, py))
    for _, px, py in sorted(candidates, key=lambda item: item[0]):
        if not (area[0] <= px <= area[2] and area[1] <= py <= area[3]):
            continue
        if any(x0 < px < x1 and y0 < py < y1 for x0, y0, x1, y1 in banks):
            continue
        # A point on the line where two halos touch has no room either
        touching = sum(x0 - 1e-6 < px < x1 + 1e-6 and y0 - 1e-6 < py < y1 + 1e-6 for x0, y0, x1, y1 in banks)
        if touching < 2:
            return px, py
    raise layout_reader.CheckError(f"no point off the banks near ({x:.2f}, {y:.2f})")


def bank_boxes(layout, halo):
    """Banks with their halos."""
    boxes = []
    for component in layout.design.components.values():
        master = layout.masters.get(component.master)
        if master is not None and master.is_block():
            width, height = master.width, master.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((component.x - halo, component.y - halo, component.x + width + halo,
                          component.y + height + halo))
    return boxes


# A grid point at a row end lies on the inner core's edge, where rounding can
# put it just outside, so the flow's slack widens the area
def inner_core(layout, slack):
    core = layout.design.core()
    inset = CHANNEL_INSET_UM - slack
    return (core[0] + inset, core[1] + inset, core[2] - inset, core[3] - inset)


def grid_points(layout, halo, slack):
    """Grid over the standard-cell rows, each grid row across the row ends that
    its band has most often; a point on a bank or its halo moves off it."""
    rows = layout.design.rows
    if not rows:
        raise layout_reader.CheckError("the DEF has no rows")
    spans = {}
    for x0, y0, x1, _ in rows:
        west, east = spans.get(y0, (x0, x1))
        spans[y0] = (min(west, x0), max(east, x1))
    bottom = min(spans)
    top = max(row[3] for row in rows)
    row_pitch = (top - bottom) / GRID_ROWS
    banks = bank_boxes(layout, halo)
    area = inner_core(layout, slack)
    points = []
    pitches = []
    for row in range(GRID_ROWS):
        low = bottom + row * row_pitch
        band = [span for y, span in spans.items() if low - 1e-6 <= y < low + row_pitch - 1e-6]
        if not band:
            raise layout_reader.CheckError(f"grid row {row} has no standard-cell rows")
        west = most_common([span[0] for span in band], False) + CHANNEL_INSET_UM
        east = most_common([span[1] for span in band], True) - CHANNEL_INSET_UM
        column_pitch = (east - west) / (GRID_COLUMNS - 1)
        pitches.append(column_pitch)
        y = low + row_pitch / 2
        for column in range(GRID_COLUMNS):
            points.append(off_banks((west + column * column_pitch, y), banks, area))
    return points, min(pitches), row_pitch


def mean_point(points):
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def control_points(registers):
    """Centres of the lower and upper halves of the control registers."""
    points = sorted((centre for centre, domain in registers.values() if domain == "clk_ctl"), key=lambda p: p[1])
    size = len(points) // CONTROL_ISLANDS
    if size == 0:
        return []
    return [mean_point(points[part * size:(part + 1) * size]) for part in range(CONTROL_ISLANDS)]


def port_buffer_point(layout, ports):
    points = []
    for port in ports:
        for instance, pin in layout.design.nets.get(layout.design.pins[port].net, []):
            if instance != "PIN" and layout.master(instance).startswith("BUF"):
                points.append(layout.centre(instance))
    return mean_point(points) if points else None


def check_kinds(layout, islands, centres, records, registers, halo, slack, result):
    failures = []
    lines = []
    grid, column_pitch, row_pitch = grid_points(layout, halo, slack)
    lines.append(f"grid of {GRID_COLUMNS} columns at {column_pitch:.2f} um or more and {GRID_ROWS} rows at "
                 f"{row_pitch:.2f} um, {len(grid)} points off the banks")

    # Planned points in island order
    axi_outputs = sorted(name for name, pin in layout.design.pins.items()
                         if name.startswith("axi_") and pin.direction == "OUTPUT")
    planned = [(f"grid point {index}", point) for index, point in enumerate(grid)]
    halves = control_points(registers)
    if len(halves) != CONTROL_ISLANDS:
        failures.append("too few control registers to place the control islands")
    planned += [(f"control register half {index}", point) for index, point in enumerate(halves)]
    for label, ports in (("irq port buffer", ["irq"] if "irq" in layout.design.pins else []),
                         (f"buffers of {len(axi_outputs)} AXI outputs", axi_outputs)):
        point = port_buffer_point(layout, ports) if ports else None
        if point is None:
            failures.append(f"no {label} found")
        planned.append((label, point))
    fixed = len(grid) + CONTROL_ISLANDS + 2
    count = len(islands)
    lines.append(f"{count} islands, planned {fixed} to {fixed + REACH_ISLANDS}")
    if not fixed <= count <= fixed + REACH_ISLANDS:
        failures.append(f"{count} islands, planned {fixed} to {fixed + REACH_ISLANDS}")
    if sorted(islands) != list(range(count)):
        failures.append(f"islands are not numbered 00 to {count - 1:02d}")

    # Grid, control and port islands at their points
    offsets = {}
    for number, (label, point) in enumerate(planned):
        if number not in centres or point is None:
            continue
        offset = distance(centres[number], point)
        kind = "grid" if number < len(grid) else "control and port"
        offsets.setdefault(kind, []).append(offset)
        if offset > SITE_TOLERANCE_UM:
            failures.append(f"island {number:02d} is {offset:.2f} um from its {label} "
                            f"({point[0]:.2f}, {point[1]:.2f}), over {SITE_TOLERANCE_UM:.0f} um")
        if number >= len(grid):
            lines.append(f"island {number:02d} {offset:.2f} um from the {label} at ({point[0]:.2f}, {point[1]:.2f})")
    if "grid" in offsets:
        lines.append(f"grid islands {max(offsets['grid']):.2f} um from their points at most")

    # Flop domains planned by kind
    planned_domain = {}
    for number, (label, point) in enumerate(planned):
        if number >= len(grid):
            planned_domain[number] = "clk_ctl"
            continue
        near = [domain for centre, domain in registers.values() if distance(centre, point) <= REGISTER_REACH_UM]
        control = near.count("clk_ctl")
        planned_domain[number] = "clk_ctl" if near and control >= CONTROL_SHARE * len(near) else "clk"
        if control:
            lines.append(f"island {number:02d} has {control} control registers of {len(near)} within "
                         f"{REGISTER_REACH_UM:.0f} um of its point")

    # Islands beside far registers
    others = [centres[n] for n in range(min(fixed, count)) if n in centres]
    for number in range(fixed, count):
        if number not in centres:
            continue
        beside = [(name, centre, domain) for name, (centre, domain) in registers.items()
                  if distance(centre, centres[number]) <= SITE_TOLERANCE_UM]
        if not beside or not others:
            failures.append(f"island {number:02d} has no register within {SITE_TOLERANCE_UM:.0f} um")
            continue
        name, centre, domain = max(beside, key=lambda item: min(distance(item[1], p) for p in others))
        reach = min(distance(centre, p) for p in others)
        planned_domain[number] = domain
        lines.append(f"island {number:02d} beside {name} ({domain}), "
                     f"{distance(centre, centres[number]):.2f} um away and {reach:.2f} um from every other island")

    for number, domain in sorted(planned_domain.items()):
        record = records.get(number)
        if record is not None and record["flop_domain"] != domain:
            failures.append(f"island {number:02d} records flop domain {record['flop_domain']}, planned {domain}")
    control = sorted(number for number, domain in planned_domain.items() if domain == "clk_ctl")
    lines.append(f"clk_ctl islands {' '.join(f'{n:02d}' for n in control) or 'none'}")
    result.add("island count, kinds and domains", failures, lines)


def check_reach(layout, islands, centres, result):
    failures = []
    lines = []
    spares = {c.name for cells in islands.values() for c in cells.values()}
    registers = [c.name for c in layout.design.components.values()
                 if REGISTER.match(c.master) and c.name not in spares]
    if not centres:
        failures.append("no island to measure from")
    elif not registers:
        failures.append("no register found")
    else:
        worst = (-1.0, None, None)
        beyond = 0
        for name in registers:
            point = layout.centre(name)
            number = min(centres, key=lambda n: distance(point, centres[n]))
            reach = distance(point, centres[number])
            beyond += reach > REGISTER_REACH_UM
            if reach > worst[0]:
                worst = (reach, name, number)
        reach, name, number = worst
        lines.append(f"{len(registers)} registers, largest distance {reach:.2f} um, {name} to island {number:02d}")
        print(f"FIGURE spare_register_distance_um {reach:.2f}")
        if reach > REGISTER_REACH_UM:
            failures.append(f"{beyond} registers beyond {REGISTER_REACH_UM:.0f} um of an island, "
                            f"worst {name} at {reach:.2f} um from island {number:02d}")
    result.add("register distance", failures, lines)


def check_ties(layout, islands, use, result):
    failures = []
    checked = 0
    for number, cells in sorted(islands.items()):
        tie_net = f"spare_{number:02d}_low"
        members = {c.name for c in cells.values()}
        tie = cells.get("tie")
        if tie is None:
            failures.append(f"island {number:02d} has no tie cell")
            continue
        if layout.instance_nets.get(tie.name, {}).get("L") != tie_net:
            failures.append(f"{tie.name}/L is not on {tie_net}")
        if layout.outputs.get(tie_net, 0) != 1:
            failures.append(f"{tie_net} has {layout.outputs.get(tie_net, 0)} drivers")
        for instance, pin in layout.design.nets.get(tie_net, []):
            if instance not in members:
                failures.append(f"{tie_net} reaches {instance}/{pin} outside its island")
        for role in GATE_ROLES:
            component = cells.get(role)
            if component is None or use[component.name]["used"]:
                continue
            for pin in layout.input_pins(component.name):
                checked += 1
                net = layout.instance_nets.get(component.name, {}).get(pin)
                if net != tie_net:
                    failures.append(f"{component.name}/{pin} is on {net}, not {tie_net}")
    if not islands:
        failures.append("no spare gate found")
    result.add("spare inputs tied", failures, [f"{checked} unused spare gate inputs on their island's tie net"])


def check_open(layout, islands, use, result):
    failures = []
    checked = 0
    for number, cells in sorted(islands.items()):
        for role in GATE_ROLES:
            component = cells.get(role)
            if component is None or use[component.name]["used"]:
                continue
            for pin in layout.output_pins(component.name):
                checked += 1
                if not layout.is_open(component.name, pin):
                    net = layout.instance_nets[component.name][pin]
                    others = [f"{i}/{p}" for i, p in layout.design.nets[net] if (i, p) != (component.name, pin)]
                    failures.append(f"{component.name}/{pin} drives {net}: {', '.join(others[:4])}")
    if not islands:
        failures.append("no spare gate found")
    result.add("spare outputs open", failures, [f"{checked} unused spare gate outputs open"])


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

# A spare is used when its output drives a load. A flop's output always
# drives its chain, so only the loads beyond the scan path count for it.
def spare_use(layout, islands):
    use = {}
    for number, cells in sorted(islands.items()):
        for role, component in sorted(cells.items()):
            if role not in GATE_ROLES and role not in FLOP_ROLES:
                continue
            nets = layout.instance_nets.get(component.name, {})
            if role in FLOP_ROLES:
                pins = ["D"]
                output = nets.get("QN")
                loads = layout.functional_loads(output)
            else:
                pins = layout.input_pins(component.name)
                outputs = layout.output_pins(component.name)
                output = nets.get(outputs[0]) if len(outputs) == 1 else None
                loads = layout.loads.get(output, []) if output else []
            inputs = {pin: nets.get(pin) for pin in pins}
            use[component.name] = {"island": number, "role": role, "master": component.master, "used": bool(loads),
                                   "inputs": inputs, "output": output, "loads": loads}
    return use


def check_used_connected(layout, use, result):
    failures = []
    used = [name for name, spare in sorted(use.items()) if spare["used"]]
    for name in used:
        spare = use[name]
        for pin, net in sorted(spare["inputs"].items()):
            if net is None:
                failures.append(f"{name}/{pin} is unconnected")
            elif layout.is_tie_net(net):
                failures.append(f"{name}/{pin} is still on the tie net {net}")
            elif net not in layout.driver:
                failures.append(f"{name}/{pin} is on {net}, which nothing drives")
        if not spare["loads"]:
            failures.append(f"{name} output {spare['output']} drives no load")
        elif layout.outputs.get(spare["output"], 0) != 1:
            failures.append(f"{name} output {spare['output']} has {layout.outputs.get(spare['output'], 0)} drivers")
    lines = [f"{len(used)} used spares checked for driven inputs off the tie nets and a loaded output"]
    result.add("used spares connected", failures, lines)


def check_used_listed(use, listed, result):
    failures = []
    found = {name for name, spare in use.items() if spare["used"]}
    for name in sorted(found - set(listed)):
        failures.append(f"{name} is used but not listed")
    for name in sorted(set(listed) - found):
        if name in use:
            failures.append(f"{name} is listed (line {listed[name]['line']}) but unused")
        else:
            failures.append(f"{name} is listed (line {listed[name]['line']}) but is no spare gate or flop of the DEF")
    for name in sorted(found & set(listed)):
        row = listed[name]
        spare = use[name]
        if row["master"] != spare["master"]:
            failures.append(f"{name} listed as {row['master']}, the DEF places {spare['master']}")
        island = ISLAND_FIELD.match(row["island"])
        if island is None or int(island.group(1)) != spare["island"]:
            failures.append(f"{name} listed in island {row['island']}, the DEF has it in {spare['island']:02d}")
        if not row["role"]:
            failures.append(f"{name} is listed with no role")
    lines = [f"{len(found)} spares used, {len(listed)} listed"]
    print(f"FIGURE spares_used {len(found)}")
    result.add("used spares listed", failures, lines)


def chain_places(chains):
    places = {}
    for index, chain in enumerate(chains):
        previous = chain.get("scan_in", str(index))
        for flop in chain.get("flops", []):
            places[flop] = (chain.get("scan_in", str(index)), previous)
            previous = flop
    return places


def check_chain_places(islands, chains, start_chains, result):
    failures = []
    now = chain_places(chains)
    before = chain_places(start_chains)
    flops = sorted(cells[role].name for cells in islands.values() for role in FLOP_ROLES if role in cells)
    for name in flops:
        if name not in before:
            failures.append(f"{name} is on no chain of the start")
        elif now.get(name) != before[name]:
            chain, previous = before[name]
            failures.append(f"{name} follows {now.get(name, ('', 'nothing'))[1]}, at the start {previous} "
                            f"on the chain from {chain}")
    result.add("spare flops keep their chain places", failures,
               [f"{len(flops)} spare flops against the chains of the start"])


def write_used_report(path, release, def_path, use, listed):
    used = [name for name, spare in sorted(use.items()) if spare["used"]]
    with open(path, "w") as handle:
        handle.write(f"Spares used in release {release}\n")
        handle.write(f"DEF {def_path}\n")
        handle.write(f"{len(used)} of {len(use)} spare gates and flops used\n\n")
        if not used:
            return
        handle.write(f"{'spare':20s} {'master':22s} {'island':6s} {'role':24s} {'output':24s} {'loads':>5s}  "
                     f"inputs  function\n")
        for name in used:
            spare = use[name]
            row = listed.get(name, {})
            inputs = " ".join(f"{pin}={net}" for pin, net in sorted(spare["inputs"].items()))
            handle.write(f"{name:20s} {spare['master']:22s} {spare['island']:02d}     {row.get('role', '-'):24s} "
                         f"{str(spare['output']):24s} {len(spare['loads']):5d}  {inputs}  "
                         f"{row.get('function', 'not listed')}\n")


def check_status(islands, result):
    failures = []
    count = 0
    fixed = 0
    for cells in islands.values():
        for component in cells.values():
            count += 1
            fixed += component.status == "FIXED"
            if component.status != "FIXED":
                failures.append(f"{component.name} is {component.status}")
    if not count:
        failures.append("no spare cell found")
    result.add("spare placement status", failures, [f"{count} spare cells, {fixed} FIXED"])


def check_flop_pins(layout, islands, records, use, result):
    failures = []
    lines = []
    flops = 0
    for number, cells in sorted(islands.items()):
        tie_net = f"spare_{number:02d}_low"
        record = records.get(number)
        domain = record["flop_domain"] if record else None
        for role in FLOP_ROLES:
            flop = cells.get(role)
            if flop is None:
                continue
            flops += 1
            nets = layout.instance_nets.get(flop.name, {})

            # Data, tied while unused
            if nets.get("D") != tie_net and not use[flop.name]["used"]:
                failures.append(f"{flop.name}/D is on {nets.get('D')}, not {tie_net}")

            # Scan enable
            port, inversions = layout.enable_source(nets.get("SE"))
            if port != "scan_en" or inversions % 2:
                failures.append(f"{flop.name}/SE net {nets.get('SE')} is not scan_en through buffers "
                                f"(reaches {port}, {inversions} inversions)")

            # Clock
            port, gates, inversions = layout.clock_source(nets.get("CLK"))
            if port != layout.clock_port:
                stop = f"port {port}" if port else (gates[-1] if gates else "no driver")
                failures.append(f"{flop.name}/CLK net {nets.get('CLK')} does not trace back to port "
                                f"{layout.clock_port} (stops at {stop})")
                continue
            if inversions % 2:
                failures.append(f"{flop.name}/CLK is inverted from {layout.clock_port}")
            if domain not in DOMAINS:
                failures.append(f"{flop.name}: island {number:02d} has no flop domain in the record")
                continue
            allowed = [] if domain == "clk" else [layout.ctl_gate]
            if gates != allowed:
                passed = " ".join(gates) or "no gate"
                failures.append(f"{flop.name}/CLK passes {passed}, domain {domain} allows "
                                f"{' '.join(str(g) for g in allowed) or 'no gate'}")
    if not flops:
        failures.append("no spare flop found")
    lines.append(f"{flops} spare flops, clock generator {layout.ctl_gate}")
    result.add("spare flop D, SE and CLK", failures, lines)


def check_flop_leaf(layout, islands, records, result):
    failures = []
    lines = []
    leaf_sets = {domain: {leaf["net"]: leaf for leaf in layout.domain_leaves(domain)} for domain in DOMAINS}
    lines.append(f"ungated leaves: {len(leaf_sets['clk'])} of clk, {len(leaf_sets['clk_ctl'])} of clk_ctl")
    for domain in DOMAINS:
        if not leaf_sets[domain]:
            failures.append(f"no ungated leaf of {domain} found")
    split = []
    for number, cells in sorted(islands.items()):
        record = records.get(number)
        if record is None:
            failures.append(f"island {number:02d} has no record row")
            continue
        domain = record["flop_domain"]
        if domain not in DOMAINS:
            failures.append(f"island {number:02d} flop domain {domain!r} is neither clk nor clk_ctl")
            continue
        nets = {}
        for role in FLOP_ROLES:
            flop = cells.get(role)
            if flop is None:
                continue
            net = layout.instance_nets.get(flop.name, {}).get("CLK")
            nets[role] = net
            if net not in leaf_sets[domain]:
                failures.append(f"{flop.name}/CLK is on {net} ({leaf_gates(layout, net)}), "
                                f"not an ungated leaf of {domain}")

        # The tree stage records the leaf of flop_0
        if "flop_0" in nets and record["flop_leaf"] != nets["flop_0"]:
            failures.append(f"island {number:02d} records flop leaf {record['flop_leaf']}, "
                            f"spare_{number:02d}_flop_0 is on {nets['flop_0']}")
        if len(set(nets.values())) > 1:
            split.append(f"{number:02d}")
    lines.append(f"islands with their two flops on different leaves: {' '.join(split) or 'none'}")
    if not islands:
        failures.append("no spare flop found")
    result.add("spare flops on ungated leaves", failures, lines)


def leaf_gates(layout, net):
    for leaf in layout.leaves:
        if leaf["net"] == net:
            return "below " + " ".join(leaf["gates"]) if leaf["gates"] else "ungated leaf"
    return "not a clock leaf"


def check_chains(islands, chains, traced, same, result):
    failures = []
    lines = []
    if not same:
        failures.append(f"the chain file was traced on {traced or 'an unnamed DEF'}, not on this DEF")
    position = {}
    for index, chain in enumerate(chains):
        for flop in chain.get("flops", []):
            position[flop] = chain.get("scan_in", str(index))
    flops = [cells[role].name for cells in islands.values() for role in FLOP_ROLES if role in cells]
    stitched = [name for name in flops if name in position]
    for name in sorted(set(flops) - set(stitched)):
        failures.append(f"{name} is on no chain")
    if not flops:
        failures.append("no spare flop found")
    lines.append(f"{len(stitched)} of {len(flops)} spare flops on chains")
    result.add("spare flops on chains", failures, lines)

    # Balance
    failures = []
    lengths = [len(chain.get("flops", [])) for chain in chains]
    if len(chains) != scan_chains.CHAINS:
        failures.append(f"{len(chains)} chains, planned {scan_chains.CHAINS}")
    for chain in chains:
        if not chain.get("scan_out"):
            failures.append(f"chain from {chain.get('scan_in')} reaches no scan output")
    lines = []
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        lines.append(f"{len(chains)} chains, {min(lengths)} to {max(lengths)} flops, spread {spread:.2f}%")
        if spread > scan_chains.BALANCE_PERCENT:
            failures.append(f"chain lengths spread {spread:.2f}%, over {scan_chains.BALANCE_PERCENT:.0f}%")
    else:
        failures.append("a chain holds no flop")
    result.add("chain balance", failures, lines)


def island_figures(layout, centre, gates):
    found = {}
    for domain, key in (("clk", "clk"), ("clk_ctl", "ctl")):
        leaf, reach = nearest(centre, layout.domain_leaves(domain))
        found[key] = {"leaf": leaf["net"] if leaf else None, "driver": leaf["driver"] if leaf else None,
                      "um": reach}
    found["nearby_gates"] = sorted(name for name, point in gates.items() if distance(centre, point) <= GATE_REACH_UM)
    return found


def check_record(layout, islands, centres, records, result):
    gates = {c.name: layout.centre(c.name) for c in layout.design.components.values() if CLOCK_GATE.match(c.master)}
    computed = {}
    if not islands or not records:
        failures = []
        if not islands:
            failures.append("no island in the DEF")
        if not records:
            failures.append("the record lists no island")
        for number in sorted(set(records) - set(islands)):
            failures.append(f"the record lists island {number:02d}, which the DEF lacks")
        result.add("record agreement", failures, [f"{len(records)} record rows, {len(islands)} islands"])
        return computed
    for number in sorted(set(records) - set(islands)):
        result.add(f"record island {number:02d}", [f"the record lists island {number:02d}, which the DEF lacks"], [])
    for number, cells in sorted(islands.items()):
        centre = centres[number]
        found = island_figures(layout, centre, gates)
        computed[number] = {"x_um": round(centre[0], 3), "y_um": round(centre[1], 3), "cells": len(cells), **found}
        record = records.get(number)
        failures = []
        clk = found["clk"]
        ctl = found["ctl"]
        lines = [f"centre ({centre[0]:.2f}, {centre[1]:.2f}), clk leaf {clk['leaf']} by {clk['driver']} "
                 f"at {fmt(clk['um'])} um, clk_ctl leaf {ctl['leaf']} by {ctl['driver']} at {fmt(ctl['um'])} um, "
                 f"gates near: {' '.join(found['nearby_gates']) or 'none'}"]
        if record is None:
            result.add(f"record island {number:02d}", [f"the record has no row for island {number:02d}"], lines)
            continue

        # Centre and cells
        if distance(centre, (record["x_um"], record["y_um"])) > RECORD_TOLERANCE_UM:
            failures.append(f"centre recorded at ({record['x_um']:.2f}, {record['y_um']:.2f})")
        cells_field = record["cells"].split()
        if len(cells_field) == 1 and cells_field[0].isdigit():
            if int(cells_field[0]) != len(cells):
                failures.append(f"{cells_field[0]} cells recorded, {len(cells)} in the DEF")
        elif sorted(layout_reader.unescape(c) for c in cells_field) != sorted(c.name for c in cells.values()):
            failures.append(f"recorded cells differ from the island's {len(cells)} cells")

        # Nearest leaves
        for key, label in (("clk", "clk_leaf"), ("ctl", "ctl_leaf")):
            figure = found[key]
            if record[label] != figure["leaf"]:
                failures.append(f"{label} recorded {record[label]}, nearest is {figure['leaf']}")
            if record[label + "_driver"] != figure["driver"]:
                failures.append(f"{label}_driver recorded {record[label + '_driver']}, found {figure['driver']}")
            if figure["um"] is None or abs(record[label + "_um"] - figure["um"]) > RECORD_TOLERANCE_UM:
                failures.append(f"{label}_um recorded {record[label + '_um']:.2f}, found {fmt(figure['um'])}")

        # Gates near
        if record["nearby_gates"] != found["nearby_gates"]:
            extra = sorted(set(record["nearby_gates"]) - set(found["nearby_gates"]))
            lacking = sorted(set(found["nearby_gates"]) - set(record["nearby_gates"]))
            failures.append(f"nearby gates differ: recorded only {' '.join(extra) or 'none'}, "
                            f"found only {' '.join(lacking) or 'none'}")
        result.add(f"record island {number:02d}", failures, lines)
    return computed


def fmt(value):
    return "none" if value is None else f"{value:.2f}"


def check_revision(layout, expected, result):
    failures = []
    lines = []
    ties = {}
    for component in layout.design.components.values():
        bit = METAL_BIT.search(component.name)
        kind = TIE_KIND.search(component.name)
        if bit and kind:
            ties.setdefault(int(bit.group(1)), {}).setdefault(kind.group(1), []).append(component)
    revision_ties = {c.name for pair in ties.values() for group in pair.values() for c in group}
    for number in sorted(set(ties) - set(range(REVISION_BITS))):
        failures.append(f"metal revision ties for bit {number}, beyond bits {REVISION_BITS - 1}:0")
    bits = {}
    drivers = {}
    for number in range(REVISION_BITS):
        pair = ties.get(number, {})
        cells = {}
        for kind in ("high", "low"):
            group = pair.get(kind, [])
            if len(group) != 1:
                failures.append(f"bit {number}: {len(group)} {kind} ties")
                continue
            cells[kind] = group[0]
            if not TIE_MASTER[kind].match(group[0].master):
                failures.append(f"bit {number}: {group[0].name} is {group[0].master}")
        if len(cells) != 2:
            continue
        driving = []
        for kind, cell in cells.items():
            pins = layout.output_pins(cell.name)
            if len(pins) != 1:
                failures.append(f"bit {number}: {cell.name} has {len(pins)} outputs")
                continue
            if not layout.is_open(cell.name, pins[0]):
                driving.append((kind, cell, layout.instance_nets[cell.name][pins[0]]))
        spacing = distance(layout.centre(cells["high"].name), layout.centre(cells["low"].name))
        if spacing > TWIN_SPACING_UM:
            failures.append(f"bit {number}: ties {spacing:.2f} um apart, over {TWIN_SPACING_UM:.0f} um")
        if len(driving) != 1:
            failures.append(f"bit {number}: {len(driving)} of its ties drive loads, planned exactly 1")
            continue
        kind, cell, net = driving[0]
        if layout.outputs.get(net, 0) != 1:
            failures.append(f"bit {number}: net {net} has {layout.outputs.get(net, 0)} drivers")
        others = sorted({i for i, p in layout.design.nets.get(net, []) if i in revision_ties and i != cell.name})
        if others:
            failures.append(f"bit {number}: net {net} also connects {' '.join(others)}")
        loads = [(i, p) for i, p in layout.loads.get(net, []) if i not in revision_ties]
        if not loads:
            failures.append(f"bit {number}: net {net} has no load")
        drivers.setdefault(cell.name, []).append(number)
        bits[number] = 1 if kind == "high" else 0
        lines.append(f"bit {number} = {bits[number]}  {cell.name} on {net}, {len(loads)} loads, twin {spacing:.2f} um")
    for name, numbers in drivers.items():
        if len(numbers) > 1:
            failures.append(f"{name} drives bits {' '.join(map(str, numbers))}")
    value = None
    if len(bits) == REVISION_BITS:
        value = sum(bit << number for number, bit in bits.items())
        lines.append(f"metal revision {value} (0x{value:02x}), expected {expected}")
        print(f"FIGURE metal_revision {value}")
        if value != expected:
            failures.append(f"metal revision {value}, expected {expected}")
    else:
        failures.append(f"{len(bits)} of {REVISION_BITS} metal revision bits resolved")
    result.add("metal revision bits", failures, lines)
    return {"bits": bits, "value": value, "expected": expected}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare-cell islands and metal revision of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("record")
    parser.add_argument("--chains", required=True, help="chains traced on the same DEF")
    parser.add_argument("--metal-revision", type=int, default=1)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--ctl-gate", default="u_clock_reset.u_ctl_gate")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="flow settings holding the bank halo and grid slack, each file over the ones before it")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--json", help="write the items and recomputed figures here")
    parser.add_argument("--used", help="spares that the release uses (spare,master,island,role,function); "
                                       "none when not given")
    parser.add_argument("--start-chains", help="chains traced on the start DEF, which the spare flops keep")
    parser.add_argument("--release", default="", help="release named in the used-spare report")
    parser.add_argument("--used-report", help="write the used spares here")
    arguments = parser.parse_args()
    try:
        masters = layout_reader.read_lefs(arguments.lef or layout_reader.kit_lefs())
        design = layout_reader.read_def(arguments.def_file)
        if not design.components:
            raise layout_reader.CheckError(f"DEF {arguments.def_file} has no COMPONENTS section")
        if not design.nets:
            raise layout_reader.CheckError(f"DEF {arguments.def_file} has no NETS section")
        records = read_record(arguments.record)
        chains, traced, same = read_chains(arguments.chains, arguments.def_file)
        listed = read_used(arguments.used) if arguments.used else {}
        start_chains = read_chains(arguments.start_chains, arguments.def_file)[0] if arguments.start_chains else None
        layout = Layout(design, masters, arguments.clock, arguments.ctl_gate)
        halo, slack = bank_settings(arguments.settings)
    except layout_reader.CheckError as error:
        layout_reader.fail_to_run("spare_cells", error)

    # Islands
    islands, strays = find_islands(design)
    centres = {}
    for number, cells in islands.items():
        points = [layout.centre(c.name) for c in cells.values()]
        centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    result = Result()
    use = spare_use(layout, islands)
    check_mix(islands, strays, centres, result)
    spares = {c.name for cells in islands.values() for c in cells.values()}
    registers = register_domains(layout, spares)
    try:
        check_kinds(layout, islands, centres, records, registers, halo, slack, result)
    except layout_reader.CheckError as error:
        result.add("island count, kinds and domains", [str(error)], [])
    check_reach(layout, islands, centres, result)
    check_ties(layout, islands, use, result)
    check_open(layout, islands, use, result)
    check_used_connected(layout, use, result)
    check_used_listed(use, listed, result)
    check_status(islands, result)
    check_flop_pins(layout, islands, records, use, result)
    check_flop_leaf(layout, islands, records, result)
    check_chains(islands, chains, traced, same, result)
    if start_chains is not None:
        check_chain_places(islands, chains, start_chains, result)
    computed = check_record(layout, islands, centres, records, result)
    revision = check_revision(layout, arguments.metal_revision, result)

    failed = result.failed()
    used = {name: {key: spare[key] for key in ("island", "role", "master", "inputs", "output")}
            for name, spare in use.items() if spare["used"]}
    if arguments.used_report:
        write_used_report(arguments.used_report, arguments.release or "unnamed", arguments.def_file, use, listed)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"def": arguments.def_file, "record": arguments.record, "items": result.items,
                       "islands": {f"{n:02d}": figures for n, figures in computed.items()},
                       "metal_revision": revision, "used": used, "used_list": arguments.used,
                       "result": "FAIL" if failed else "PASS"}, handle, indent=1)
    if failed:
        print(f"FAIL spare_cells: {len(failed)} of {len(result.items)} items failed")
        return 1
    print(f"PASS spare_cells: {len(result.items)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
