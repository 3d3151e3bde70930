#!/usr/bin/env python3
# ============================================================================
# fingerprint.py  Base-layer and mask fingerprint of a routed layout
# ============================================================================

import argparse
import hashlib
import sys
import time

FORMAT = 2
READABLE_FORMATS = (1, 2)
DIGEST_HEX = 32
TILE_COLUMNS = 6
TILE_ROWS = 8
SHOWN_DIFFERENCES = 5

# ----------------------------------------------------------------------------
# ASAP7 GDS layers
# ----------------------------------------------------------------------------
# Numbers from the kit's KLayout layer properties and rule deck. Every layer
# under M1 (19) is a base layer. Metals, vias and pad are left to the ECO and
# digested apart, and the boundary, text and die-area markers are no masks.

BASE_LAYERS = {
    1: "well",
    2: "fin",
    3: "substrate",
    7: "gate",
    8: "dummy gate",
    10: "gate cut",
    11: "active",
    12: "n select",
    13: "p select",
    16: "LIG",
    17: "LISD",
    18: "V0",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAM DRC",
    110: "SRAM Vt",
}
UPPER_LAYERS = set(range(19, 97))
MASK_LAYERS = {
    19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
    50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8",
    90: "M9", 95: "V9",
}
DATATYPE_SUFFIX = {0: "", 2: "_label", 251: "_pin"}
MARKER_LAYERS = {100, 101, 235}

# A merged standard-cell layout always has these
REQUIRED_LAYERS = [(1, 0), (2, 0), (7, 0), (11, 0), (16, 0), (17, 0), (18, 0)]

BASIS = ("Base layers: GDS layers under M1, which is 19/0. Each layer digest covers",
         "the cell definitions' shapes on that layer and every placement of a cell",
         "holding it, so equal digests mean equal geometry. 100/0 (boundary), 101/0",
         "(text) and 235/0 (die area) are markers, and layers 19 to 96 are metals,",
         "vias and pad, which the ECO may change. These are digested alike as the",
         "mask layers, so that a metal-only change can name the masks it makes.")


class FingerprintError(Exception):
    """A fingerprint that cannot be taken or compared."""


def layer_name(key):
    layer, datatype = key
    if layer in BASE_LAYERS:
        name = BASE_LAYERS[layer].replace(" ", "_")
    else:
        name = MASK_LAYERS.get(layer, f"L{layer}")
    return name + DATATYPE_SUFFIX.get(datatype, f"_{datatype}")


def digest(lines):
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()[:DIGEST_HEX]


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

STATUS_WORDS = {"PLACED", "FIXED", "FIRM", "COVER"}
SKIPPED_WORDS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}


def parse_component(words, line_number):
    if len(words) < 3 or words[0] != "-":
        raise FingerprintError(f"DEF line {line_number}: unparsed component {' '.join(words)}")
    name, master = words[1], words[2]
    place = None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise FingerprintError(f"DEF line {line_number}: unparsed word {words[index]} in {name}")
        key = words[index + 1]
        index += 2
        if key in STATUS_WORDS:
            if index + 4 >= len(words) or words[index:index + 5:3] != ["(", ")"]:
                raise FingerprintError(f"DEF line {line_number}: unparsed location of {name}")
            try:
                x, y = int(words[index + 1]), int(words[index + 2])
            except ValueError:
                raise FingerprintError(f"DEF line {line_number}: unparsed location of {name}") from None
            place = (x, y, words[index + 4])
            index += 5
        elif key == "UNPLACED":
            place = None
        elif key in SKIPPED_WORDS:
            index += SKIPPED_WORDS[key]
        elif key == "HALO":
            index += 5 if words[index:index + 1] == ["SOFT"] else 4
        elif key == "PROPERTY":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise FingerprintError(f"DEF line {line_number}: unknown keyword {key} in {name}")
    if index != len(words):
        raise FingerprintError(f"DEF line {line_number}: {name} ends early")
    return name, master, place


