# ============================================================================
# layout_reader.py  DEF and LEF reading for the check scripts
# ============================================================================

import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def kit_lefs():
    return sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))


class CheckError(Exception):
    """A check that cannot run."""


def fail_to_run(name, message):
    print(f"FAIL {name}: cannot run: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        master = None
        pin = None
        skipping = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if skipping:
                    skipping = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if key == "PROPERTYDEFINITIONS":
                    skipping = True
                    continue
                if master is None:
                    if key == "MACRO" and len(words) > 1:
                        master = Master(words[1])
                    continue
                if pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "DIRECTION":
                        master.pins[pin]["direction"] = words[1]
                    elif key == "USE":
                        master.pins[pin]["use"] = words[1]
                    continue
                if key == "END" and len(words) > 1 and words[1] == master.name:
                    masters[master.name] = master
                    master = None
                elif key == "CLASS":
                    master.kind = " ".join(words[1:])
                elif key == "SIZE" and len(words) >= 4:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.halo = None


class Pin:
    __slots__ = ("name", "net", "direction", "use", "layers", "x", "y", "status")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.layers = []
        self.x = None
        self.y = None
        self.status = "UNPLACED"


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.blockages = []

    def core(self):
        if not self.rows:
            raise CheckError("the DEF has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def unescape(name):
    return name.replace("\\", "")


def _statements(tokens, start, section):
    """Yield the token lists of one section's statements."""
    index = start
    statement = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == section:
            if statement:
                yield statement
            return index + 2
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
        index += 1
    raise CheckError(f"section {section} has no END")


def _section(tokens, index, section, handler):
    generator = _statements(tokens, index, section)
    while True:
        try:
            handler(next(generator))
        except StopIteration as stop:
            return stop.value


def read_def(path, want_nets=True):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.replace(";", " ; ").split()
    design = Design()
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "END":
            index += 2
            continue
        if token == "DESIGN":
            design.name = tokens[index + 1]
            index += 2
        elif token == "UNITS":
            design.units = float(tokens[index + 3])
            index += 4
        elif token == "DIEAREA":
            numbers = []
            index += 1
            while tokens[index] != ";":
                if tokens[index] not in "()":
                    numbers.append(float(tokens[index]) / design.units)
                index += 1
            xs = numbers[0::2]
            ys = numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "ROW":
            _read_row(design, tokens, index)
            while tokens[index] != ";":
                index += 1
        elif token == "COMPONENTS":
            index = _section(tokens, index + 3, "COMPONENTS", lambda s: _component(design, s))
            continue
        elif token == "PINS":
            index = _section(tokens, index + 3, "PINS", lambda s: _pin(design, s))
            continue
        elif token == "BLOCKAGES":
            index = _section(tokens, index + 3, "BLOCKAGES", lambda s: _blockage(design, s))
            continue
        elif token == "NETS" and want_nets:
            index = _section(tokens, index + 3, "NETS", lambda s: _net(design, s))
            continue
        elif token in ("SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS"):
            section = token
            index += 1
            while index < count and not (tokens[index] == "END" and tokens[index + 1] == section):
                index += 1
            index += 2
            continue
        index += 1
    return design


def _read_row(design, tokens, index):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    site_x = float(tokens[index + 3]) / design.units
    site_y = float(tokens[index + 4]) / design.units
    repeat_x = int(tokens[index + 7])
    repeat_y = int(tokens[index + 9])
    step_x = float(tokens[index + 11]) / design.units if tokens[index + 10] == "STEP" else 0.0
    step_y = float(tokens[index + 12]) / design.units if tokens[index + 10] == "STEP" else 0.0
    width = max(repeat_x * step_x, step_x)
    height = max(repeat_y * step_y, 0.0)
    design.rows.append((site_x, site_y, site_x + width, site_y + (height or 0.27)))


def _component(design, words):
    name = unescape(words[1])
    component = Component(name, words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            component.status = word
            component.x = float(words[index + 2]) / design.units
            component.y = float(words[index + 3]) / design.units
            component.orient = words[index + 5]
            index += 6
            continue
        if word == "HALO":
            values = []
            probe = index + 1
            if words[probe] == "SOFT":
                probe += 1
            while probe < len(words) and len(values) < 4:
                values.append(float(words[probe]) / design.units)
                probe += 1
            component.halo = tuple(values)
            index = probe
            continue
        index += 1
    design.components[name] = component


def _pin(design, words):
    pin = Pin(unescape(words[1]))
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin.net = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "LAYER":
            pin.layers.append(words[index + 1])
        elif word in ("PLACED", "FIXED", "COVER") and pin.x is None:
            pin.status = word
            pin.x = float(words[index + 2]) / design.units
            pin.y = float(words[index + 3]) / design.units
        index += 1
    design.pins[pin.name] = pin


def _blockage(design, words):
    kind = words[1]
    soft = "SOFT" in words or "PARTIAL" in words
    layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
    index = 0
    numbers = []
    while index < len(words):
        if words[index] == "RECT":
            numbers = [float(words[index + k]) / design.units for k in (2, 3, 6, 7)]
            design.blockages.append({"kind": kind, "soft": soft, "layer": layer, "rect": tuple(numbers)})
        index += 1


def _net(design, words):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    use = "SIGNAL"
    if "USE" in words[index:]:
        use = words[words.index("USE", index) + 1]
    design.nets[name] = connections
    design.net_use[name] = use


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

def report(name, failures, lines):
    for line in lines:
        print(f"  {line}")
    if failures:
        for failure in failures[:40]:
            print(f"  miss: {failure}")
        if len(failures) > 40:
            print(f"  ... {len(failures) - 40} more")
        print(f"FAIL {name}")
        return 1
    print(f"PASS {name}")
    return 0
