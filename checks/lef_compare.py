#!/usr/bin/env python3
# ============================================================================
# lef_compare.py  Abstract of the block against a reference LEF
# ============================================================================

import argparse
import statistics
import sys

# Differences of these classes change what the top level places and routes
# to, so they fail the comparison. Supply straps and obstructions are printed
# and must each be explained where the comparison is recorded.
FATAL = ("size", "signal pin", "pin order")
REPORTED = ("supply strap", "obstruction")

# A derivative on a new outline keeps its signal pins, their layers, edges and
# order, so only those fail. Its outline, pin places, straps and obstructions
# are listed as what changed.
NEW_OUTLINE_FATAL = ("macro", "signal pin", "pin edge", "pin order", "moved pin")
NEW_OUTLINE_REPORTED = ("outline", "pin place", "pin shape", "supply strap", "obstruction")

# A derivative with a cell name of its own lists the name as changed too
RENAMED_REPORTED = ("macro name",)


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def tokens(path):
    """Words of a LEF file, comments removed, each ';' a word of its own."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].replace(";", " ; ")
            words.extend(text.split())
    return words


def statement(words, index):
    """Words up to the next ';' and the index after it."""
    end = index
    while end < len(words) and words[end] != ";":
        end += 1
    if end == len(words):
        raise LefError(f"statement '{' '.join(words[index:index + 4])}' has no ';'")
    return words[index:end], end + 1


def shape(kind, numbers, scale):
    values = [round(float(number) * scale) for number in numbers]
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"RECT with {len(values)} numbers")
        x1, y1, x2, y2 = values
        return ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if len(values) % 2 or len(values) < 6:
        raise LefError(f"POLYGON with {len(values)} numbers")
    return ("POLYGON",) + tuple(values)


def geometry(words, index, scale):
    """LAYER, RECT and POLYGON statements up to END; a set of (layer, shape)."""
    shapes = set()
    layer = None
    while index < len(words):
        if words[index] == "END":
            return shapes, index + 1
        body, index = statement(words, index)
        keyword = body[0]
        if keyword == "LAYER":
            layer = body[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{keyword} before any LAYER")
            numbers = [word for word in body[1:] if word != "MASK"]
            if body[1:2] == ["MASK"]:
                numbers = numbers[1:]
            shapes.add((layer, shape(keyword, numbers, scale)))
        elif keyword in ("WIDTH", "DESIGNRULEWIDTH", "SPACING", "EXCEPTPGNET", "CLASS"):
            continue
        else:
            raise LefError(f"unexpected '{keyword}' in a port or obstruction")
    raise LefError("port or obstruction without END")


def read_lef(path):
    """Macros of a LEF file: size, class, origin, pins and obstructions."""
    words = tokens(path)
    scale = 1000.0
    macros = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "UNITS":
            index += 1
            while words[index] != "END":
                body, index = statement(words, index)
                if body[:2] == ["DATABASE", "MICRONS"]:
                    scale = float(body[2])
            index += 2
            continue
        if word == "MACRO":
            name = words[index + 1]
            macro, index = read_macro(words, index + 2, name, scale)
            macros[name] = macro
            continue
        if word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
            break
        body, index = statement(words, index)
    if not macros:
        raise LefError(f"{path} holds no MACRO")
    return macros


def read_macro(words, index, name, scale):
    macro = {"name": name, "attributes": {}, "pins": {}, "obstructions": set()}
    while index < len(words):
        word = words[index]
        if word == "END":
            if words[index + 1] != name:
                raise LefError(f"macro {name} ends with END {words[index + 1]}")
            return macro, index + 2
        if word == "PIN":
            pin, index = read_pin(words, index + 2, words[index + 1], scale)
            if pin["name"] in macro["pins"]:
                raise LefError(f"pin {pin['name']} appears twice")
            macro["pins"][pin["name"]] = pin
            continue
        if word == "OBS":
            shapes, index = geometry(words, index + 1, scale)
            macro["obstructions"] |= shapes
            continue
        body, index = statement(words, index)
        if body[0] == "SIZE":
            macro["size"] = (round(float(body[1]) * scale), round(float(body[3]) * scale))
        else:
            macro["attributes"][body[0]] = " ".join(body[1:])
    raise LefError(f"macro {name} has no END")


def read_pin(words, index, name, scale):
    pin = {"name": name, "attributes": {}, "shapes": set()}
    while index < len(words):
        word = words[index]
        if word == "END":
            if words[index + 1] != name:
                raise LefError(f"pin {name} ends with END {words[index + 1]}")
            return pin, index + 2
        if word == "PORT":
            shapes, index = geometry(words, index + 1, scale)
            pin["shapes"] |= shapes
            continue
        body, index = statement(words, index)
        pin["attributes"][body[0]] = " ".join(body[1:])
    raise LefError(f"pin {name} has no END")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def is_supply(pin):
    return pin["attributes"].get("USE", "SIGNAL") in ("POWER", "GROUND")


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if not is_supply(pin)}


def supply_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if is_supply(pin)}


def pin_layers(pin):
    return sorted({layer for layer, _ in pin["shapes"]})


def pin_differences(name, before, after):
    """Attributes and layers of one pin, shapes apart."""
    lines = []
    for key in sorted(set(before["attributes"]) | set(after["attributes"])):
        if before["attributes"].get(key) != after["attributes"].get(key):
            lines.append(f"{name}: {key} '{before['attributes'].get(key)}' in the reference, "
                         f"'{after['attributes'].get(key)}' here")
    if pin_layers(before) != pin_layers(after):
        lines.append(f"{name}: layers {' '.join(pin_layers(before))} in the reference, "
                     f"{' '.join(pin_layers(after))} here")
    return lines


def microns(value):
    return f"{value / 1000:.3f}"


def describe(item):
    layer, geometry_shape = item
    return f"{layer} {geometry_shape[0]} " + " ".join(microns(value) for value in geometry_shape[1:])


def bounding_box(shapes):
    xs = []
    ys = []
    for layer, geometry_shape in shapes:
        xs.extend(geometry_shape[1::2])
        ys.extend(geometry_shape[2::2])
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(pin, size):
    """Edge that a pin touches and its place along that edge."""
    if not pin["shapes"]:
        return "none", 0
    x1, y1, x2, y2 = bounding_box(pin["shapes"])
    width, height = size
    if x1 <= 0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    if y1 <= 0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    return "inside", (x1 + x2) / 2


def shape_differences(label, reference, current, limit):
    lines = []
    missing = sorted(reference - current)
    extra = sorted(current - reference)
    for item in missing[:limit]:
        lines.append(f"{label}: shape missing, {describe(item)}")
    for item in extra[:limit]:
        lines.append(f"{label}: shape added, {describe(item)}")
    hidden = max(len(missing) - limit, 0) + max(len(extra) - limit, 0)
    if hidden:
        lines.append(f"{label}: {hidden} more shapes differ ({len(missing)} missing, {len(extra)} added)")
    return lines


def compare(reference, current, limit):
    differences = []

    def add(kind, text):
        differences.append((kind, text))

    # Outline
    if reference.get("size") != current.get("size"):
        add("size", f"SIZE {format_size(reference.get('size'))} in the reference, "
                    f"{format_size(current.get('size'))} here")
    for key in sorted(set(reference["attributes"]) | set(current["attributes"])):
        before = reference["attributes"].get(key)
        after = current["attributes"].get(key)
        if before != after:
            add("size", f"{key} '{before}' in the reference, '{after}' here")

    # Signal pins
    reference_signals = signal_pins(reference)
    current_signals = signal_pins(current)
    for name in sorted(set(reference_signals) - set(current_signals)):
        add("signal pin", f"{name}: missing here")
    for name in sorted(set(current_signals) - set(reference_signals)):
        add("signal pin", f"{name}: not in the reference")
    for name in sorted(set(reference_signals) & set(current_signals)):
        before = reference_signals[name]
        after = current_signals[name]
        for line in pin_differences(name, before, after):
            add("signal pin", line)
        for line in shape_differences(name, before["shapes"], after["shapes"], limit):
            add("signal pin", line)

    # Pin order along each edge, of the pins that both hold
    common = set(reference_signals) & set(current_signals)
    for edge, before, after in edge_orders(reference_signals, current_signals, common, reference.get("size"),
                                           current.get("size")):
        if before != after:
            first = next(index for index, (left, right) in enumerate(zip(before + [None], after + [None]))
                         if left != right)
            add("pin order", f"{edge} edge: order differs from position {first} "
                             f"({listing(before[first:first + 3])} in the reference, "
                             f"{listing(after[first:first + 3])} here)")

    # Supply straps
    reference_supplies = supply_pins(reference)
    current_supplies = supply_pins(current)
    for name in sorted(set(reference_supplies) ^ set(current_supplies)):
        where = "missing here" if name in reference_supplies else "not in the reference"
        add("supply strap", f"{name}: {where}")
    for name in sorted(set(reference_supplies) & set(current_supplies)):
        before = reference_supplies[name]
        after = current_supplies[name]
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            if before["attributes"].get(key) != after["attributes"].get(key):
                add("supply strap", f"{name}: {key} '{before['attributes'].get(key)}' in the reference, "
                                    f"'{after['attributes'].get(key)}' here")
        for line in shape_differences(name, before["shapes"], after["shapes"], limit):
            add("supply strap", line)

    # Obstructions
    for line in shape_differences("OBS", reference["obstructions"], current["obstructions"], limit):
        add("obstruction", line)
    return differences


def listing(names):
    return " ".join(names) if names else "no pin"


def format_size(size):
    if size is None:
        return "none"
    return f"{microns(size[0])} x {microns(size[1])}"


def edge_orders(reference_signals, current_signals, common, reference_size, current_size):
    orders = []
    places = {}
    for label, pins, size in (("reference", reference_signals, reference_size),
                              ("current", current_signals, current_size)):
        edges = {}
        for name in common:
            edge, position = edge_of(pins[name], size or (0, 0))
            edges.setdefault(edge, []).append((position, name))
        places[label] = {edge: [name for position, name in sorted(items)] for edge, items in edges.items()}
    for edge in sorted(set(places["reference"]) | set(places["current"])):
        orders.append((edge, places["reference"].get(edge, []), places["current"].get(edge, [])))
    return orders


# ----------------------------------------------------------------------------
# New outline
# ----------------------------------------------------------------------------

def area(size):
    return size[0] * size[1] / 1e6


def signed(value):
    return f"{value / 1000:+.3f}"


def edge_places(signals, size):
    return {name: edge_of(pin, size) for name, pin in signals.items()}


def orders_by_edge(places, names):
    edges = {}
    for name in names:
        edge, position = places[name]
        edges.setdefault(edge, []).append((position, name))
    return {edge: [name for position, name in sorted(items)] for edge, items in edges.items()}


def first_difference(edge, before, after):
    index = next(index for index, (left, right) in enumerate(zip(before + [None], after + [None])) if left != right)
    end = "south" if edge in ("west", "east") else "west"
    return (f"order differs from place {index + 1} from the {end} end ({listing(before[index:index + 3])} in the "
            f"reference, {listing(after[index:index + 3])} here)")


def relative_shapes(shapes):
    """Shapes of a pin taken from the lower left corner of its bounding box."""
    if not shapes:
        return set()
    left, bottom, _, _ = bounding_box(shapes)
    relative = set()
    for layer, geometry_shape in shapes:
        values = [value - (bottom if index % 2 else left) for index, value in enumerate(geometry_shape[1:])]
        relative.add((layer, (geometry_shape[0],) + tuple(values)))
    return relative


def closest_pitch(order, places):
    if len(order) < 2:
        return "none"
    distance, lower, upper = min((places[upper][1] - places[lower][1], lower, upper)
                                 for lower, upper in zip(order, order[1:]))
    return f"{microns(distance)} um ({lower} {upper})"


def standing(name, order, moved):
    """Place of a pin along the west edge, with its neighbours."""
    index = order.index(name)
    below = order[index - 1] if index else "the south end"
    above = order[index + 1] if index + 1 < len(order) else "the north end"
    kept_below = next((other for other in reversed(order[:index]) if other not in moved), "the south end")
    kept_above = next((other for other in order[index + 1:] if other not in moved), "the north end")
    return index, below, above, kept_below, kept_above


def shapes_count(count):
    return f"{count} shape" if count == 1 else f"{count} shapes"


def layer_counts(shapes):
    counts = {}
    for layer, _ in shapes:
        counts[layer] = counts.get(layer, 0) + 1
    parts = ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
    return f"{shapes_count(len(shapes))} ({parts})" if shapes else "no shape"


def track(item):
    """Layer and cross section of a strap, whatever its length."""
    layer, geometry_shape = item
    if geometry_shape[0] != "RECT":
        return item
    _, x1, y1, x2, y2 = geometry_shape
    if y2 - y1 >= x2 - x1:
        return (layer, "vertical", x1, x2)
    return (layer, "horizontal", y1, y2)


def compare_new_outline(reference, current, moved, limit, renamed=False):
    differences = []
    standings = []
    moved_set = set(moved)

    def add(kind, text):
        differences.append((kind, text))

    # Cell name
    if reference["name"] != current["name"]:
        add("macro name" if renamed else "macro",
            f"MACRO {reference['name']} in the reference, {current['name']} here")
    elif renamed:
        add("macro", f"MACRO {current['name']} in both, a cell name of its own expected here")

    # Outline
    reference_size = reference["size"]
    current_size = current["size"]
    if reference_size != current_size:
        add("outline", f"SIZE {format_size(reference_size)} in the reference, {format_size(current_size)} here, "
                       f"area {area(reference_size):.1f} um2 to {area(current_size):.1f} um2 "
                       f"({100 * area(current_size) / area(reference_size):.1f}%)")
    for key in sorted(set(reference["attributes"]) | set(current["attributes"])):
        before = reference["attributes"].get(key)
        after = current["attributes"].get(key)
        if before == after:
            continue
        # The foreign cell follows the cell name
        if renamed and key == "FOREIGN" and before and after:
            words = before.split()
            if words[0] == reference["name"] and " ".join([current["name"]] + words[1:]) == after:
                add("macro name", f"{key} '{before}' in the reference, '{after}' here")
                continue
        add("outline" if key == "ORIGIN" else "macro", f"{key} '{before}' in the reference, '{after}' here")

    # Signal pins
    reference_signals = signal_pins(reference)
    current_signals = signal_pins(current)
    common = sorted(set(reference_signals) & set(current_signals))
    for name in sorted(set(reference_signals) - set(current_signals)):
        add("signal pin", f"{name}: missing here")
    for name in sorted(set(current_signals) - set(reference_signals)):
        add("signal pin", f"{name}: not in the reference")
    for name in common:
        for line in pin_differences(name, reference_signals[name], current_signals[name]):
            add("signal pin", line)

    # Pin edges
    reference_places = edge_places(reference_signals, reference_size)
    current_places = edge_places(current_signals, current_size)
    for name in common:
        before = reference_places[name][0]
        after = current_places[name][0]
        if before != after:
            add("pin edge", f"{name}: {before} edge in the reference, {after} edge here")

    # Named west pins
    for name in moved:
        if name not in reference_signals and name not in current_signals:
            add("moved pin", f"{name}: named as moved on the west edge but is no signal pin of either LEF")
        elif name not in current_signals:
            add("moved pin", f"{name}: named as moved on the west edge but missing here")
        elif name not in reference_signals:
            add("moved pin", f"{name}: named as moved on the west edge but not in the reference")
        elif reference_places[name][0] != "west" or current_places[name][0] != "west":
            before = reference_places[name][0]
            after = current_places[name][0]
            where = f"the {after} edge" if before == after else f"the {before} edge in the reference, {after} here"
            add("moved pin", f"{name}: named as moved on the west edge but lies on {where}")

    # Pin order
    # The named pins leave both west orders, so that the rest of the west
    # edge is still held to the reference order.
    reference_orders = orders_by_edge(reference_places, common)
    current_orders = orders_by_edge(current_places, common)
    for edge in sorted(set(reference_orders) | set(current_orders)):
        before = reference_orders.get(edge, [])
        after = current_orders.get(edge, [])
        label = f"{edge} edge"
        if edge == "west" and moved:
            before = [name for name in before if name not in moved_set]
            after = [name for name in after if name not in moved_set]
            label = f"west edge without the {len(moved)} moved pins"
        if before != after:
            add("pin order", f"{label}: {first_difference(edge, before, after)}")

    # Moved pins in the west order
    current_west = orders_by_edge(current_places, current_signals).get("west", [])
    reference_west = orders_by_edge(reference_places, reference_signals).get("west", [])
    for name in moved:
        if name not in current_west or name not in reference_west:
            continue
        index, below, above, kept_below, kept_above = standing(name, current_west, moved_set)
        old_index, old_below, old_above, _, _ = standing(name, reference_west, moved_set)
        standings.append(f"{name}: place {index + 1} of {len(current_west)} from the south at "
                         f"{microns(current_places[name][1])} um, between {below} and {above}, "
                         f"kept neighbours {kept_below} and {kept_above} (reference: place {old_index + 1} at "
                         f"{microns(reference_places[name][1])} um, between {old_below} and {old_above})")

    # Pin places and shapes
    reference_all = orders_by_edge(reference_places, reference_signals)
    current_all = orders_by_edge(current_places, current_signals)
    for edge in sorted(set(reference_all) | set(current_all)):
        names = [name for name in common if reference_places[name][0] == edge == current_places[name][0]]
        shifts = {name: current_places[name][1] - reference_places[name][1] for name in names}
        shifted = [name for name in names if shifts[name]]
        if shifted:
            largest = max(shifted, key=lambda name: (abs(shifts[name]), name))
            median = statistics.median(shifts.values())
            add("pin place", f"{edge} edge: {len(shifted)} of {len(names)} pins moved, largest shift "
                             f"{signed(shifts[largest])} um ({largest}), median {signed(median)} um; "
                             f"closest pitch {closest_pitch(reference_all.get(edge, []), reference_places)} in the "
                             f"reference, {closest_pitch(current_all.get(edge, []), current_places)} here")
        reshaped = [name for name in names if relative_shapes(reference_signals[name]["shapes"])
                    != relative_shapes(current_signals[name]["shapes"])]
        if reshaped:
            add("pin shape", f"{edge} edge: {len(reshaped)} of {len(names)} pins change shape, not only place")
        for name in reshaped[:limit]:
            before = "; ".join(describe(item) for item in sorted(relative_shapes(reference_signals[name]["shapes"])))
            after = "; ".join(describe(item) for item in sorted(relative_shapes(current_signals[name]["shapes"])))
            add("pin shape", f"{name}: {before} in the reference, {after} here, from the pin corner")

    # Supply straps
    reference_supplies = supply_pins(reference)
    current_supplies = supply_pins(current)
    for name in sorted(set(reference_supplies) ^ set(current_supplies)):
        where = "missing here" if name in reference_supplies else "not in the reference"
        add("supply strap", f"{name}: {where}")
    for name in sorted(set(reference_supplies) & set(current_supplies)):
        before = reference_supplies[name]
        after = current_supplies[name]
        for line in pin_differences(name, before, after):
            add("supply strap", line)
        if before["shapes"] != after["shapes"]:
            reference_tracks = {track(item) for item in before["shapes"]}
            kept_tracks = sum(1 for item in after["shapes"] if track(item) in reference_tracks)
            add("supply strap", f"{name}: {layer_counts(before['shapes'])} in the reference, "
                                f"{layer_counts(after['shapes'])} here, {len(before['shapes'] - after['shapes'])} "
                                f"not kept, {len(after['shapes'] - before['shapes'])} new, {kept_tracks} here on "
                                f"tracks of the reference")
        for line in shape_differences(name, before["shapes"], after["shapes"], limit):
            add("supply strap", line)

    # Obstructions
    before = reference["obstructions"]
    after = current["obstructions"]
    if before != after:
        layers = sorted({layer for layer, _ in before ^ after})
        add("obstruction", f"{shapes_count(len(before))} in the reference, {len(after)} here, "
                           f"{len(before - after)} not kept, {len(after - before)} new, on {len(layers)} layers "
                           f"({' '.join(layers)})")
    for line in shape_differences("OBS", before, after, limit):
        add("obstruction", line)
    return differences, standings


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def pick_macro(macros, name, path):
    if name:
        if name not in macros:
            raise LefError(f"{path} has no macro {name}")
        macro = macros[name]
    elif len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros; name one with --macro")
    else:
        macro = next(iter(macros.values()))
    if macro.get("size") is None or min(macro["size"]) <= 0:
        raise LefError(f"{path}: macro {macro['name']} has no positive SIZE")
    return macro


def report_drop_in(reference, current, limit):
    differences = compare(reference, current, limit)
    for kind, text in differences:
        print(f"DIFF {kind:<13} {text}")
    counts = {kind: sum(1 for found, _ in differences if found == kind) for kind in FATAL + REPORTED}
    print("differences: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    fatal = sum(counts[kind] for kind in FATAL)
    explained = sum(counts[kind] for kind in REPORTED)
    if fatal:
        print(f"FAIL lef_compare (drop-in): {fatal} differences in size, signal pins or pin order")
        return 1
    print(f"PASS lef_compare (drop-in): size, signal pins and pin order equal; {explained} supply strap and "
          f"obstruction differences to explain")
    return 0


def report_new_outline(reference, current, moved, limit, renamed=False):
    differences, standings = compare_new_outline(reference, current, moved, limit, renamed)
    reported = RENAMED_REPORTED + NEW_OUTLINE_REPORTED if renamed else NEW_OUTLINE_REPORTED
    for kind, text in differences:
        if kind in NEW_OUTLINE_FATAL:
            print(f"DIFF   {kind:<13} {text}")
    for kind, text in differences:
        if kind in reported:
            print(f"CHANGE {kind:<13} {text}")
    for text in standings:
        print(f"MOVED  {'west pin':<13} {text}")
    counts = {kind: sum(1 for found, _ in differences if found == kind) for kind in NEW_OUTLINE_FATAL + reported}
    print("differences: " + ", ".join(f"{kind} {counts[kind]}" for kind in NEW_OUTLINE_FATAL))
    print("changes:     " + ", ".join(f"{kind} {counts[kind]}" for kind in reported))
    fatal = sum(counts[kind] for kind in NEW_OUTLINE_FATAL)
    if fatal:
        print(f"FAIL lef_compare (new outline): {fatal} differences in signal pins, pin edges, pin order "
              f"or moved pins")
        return 1
    changed = [kind for kind in reported if counts[kind]]
    west = f", west order apart from {len(moved)} named pins" if moved else ""
    print(f"PASS lef_compare (new outline): signal pins, directions, layers, edges and order equal{west}; "
          f"listed as changed: {', '.join(changed) if changed else 'nothing'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="compare the abstract of a block with a reference LEF")
    parser.add_argument("reference", help="LEF of the reference release")
    parser.add_argument("current", help="LEF to judge")
    parser.add_argument("--macro", help="macro to compare, when a file holds several")
    parser.add_argument("--limit", type=int,
                        help="shapes listed for each pin or layer group (20, or 3 with --new-outline)")
    parser.add_argument("--new-outline", action="store_true",
                        help="a derivative on a new outline: pins, layers, edges and order must match, while the "
                             "outline, pin places, straps and obstructions are listed")
    parser.add_argument("--west-moved", nargs="+", default=[], metavar="PIN",
                        help="west pins whose place in the west order is stated to change (with --new-outline)")
    parser.add_argument("--renamed", action="store_true",
                        help="the macro has a cell name of its own, listed as changed (with --new-outline)")
    arguments = parser.parse_args()
    if arguments.west_moved and not arguments.new_outline:
        parser.error("--west-moved needs --new-outline")
    if arguments.renamed and not arguments.new_outline:
        parser.error("--renamed needs --new-outline")
    mode = "new outline" if arguments.new_outline else "drop-in"
    moved = list(dict.fromkeys(arguments.west_moved))

    try:
        reference = pick_macro(read_lef(arguments.reference), arguments.macro, arguments.reference)
        current = pick_macro(read_lef(arguments.current), arguments.macro, arguments.current)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL lef_compare ({mode}): {error}")
        return 2

    print(f"reference: {arguments.reference}")
    print(f"current:   {arguments.current}")
    print(f"macro {current['name']}: {len(current['pins'])} pins here, {len(reference['pins'])} in the reference")
    if arguments.new_outline:
        limit = 3 if arguments.limit is None else arguments.limit
        print(f"west pins named as moved: {' '.join(moved) if moved else 'none'}")
        return report_new_outline(reference, current, moved, limit, arguments.renamed)
    return report_drop_in(reference, current, 20 if arguments.limit is None else arguments.limit)


if __name__ == "__main__":
    sys.exit(main())
