# ============================================================================
# levels.py  Outline, bank and pin rules of each sign-off level
# ============================================================================

import os
import tomllib

import layout_reader

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
SIGNOFF_DIR = os.path.join(REPOSITORY, "signoff")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

ASPECT_LOW = 1.0
ASPECT_HIGH = 1.3
START_UTILIZATION = 46.0

# Core fixed at the RTL freeze of release 1.0, at 46.0% of the frozen
# netlist. Release 2.0 keeps it as a drop-in, so a netlist in this core has
# its starting utilization stated, and only a new core is sized to 46%.
FROZEN_CORE = (141.696, 180.900)

# Core of the compact outline, set by its die area goal. The other candidate
# is 143.100 x 143.100 um.
COMPACT_CORE = (125.496, 163.080)

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

BANK_GRID = 2.16
SOUTH_EDGE_DISTANCE = 2.16


class Column:
    """Banks flush with one core edge, north to south."""

    def __init__(self, edge, banks, orient):
        self.edge = edge
        self.banks = banks
        self.orient = orient


class Pair:
    """Two banks back to back on the south edge, pin edges facing out."""

    def __init__(self, west, east, place, gap):
        self.west = west
        self.east = east
        self.place = place
        self.gap = gap


# A plan with south columns holds each column's lowest bank on the south
# edge and its pitch, and one without them only the order. A pair gap of
# zero means abutting backs, and None a gap of any width.
class BankPlan:
    """Columns and south pairs of the eight banks."""

    def __init__(self, name, columns=(), pairs=(), south_columns=False, pitch=None, abutment=True):
        self.name = name
        self.columns = columns
        self.pairs = pairs
        self.south_columns = south_columns
        self.pitch = pitch
        self.abutment = abutment


def bank(index):
    return f"u_bank{index}.u_ram"


# Frozen outline: two columns of four, judged by edge and orientation alone
COLUMNS_OF_FOUR = BankPlan("two columns of four")

# Compact outline: a column of three on each side, north to south, and
# banks 3 and 7 back to back in the middle of the south edge
SOUTH_PAIR_OFFSET = 1.08
SOUTH_PAIR_PLAN = BankPlan(
    "two columns of three and a south pair",
    columns=(Column("west", (bank(0), bank(1), bank(2)), "FN"),
             Column("east", (bank(4), bank(5), bank(6)), "N")),
    pairs=(Pair(bank(3), bank(7), "middle", 0.0),))

# Half-depth banks: columns of four flush with the south edge
HALF_COLUMNS_OF_FOUR = BankPlan(
    "two columns of four on the south edge",
    columns=(Column("west", (bank(0), bank(1), bank(2), bank(3)), "FN"),
             Column("east", (bank(4), bank(5), bank(6), bank(7)), "N")),
    south_columns=True, pitch=23.76, abutment=False)

# Half-depth banks: columns of two at the south ends of the west and east
# edges, and a pair apart from each other in each half of the south edge
HALF_SOUTH_PAIRS = BankPlan(
    "two columns of two and two south pairs",
    columns=(Column("west", (bank(0), bank(1)), "FN"),
             Column("east", (bank(4), bank(5)), "N")),
    pairs=(Pair(bank(2), bank(3), "west half", None),
           Pair(bank(6), bank(7), "east half", None)),
    south_columns=True, pitch=23.76, abutment=False)

# Plan of the half-depth derivative
HALF_DEPTH_PLAN = HALF_COLUMNS_OF_FOUR

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Least centre-to-centre spacing of neighbouring signal pins by edge
PIN_SPACING = {
    "west":  0.384,
    "north": 0.096,
    "south": 0.096,
}

# West pins of the frozen outline that sit closer than the west spacing.
# The scan pins of chains 6 and 7 are interleaved with the write-address
# group. Releases 1.0 to 2.1 keep these pins, so each pair is held to its
# spacing at the freeze instead.
FROZEN_WEST_PAIRS = {
    ("axi_awaddr[1]", "scan_out[6]"):  0.320,
    ("scan_out[6]", "axi_awaddr[0]"):  0.064,
    ("axi_awaddr[0]", "scan_in[6]"):   0.320,
    ("scan_in[6]", "axi_awready"):     0.064,
    ("axi_awready", "scan_out[7]"):    0.320,
    ("scan_out[7]", "axi_awvalid"):    0.064,
    ("axi_awvalid", "scan_in[7]"):     0.320,
}

# Layout whose pin edges, layers and order a derivative keeps, from the
# repository root. The pins are placed at the floorplan, and the placed DEF
# of the full-depth level is also there in CI, which builds no final DEF.
RELEASE_3_0_LAYOUT = ("release 3.0", "build/flow/2_place.def")

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------


class Level:
    def __init__(self, name, top, bank_master, banks, frozen_core=None, fixed_core=None, start_target=None,
                 flow_utilization=None, area_goal=False, pin_exceptions=None, pin_reference=None):
        self.name = name
        self.top = top
        self.bank_master = bank_master
        self.banks = banks
        self.frozen_core = frozen_core
        self.fixed_core = fixed_core
        self.start_target = start_target
        self.flow_utilization = flow_utilization
        self.area_goal = area_goal
        self.pin_exceptions = pin_exceptions or {}
        self.pin_reference = pin_reference


LEVELS = {
    "kazbek_sru": Level("kazbek_sru", "kazbek_sru", "fakeram_256x64", COLUMNS_OF_FOUR,
                        frozen_core=FROZEN_CORE, start_target=START_UTILIZATION, flow_utilization=0.46,
                        pin_exceptions=FROZEN_WEST_PAIRS),
    "kazbek_sru_1250": Level("kazbek_sru_1250", "kazbek_sru", "fakeram_256x64", COLUMNS_OF_FOUR,
                             frozen_core=FROZEN_CORE, start_target=START_UTILIZATION, flow_utilization=0.46,
                             pin_exceptions=FROZEN_WEST_PAIRS),
    "kazbek_sru_1250c": Level("kazbek_sru_1250c", "kazbek_sru", "fakeram_256x64", SOUTH_PAIR_PLAN,
                              fixed_core=COMPACT_CORE, area_goal=True),
    "kazbek_sru_h": Level("kazbek_sru_h", "kazbek_sru_h", "fakeram7_128x64", HALF_DEPTH_PLAN,
                          area_goal=True, pin_reference=RELEASE_3_0_LAYOUT),
}


def select(name):
    if name not in LEVELS:
        raise layout_reader.CheckError(f"unknown level {name}, known: {', '.join(sorted(LEVELS))}")
    return LEVELS[name]


def add_argument(parser):
    parser.add_argument("--level", required=True, help="sign-off level: " + ", ".join(sorted(LEVELS)))


def die_area_limit(level):
    """The die area goal of the level's locked limits, or None."""
    if not level.area_goal:
        return None
    path = os.path.normpath(os.path.join(SIGNOFF_DIR, f"{level.name}.limits.toml"))
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise layout_reader.CheckError(f"limits {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise layout_reader.CheckError(f"limits {path}: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    raise layout_reader.CheckError(f"limits {path} set no die_area_um2 goal")


def judge_top(design, level, failures):
    """The DEF must be of the level's top module."""
    if design.name != level.top:
        failures.append(f"the DEF is of {design.name or 'no design'}, the top of {level.name} is {level.top}")


def pin_reference(level):
    """Name and path of the layout whose pins the level keeps, or None."""
    if level.pin_reference is None:
        return None
    name, path = level.pin_reference
    return name, os.path.join(REPOSITORY, path)
