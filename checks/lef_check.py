#!/usr/bin/env python3
# ============================================================================
# lef_check.py  Block abstract against the final DEF
# ============================================================================

import argparse
import re
import sys

from layout_reader import CheckError, fail_to_run, report

NAME = "lef_check"
GRID = 0.001
POWER_LAYER = "M9"
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]


def rounded(rect):
    return tuple(round(value / GRID) for value in rect)


# ----------------------------------------------------------------------------
# LEF macro
# ----------------------------------------------------------------------------

def read_macro(path, top):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    inside = False
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == top
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == top:
                break
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif words[0] == "OBS":
                in_obstruction = True
                layer = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                rect = (min(values[0], values[2]), min(values[1], values[3]),
                        max(values[0], values[2]), max(values[1], values[3]))
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
    if macro["size"] is None:
        raise CheckError(f"{path} has no macro {top} with a SIZE")
    return macro


# ----------------------------------------------------------------------------
# DEF die, pins and supply straps
# ----------------------------------------------------------------------------

def read_layout(path):
    layout = {"design": None, "units": 1000.0, "die": None, "pins": {}, "straps": {}}
    section = None
    statement = ""
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    layout["design"] = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(word) / layout["units"] for word in re.findall(r"-?\d+", text)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                elif text.startswith("NETS "):
                    break
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section == "PINS":
                statement += " " + text
                if text.endswith(";"):
                    read_pin(layout, statement)
                    statement = ""
            else:
                match = re.match(r"- (\S+)", text)
                if match:
                    net = match.group(1)
                for width, x1, y1, x2, y2 in re.findall(
                        r"(?:ROUTED|NEW) " + POWER_LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                        text):
                    x1 = float(x1)
                    y1 = float(y1)
                    x2 = x1 if x2 == "*" else float(x2)
                    y2 = y1 if y2 == "*" else float(y2)
                    half = float(width) / 2
                    if x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    elif y1 == y2:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        raise CheckError(f"diagonal strap on {net}")
                    layout["straps"].setdefault(net, []).append(tuple(v / layout["units"] for v in rect))
    if layout["die"] is None:
        raise CheckError(f"{path} has no DIEAREA")
    if layout["design"] is None:
        raise CheckError(f"{path} names no DESIGN")
    return layout


