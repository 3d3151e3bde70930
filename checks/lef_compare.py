#!/usr/bin/env python3
# ============================================================================
# lef_compare.py  Abstract of the block against a reference LEF
# ============================================================================

import argparse
import sys

# Differences of these classes change what the top level places and routes
# to, so they fail the comparison. Supply straps and obstructions are printed
# and must each be explained where the comparison is recorded.
FATAL = ("size", "signal pin", "pin order")
REPORTED = ("supply strap", "obstruction")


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
    reference_signals = {name: pin for name, pin in reference["pins"].items() if not is_supply(pin)}
    current_signals = {name: pin for name, pin in current["pins"].items() if not is_supply(pin)}
    for name in sorted(set(reference_signals) - set(current_signals)):
        add("signal pin", f"{name}: missing here")
    for name in sorted(set(current_signals) - set(reference_signals)):
        add("signal pin", f"{name}: not in the reference")
    for name in sorted(set(reference_signals) & set(current_signals)):
        before = reference_signals[name]
        after = current_signals[name]
        for key in sorted(set(before["attributes"]) | set(after["attributes"])):
            if before["attributes"].get(key) != after["attributes"].get(key):
                add("signal pin", f"{name}: {key} '{before['attributes'].get(key)}' in the reference, "
                                  f"'{after['attributes'].get(key)}' here")
        layers_before = sorted({layer for layer, _ in before["shapes"]})
        layers_after = sorted({layer for layer, _ in after["shapes"]})
        if layers_before != layers_after:
            add("signal pin", f"{name}: layers {' '.join(layers_before)} in the reference, "
                              f"{' '.join(layers_after)} here")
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
    reference_supplies = {name: pin for name, pin in reference["pins"].items() if is_supply(pin)}
    current_supplies = {name: pin for name, pin in current["pins"].items() if is_supply(pin)}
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
# Main
# ----------------------------------------------------------------------------

def pick_macro(macros, name, path):
    if name:
        if name not in macros:
            raise LefError(f"{path} has no macro {name}")
        return macros[name]
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros; name one with --macro")
    return next(iter(macros.values()))


def main():
    parser = argparse.ArgumentParser(description="compare the abstract of a block with a reference LEF")
    parser.add_argument("reference", help="LEF of the reference release")
    parser.add_argument("current", help="LEF to judge")
    parser.add_argument("--macro", help="macro to compare, when a file holds several")
    parser.add_argument("--limit", type=int, default=20, help="shapes listed for each pin or layer group")
    arguments = parser.parse_args()

    try:
        reference = pick_macro(read_lef(arguments.reference), arguments.macro, arguments.reference)
        current = pick_macro(read_lef(arguments.current), arguments.macro, arguments.current)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL lef_compare: {error}")
        return 2

    differences = compare(reference, current, arguments.limit)
    print(f"reference: {arguments.reference}")
    print(f"current:   {arguments.current}")
    print(f"macro {current['name']}: {len(current['pins'])} pins here, {len(reference['pins'])} in the reference")
    for kind, text in differences:
        print(f"DIFF {kind:<13} {text}")
    counts = {kind: sum(1 for found, _ in differences if found == kind) for kind in FATAL + REPORTED}
    print("differences: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    fatal = sum(counts[kind] for kind in FATAL)
    explained = sum(counts[kind] for kind in REPORTED)
    if fatal:
        print(f"FAIL lef_compare: {fatal} differences in size, signal pins or pin order")
        return 1
    print(f"PASS lef_compare: size, signal pins and pin order equal; {explained} supply strap and obstruction "
          f"differences to explain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