class Placement:
    def __init__(self):
        self.design = ""
        self.units = None
        self.die = None
        self.components = {}

    def bounds(self):
        xs = self.die[0::2]
        ys = self.die[1::2]
        return min(xs), min(ys), max(xs), max(ys)

    def lines(self):
        # Status is left out: a rebuild may fix what the release only placed
        for name in sorted(self.components):
            master, place = self.components[name]
            where = "unplaced" if place is None else f"{place[0]} {place[1]} {place[2]}"
            yield f"{name} {master} {where}"

    def tile_of(self, place):
        left, bottom, right, top = self.bounds()
        if place is None:
            return "unplaced"
        column = (place[0] - left) * TILE_COLUMNS // max(right - left, 1)
        row = (place[1] - bottom) * TILE_ROWS // max(top - bottom, 1)
        column = min(max(column, 0), TILE_COLUMNS - 1)
        row = min(max(row, 0), TILE_ROWS - 1)
        return f"r{row}c{column}"

    def tile_names(self):
        return [f"r{row}c{column}" for row in range(TILE_ROWS) for column in range(TILE_COLUMNS)] + ["unplaced"]

    def tiles(self):
        members = {name: [] for name in self.tile_names()}
        for line, name in zip(self.lines(), sorted(self.components)):
            members[self.tile_of(self.components[name][1])].append(line)
        return members

    def tile_box(self, tile):
        left, bottom, right, top = self.bounds()
        row, column = int(tile[1:tile.index("c")]), int(tile[tile.index("c") + 1:])
        width, height = right - left, top - bottom
        return (left + column * width // TILE_COLUMNS, bottom + row * height // TILE_ROWS,
                left + (column + 1) * width // TILE_COLUMNS, bottom + (row + 1) * height // TILE_ROWS)


def read_def(path):
    placement = Placement()
    declared = None
    statement = []
    in_components = False
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise FingerprintError(f"DEF {path}: {error.strerror}") from None
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if in_components:
                if words[0] == "END":
                    if words[1:2] != ["COMPONENTS"] or statement:
                        raise FingerprintError(f"DEF line {line_number}: unparsed end of COMPONENTS")
                    in_components = False
                    ended = True
                    continue
                for word in words:
                    if word == ";":
                        name, master, place = parse_component(statement, line_number)
                        if name in placement.components:
                            raise FingerprintError(f"DEF line {line_number}: component {name} given twice")
                        placement.components[name] = (master, place)
                        statement = []
                    else:
                        statement.append(word)
                continue
            key = words[0]
            if ended:
                if words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if key == "DESIGN":
                placement.design = words[1]
            elif key == "UNITS":
                placement.units = int(words[3])
            elif key == "DIEAREA":
                numbers = [word for word in words[1:] if word not in ("(", ")", ";")]
                placement.die = tuple(int(number) for number in numbers)
            elif key == "COMPONENTS":
                declared = int(words[1])
                in_components = True
        else:
            raise FingerprintError(f"DEF {path}: no complete COMPONENTS section or no END DESIGN")
    if not placement.design or placement.units is None:
        raise FingerprintError(f"DEF {path}: no DESIGN or UNITS line")
    if placement.die is None or len(placement.die) < 4 or len(placement.die) % 2:
        raise FingerprintError(f"DEF {path}: no usable DIEAREA")
    if declared != len(placement.components):
        raise FingerprintError(f"DEF {path}: COMPONENTS declares {declared}, {len(placement.components)} read")
    return placement


# ----------------------------------------------------------------------------
# GDS layers
# ----------------------------------------------------------------------------

def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_simple_polygon():
        return f"simple {shape.simple_polygon}"
    if shape.is_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    raise FingerprintError(f"unknown shape {shape}")


def read_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        raise FingerprintError("this Python has no klayout module (set FINGERPRINT_PYTHON)") from None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise FingerprintError(f"GDS {path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise FingerprintError(f"GDS {path}: {len(tops)} top cells")

    # Layer classes
    base = {}
    masks = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS:
            base[(info.layer, info.datatype)] = index
        elif info.layer in UPPER_LAYERS:
            masks[(info.layer, info.datatype)] = index
        elif info.layer not in MARKER_LAYERS:
            raise FingerprintError(f"GDS {path}: layer {info.layer}/{info.datatype} is of no known class")
    missing = [f"{layer}/{datatype}" for layer, datatype in REQUIRED_LAYERS if (layer, datatype) not in base]
    if missing:
        raise FingerprintError(f"GDS {path}: missing base layers {', '.join(missing)}")
    indexes = {**base, **masks}

    # Cells holding each layer, themselves or below
    holders = {key: set() for key in indexes}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        children = set(cell.each_child_cell())
        for key, layer_index in indexes.items():
            if not cell.shapes(layer_index).is_empty() or children & holders[key]:
                holders[key].add(cell_index)

    # Flat count of each cell
    occurrences = {tops[0].cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = occurrences.get(cell_index, 0)
        for instance in layout.cell(cell_index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            occurrences[instance.cell_index] = occurrences.get(instance.cell_index, 0) + count * size

    # Placements of every holder
    any_holder = set().union(*holders.values())
    placements = []
    for cell_index in any_holder:
        parent = layout.cell(cell_index)
        for instance in parent.each_inst():
            if instance.cell_index not in any_holder:
                continue
            text = f"{parent.name} {layout.cell(instance.cell_index).name} {instance.cplx_trans}"
            if instance.is_regular_array():
                text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
            placements.append((text, instance.cell_index))
    placements.sort()

    layers = {}
    for key, layer_index in sorted(indexes.items()):
        definitions = []
        shape_count = 0
        for cell_index in sorted(holders[key], key=lambda index: layout.cell(index).name):
            cell = layout.cell(cell_index)
            shapes = sorted(shape_text(shape) for shape in cell.shapes(layer_index).each())
            shape_count += len(shapes) * occurrences.get(cell_index, 0)
            definitions.append(f"cell {cell.name} {len(shapes)}")
            definitions.extend(shapes)
        definitions.extend(f"place {text}" for text, child in placements if child in holders[key])
        layers[key] = (shape_count, len(holders[key]), digest(definitions))
    return {key: layers[key] for key in base}, {key: layers[key] for key in masks}


# ----------------------------------------------------------------------------
# Tool versions
# ----------------------------------------------------------------------------

def read_versions(path):
    versions = {}
    try:
        handle = open(path)
    except OSError as error:
        raise FingerprintError(f"versions {path}: {error.strerror}") from None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) < 2 or words[0] in versions:
                raise FingerprintError(f"versions {path}: unparsed line {line.strip()}")
            versions[words[0]] = " ".join(words[1:])
    if not versions:
        raise FingerprintError(f"versions {path}: empty")
    return versions


# ----------------------------------------------------------------------------
# Fingerprint file
# ----------------------------------------------------------------------------

class Fingerprint:
    def __init__(self):
        self.design = ""
        self.units = 0
        self.die = ()
        self.count = 0
        self.digest = ""
        self.versions = {}
        self.masters = {}
        self.tiles = {}
        self.layers = {}
        self.masks = {}


def take(def_path, gds_path, versions_path):
    fingerprint = Fingerprint()
    if versions_path:
        fingerprint.versions = read_versions(versions_path)
    placement = read_def(def_path)
    fingerprint.design = placement.design
    fingerprint.units = placement.units
    fingerprint.die = placement.die
    fingerprint.count = len(placement.components)
    fingerprint.digest = digest(placement.lines())
    for master, _ in placement.components.values():
        fingerprint.masters[master] = fingerprint.masters.get(master, 0) + 1
    for tile, lines in placement.tiles().items():
        fingerprint.tiles[tile] = (len(lines), digest(lines))
    fingerprint.layers, fingerprint.masks = read_gds(gds_path)
    return fingerprint, placement


def wrapped(words):
    lines = ["#   " + " ".join(words[:2])]
    for word in words[2:]:
        if word.startswith("--"):
            lines[-1] += " \\"
            lines.append("#       " + word)
        else:
            lines[-1] += " " + (f'"{word}"' if " " in word else word)
    return lines


def render(fingerprint, origin, command):
    rule = "# " + "=" * 76
    text = [rule, "# Base-layer and mask fingerprint of " + fingerprint.design, rule,
            "# Generated by checks/fingerprint.py" + (f" from {origin}" if origin else "") + ",",
            "# with the tool versions that tools/versions.sh printed, by",
            *wrapped(command),
            "# Every component with master, location and orientation (status ignored),",
            "# and a digest per GDS layer. Digests are SHA-256, cut to 128 bits.",
            *("# " + line for line in BASIS), ""]

    text.append("# Design")
    text.append(f"format      {FORMAT}")
    text.append(f"design      {fingerprint.design}")
    text.append(f"units       {fingerprint.units}")
    text.append("die         " + " ".join(str(value) for value in fingerprint.die))
    text.append(f"components  {fingerprint.count} {fingerprint.digest}")
    text.append("")

    text.append("# Tool versions of the build by step, pinned")
    width = max(len(name) for name in fingerprint.versions)
    for name, version in fingerprint.versions.items():
        text.append(f"version     {name:{width}s}  {version}")
    text.append("")

    text.append("# Components by master")
    width = max(len(name) for name in fingerprint.masters)
    for name in sorted(fingerprint.masters):
        text.append(f"master      {name:{width}s}  {fingerprint.masters[name]:6d}")
    text.append("")

    text.append(f"# Components by tile, {TILE_ROWS} rows (r0 south) by {TILE_COLUMNS} columns (c0 west)"
                " of the die, by location")
    for tile, (count, tile_digest) in fingerprint.tiles.items():
        text.append(f"tile        {tile:8s}  {count:6d}  {tile_digest}")
    text.append("")

    text.append("# GDS base layers: layer, name, flat shapes, cells holding it, digest")
    for (layer, datatype), (shapes, cells, layer_digest) in sorted(fingerprint.layers.items()):
        name = layer_name((layer, datatype))
        text.append(f"layer       {f'{layer}/{datatype}':8s}  {name:10s} {shapes:8d} {cells:4d}  {layer_digest}")
    text.append("")

    text.append("# GDS mask layers: layer, name, flat shapes, cells holding it, digest")
    for (layer, datatype), (shapes, cells, layer_digest) in sorted(fingerprint.masks.items()):
        name = layer_name((layer, datatype))
        text.append(f"mask        {f'{layer}/{datatype}':8s}  {name:10s} {shapes:8d} {cells:4d}  {layer_digest}")
    return "\n".join(text) + "\n"


def parse(path):
    fingerprint = Fingerprint()
    try:
        handle = open(path)
    except OSError as error:
        raise FingerprintError(f"reference {path}: {error.strerror}") from None
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "format":
                    if int(words[1]) not in READABLE_FORMATS:
                        raise FingerprintError(f"reference {path}: format {words[1]}, this script reads "
                                               f"{' and '.join(map(str, READABLE_FORMATS))}")
                elif key == "design":
                    fingerprint.design = words[1]
                elif key == "units":
                    fingerprint.units = int(words[1])
                elif key == "die":
                    fingerprint.die = tuple(int(word) for word in words[1:])
                elif key == "components":
                    fingerprint.count, fingerprint.digest = int(words[1]), words[2]
                elif key == "version":
                    fingerprint.versions[words[1]] = " ".join(words[2:])
                elif key == "master":
                    fingerprint.masters[words[1]] = int(words[2])
                elif key == "tile":
                    fingerprint.tiles[words[1]] = (int(words[2]), words[3])
                elif key in ("layer", "mask"):
                    layer, datatype = (int(part) for part in words[1].split("/"))
                    layers = fingerprint.layers if key == "layer" else fingerprint.masks
                    layers[(layer, datatype)] = (int(words[3]), int(words[4]), words[5])
                else:
                    raise FingerprintError(f"reference {path} line {line_number}: unknown key {key}")
            except (IndexError, ValueError):
                raise FingerprintError(f"reference {path} line {line_number}: unparsed {line.strip()}") from None
    if not (fingerprint.design and fingerprint.digest and fingerprint.versions and fingerprint.tiles
            and fingerprint.layers):
        raise FingerprintError(f"reference {path}: a section is missing")
    return fingerprint


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def tile_differences(tile, placement, reference_placement):
    here = set(line for line in placement.tiles()[tile])
    there = set(line for line in reference_placement.tiles()[tile])
    shown = [f"    here only:      {line}" for line in sorted(here - there)[:SHOWN_DIFFERENCES]]
    shown += [f"    reference only: {line}" for line in sorted(there - here)[:SHOWN_DIFFERENCES]]
    return shown


def compare(current, placement, reference, reference_placement, versions=True):
    results = []

    def result(passed, text, details=()):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        for line in details:
            print(line)

    # Versions
    for name, version in (reference.versions.items() if versions else ()):
        here = current.versions.get(name)
        if here is None:
            result(False, f"version {name}: not on this machine, recorded {version}")
        else:
            result(here == version, f"version {name}: this machine {here}, recorded {version}")
    for name in (current.versions.keys() - reference.versions.keys() if versions else ()):
        print(f"NOTE version {name}: this machine {current.versions[name]}, not pinned by the reference")

    # Design and components
    result(current.design == reference.design, f"design {current.design}, reference {reference.design}")
    result(current.units == reference.units and current.die == reference.die,
           f"die {' '.join(map(str, current.die))} at {current.units}/um, reference "
           f"{' '.join(map(str, reference.die))} at {reference.units}/um")
    result(current.count == reference.count and current.digest == reference.digest,
           f"components {current.count} {current.digest}, reference {reference.count} {reference.digest}")

    masters = sorted(current.masters.keys() | reference.masters.keys())
    differing = [name for name in masters if current.masters.get(name, 0) != reference.masters.get(name, 0)]
    result(not differing, f"masters {len(masters) - len(differing)} of {len(masters)} with their count",
           [f"    {name}: {current.masters.get(name, 0)}, reference {reference.masters.get(name, 0)}"
            for name in differing[:SHOWN_DIFFERENCES * 4]])

    # Tiles
    tiles = sorted(current.tiles.keys() | reference.tiles.keys(), key=lambda name: (name == "unplaced", name))
    equal = 0
    for tile in tiles:
        here = current.tiles.get(tile, (0, digest([])))
        there = reference.tiles.get(tile, (0, digest([])))
        if here == there:
            equal += 1
            continue
        where = ""
        if tile != "unplaced" and placement is not None:
            box = placement.tile_box(tile)
            where = " (x {:.3f} to {:.3f} um, y {:.3f} to {:.3f} um)".format(
                box[0] / current.units, box[2] / current.units, box[1] / current.units, box[3] / current.units)
        details = tile_differences(tile, placement, reference_placement) if reference_placement else []
        result(False, f"tile {tile}{where}: {here[0]} components {here[1]}, reference {there[0]} {there[1]}",
               details)
    result(equal == len(tiles), f"tiles {equal} of {len(tiles)} equal")

    # GDS layers
    for key in sorted(current.layers.keys() | reference.layers.keys()):
        name = f"{key[0]}/{key[1]} {BASE_LAYERS.get(key[0], '')}"
        if key not in current.layers:
            raise FingerprintError(f"GDS has no layer {name}, which the reference holds")
        here, there = current.layers[key], reference.layers.get(key)
        if there is None:
            result(False, f"layer {name}: {here[0]} shapes {here[2]}, not in the reference")
        else:
            text = f"layer {name}: {here[0]} shapes in {here[1]} cells {here[2]}"
            if here != there:
                text += f", reference {there[0]} in {there[1]} {there[2]}"
            result(here == there, text)
    return results.count(False), len(results)


# ----------------------------------------------------------------------------
# Masks of a change
# ----------------------------------------------------------------------------

def stack_order(name):
    return (int(name[1:]), name.startswith("V")) if name[1:].isdigit() else (99, False)


def compare_masks(current, reference, current_name, reference_name):
    lines = [f"reference  {reference_name}", f"current    {current_name}",
             "# layer, name, state, flat shapes in the reference and in the current layout"]
    changed = []
    for key in sorted(current.masks.keys() | reference.masks.keys()):
        here, there = current.masks.get(key), reference.masks.get(key)
        name = layer_name(key)
        if here == there:
            state = "equal"
        elif here is None or there is None:
            state = "removed" if here is None else "added"
            changed.append(key)
        else:
            state = "differs"
            changed.append(key)
        shapes = f"{there[0] if there else 0:8d} {here[0] if here else 0:8d}"
        print(f"MASK {key[0]}/{key[1]} {name}: {state}, {there[0] if there else 0} shapes in the reference, "
              f"{here[0] if here else 0} here")
        lines.append(f"layer      {f'{key[0]}/{key[1]}':8s}  {name:10s} {state:8s} {shapes}")
    masks = sorted({MASK_LAYERS.get(key[0], f"L{key[0]}") for key in changed}, key=stack_order)
    return masks, lines


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="base-layer fingerprint of a routed layout")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    check = commands.add_parser("compare")
    masks = commands.add_parser("masks", help="base-layer items and differing mask layers against a reference")
    for command in (write, check):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--gds", required=True)
        command.add_argument("--versions", required=True, help="output of tools/versions.sh")
    masks.add_argument("--def", dest="def_file", help="DEF of the changed layout, with --gds")
    masks.add_argument("--gds")
    masks.add_argument("--versions", help="output of tools/versions.sh, recorded only")
    masks.add_argument("--current", help="fingerprint of the changed layout, instead of --def and --gds")
    masks.add_argument("--reference", required=True, help="fingerprint of the start layout")
    masks.add_argument("--reference-def", help="DEF of the reference, to name differing components")
    masks.add_argument("--out", required=True, help="masks file")
    masks.add_argument("--fingerprint-out", help="fingerprint of the changed layout, when taken here")
    write.add_argument("--out", required=True)
    write.add_argument("--origin", default="", help="what the layout is, for the header")
    check.add_argument("--reference", required=True)
    check.add_argument("--reference-def", help="DEF of the reference, to name differing components")
    check.add_argument("--out", help="fingerprint of the compared layout")
    arguments = parser.parse_args()

    start = time.time()
    command_line = ["checks/fingerprint.py"] + sys.argv[1:]
    if arguments.command == "masks":
        return main_masks(arguments, command_line, start)
    try:
        if arguments.command == "compare":
            reference = parse(arguments.reference)
        current, placement = take(arguments.def_file, arguments.gds, arguments.versions)
        if arguments.out:
            with open(arguments.out, "w") as handle:
                handle.write(render(current, arguments.origin if arguments.command == "write" else "", command_line))
        if arguments.command == "write":
            print(f"fingerprint: {arguments.out} with {current.count} components and "
                  f"{len(current.layers)} base and {len(current.masks)} mask layers in {time.time() - start:.1f} s")
            return 0
        reference_placement = read_def(arguments.reference_def) if arguments.reference_def else None
        failures, items = compare(current, placement, reference, reference_placement)
    except FingerprintError as error:
        print(f"FAIL fingerprint: cannot run: {error}")
        return 2
    elapsed = time.time() - start
    if failures:
        print(f"FAIL fingerprint: {failures} of {items} items differ from {arguments.reference} ({elapsed:.1f} s)")
        return 1
    print(f"PASS fingerprint: {items} items equal to {arguments.reference} ({elapsed:.1f} s)")
    return 0


def main_masks(arguments, command_line, start):
    if bool(arguments.current) == bool(arguments.def_file and arguments.gds):
        print("FAIL fingerprint masks: cannot run: give either --current or both --def and --gds")
        return 2
    try:
        reference = parse(arguments.reference)
        if not reference.masks:
            raise FingerprintError(f"reference {arguments.reference} holds no mask layers (format 1); "
                                   "write it again from its DEF and GDS")
        reference_placement = read_def(arguments.reference_def) if arguments.reference_def else None
        if arguments.current:
            current, placement = parse(arguments.current), None
            current_name = arguments.current
            if not current.masks:
                raise FingerprintError(f"{arguments.current} holds no mask layers (format 1)")
            if reference_placement:
                raise FingerprintError("--reference-def needs the changed layout's DEF (--def)")
        else:
            current, placement = take(arguments.def_file, arguments.gds, arguments.versions)
            current_name = f"{arguments.def_file} {arguments.gds}"
            if arguments.fingerprint_out:
                with open(arguments.fingerprint_out, "w") as handle:
                    handle.write(render(current, "", command_line))

        # Base layers must be those of the reference
        print(f"Base-layer items against {arguments.reference}")
        failures, items = compare(current, placement, reference, reference_placement, versions=False)

        print(f"Mask layers against {arguments.reference}")
        masks, lines = compare_masks(current, reference, current_name, arguments.reference)
    except FingerprintError as error:
        print(f"FAIL fingerprint masks: cannot run: {error}")
        return 2

    base = "equal" if not failures else "differs"
    lines.insert(2, f"base       {base}, {failures} of {items} items differ")
    lines.append(f"masks      {' '.join(masks) or 'none'}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"masks of the change: {' '.join(masks) or 'none'}")
    elapsed = time.time() - start
    if failures:
        print(f"FAIL fingerprint masks: {failures} of {items} base-layer items differ from {arguments.reference} "
              f"({elapsed:.1f} s)")
        return 1
    print(f"PASS fingerprint masks: {items} base-layer items equal to {arguments.reference}, "
          f"{len(masks)} masks differ ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