def read_pin(layout, statement):
    words = statement.replace(";", " ").split()
    name = words[1].replace("\\", "")
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    relative = []
    place = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            numbers = [float(value) for value in words[index + 3:index + 10] if value not in "()"][:4]
            relative.append((words[index + 1], numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            for layer, numbers in relative:
                pin["shapes"].append(placed(layout, layer, numbers, place, name))
            relative = []
        index += 1
    if place is None:
        raise CheckError(f"pin {name} is not placed")
    layout["pins"][name] = pin


def placed(layout, layer, numbers, place, name):
    x, y, orient = place
    if orient != "N":
        raise CheckError(f"pin {name} has orientation {orient}, which this check does not turn")
    units = layout["units"]
    return (layer, ((x + numbers[0]) / units, (y + numbers[1]) / units,
                    (x + numbers[2]) / units, (y + numbers[3]) / units))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def edges_touched(rect, die):
    touched = []
    if abs(rect[0] - die[0]) < GRID / 2:
        touched.append("west")
    if abs(rect[2] - die[2]) < GRID / 2:
        touched.append("east")
    if abs(rect[1] - die[1]) < GRID / 2:
        touched.append("south")
    if abs(rect[3] - die[3]) < GRID / 2:
        touched.append("north")
    return touched


def uncovered_area(rects, outline):
    """Area of the outline that no rectangle covers, on a compressed grid."""
    clipped = []
    for rect in rects:
        box = (max(rect[0], outline[0]), max(rect[1], outline[1]), min(rect[2], outline[2]), min(rect[3], outline[3]))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    xs = sorted({outline[0], outline[2], *[r[0] for r in clipped], *[r[2] for r in clipped]})
    ys = sorted({outline[1], outline[3], *[r[1] for r in clipped], *[r[3] for r in clipped]})
    missing = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in clipped):
                missing += (right - left) * (top - bottom)
    return missing


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the block abstract with the final DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--top", help="macro of the LEF, the DEF's design unless given")
    arguments = parser.parse_args()

    try:
        layout = read_layout(arguments.def_file)
        macro = read_macro(arguments.lef, arguments.top or layout["design"])
    except (CheckError, OSError, ValueError, IndexError) as error:
        fail_to_run(NAME, error)

    failures = []
    lines = []
    die = layout["die"]

    # Outline
    width, height = macro["size"]
    outline = (macro["origin"][0], macro["origin"][1], macro["origin"][0] + width, macro["origin"][1] + height)
    lines.append(f"outline {width:.3f} x {height:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    if rounded(outline) != rounded(die):
        failures.append(f"outline {outline} differs from the die {die}")

    # Signal pins
    def_signals = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals):
        failures.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(lef_signals - def_signals):
        failures.append(f"pin {name} of the LEF is not in the DEF")
    sides = {}
    for name in sorted(def_signals & lef_signals):
        expected = layout["pins"][name]
        found = macro["pins"][name]
        if expected["direction"] != found["direction"]:
            failures.append(f"pin {name} is {found['direction']} in the LEF and {expected['direction']} in the DEF")
        want = sorted((layer, rounded(rect)) for layer, rect in expected["shapes"])
        have = sorted((layer, rounded(rect)) for layer, rect in found["shapes"])
        if want != have:
            failures.append(f"pin {name}: LEF shapes {found['shapes']} differ from the DEF's {expected['shapes']}")
            continue
        touched = sorted({edge for layer, rect in found["shapes"] for edge in edges_touched(rect, die)})
        if len(touched) != 1:
            failures.append(f"pin {name} touches the edges {touched or 'none'}")
            continue
        layers = sorted({layer for layer, rect in found["shapes"]})
        key = (touched[0], ",".join(layers))
        sides[key] = sides.get(key, 0) + 1
    for (edge, layer), count in sorted(sides.items()):
        lines.append(f"{edge:5s} edge {layer}: {count} pins as in the DEF")

    # Supply pins against the straps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        straps = layout["straps"].get(net, [])
        if pin is None:
            failures.append(f"supply pin {net} is missing from the LEF")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {net} has USE {pin['use']}")
        if not straps:
            failures.append(f"the DEF has no {POWER_LAYER} straps on {net}")
            continue
        other = sorted({layer for layer, rect in pin["shapes"] if layer != POWER_LAYER})
        if other:
            failures.append(f"supply pin {net} has shapes on {other}")
        have = sorted(rounded(rect) for layer, rect in pin["shapes"] if layer == POWER_LAYER)
        want = sorted(rounded(rect) for rect in straps)
        if have != want:
            failures.append(f"supply pin {net}: {len(have)} {POWER_LAYER} shapes differ from the DEF's {len(want)} straps")
        else:
            lines.append(f"{net}: {len(have)} {POWER_LAYER} straps as in the DEF")

    # Obstructions
    covered = []
    for layer in OBSTRUCTED:
        missing = uncovered_area(macro["obstructions"].get(layer, []), outline)
        if missing > GRID * GRID:
            failures.append(f"{layer} obstruction leaves {missing:.3f} um2 of the outline open")
        else:
            covered.append(layer)
    lines.append(f"obstructions cover the whole outline on {len(covered)} of the layers {OBSTRUCTED[0]} to "
                 f"{OBSTRUCTED[-1]}: {' '.join(covered)}")
    if POWER_LAYER in macro["obstructions"]:
        open_area = uncovered_area(macro["obstructions"][POWER_LAYER], outline)
        lines.append(f"{POWER_LAYER} is obstructed too, over {100 * (1 - open_area / (width * height)):.1f}% of the outline")

    sys.exit(report(NAME, failures, lines))


if __name__ == "__main__":
    main()
