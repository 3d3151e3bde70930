# ============================================================================
# levels.py  Outline, bank and pin rules of each sign-off level
# ============================================================================

import os
import tomllib

import layout_reader

SIGNOFF_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "signoff")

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

BANK_MASTER = "fakeram_256x64"
BANK_GRID = 2.16
COLUMNS_OF_FOUR = "two columns of four"
SOUTH_PAIR_PLAN = "two columns of three and a south pair"

# Compact outline: a column of three on each side, north to south, and
# banks 3 and 7 back to back in the middle of the south edge
WEST_COLUMN = ("u_bank0.u_ram", "u_bank1.u_ram", "u_bank2.u_ram")
EAST_COLUMN = ("u_bank4.u_ram", "u_bank5.u_ram", "u_bank6.u_ram")
SOUTH_PAIR = ("u_bank3.u_ram", "u_bank7.u_ram")
SOUTH_PAIR_OFFSET = 1.08
SOUTH_EDGE_DISTANCE = 2.16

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

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------


class Level:
    def __init__(self, name, banks, frozen_core=None, fixed_core=None, start_target=None,
                 flow_utilization=None, area_goal=False, pin_exceptions=None):
        self.name = name
        self.banks = banks
        self.frozen_core = frozen_core
        self.fixed_core = fixed_core
        self.start_target = start_target
        self.flow_utilization = flow_utilization
        self.area_goal = area_goal
        self.pin_exceptions = pin_exceptions or {}


LEVELS = {
    "kazbek_sru": Level("kazbek_sru", COLUMNS_OF_FOUR, frozen_core=FROZEN_CORE,
                        start_target=START_UTILIZATION, flow_utilization=0.46,
                        pin_exceptions=FROZEN_WEST_PAIRS),
    "kazbek_sru_1250": Level("kazbek_sru_1250", COLUMNS_OF_FOUR, frozen_core=FROZEN_CORE,
                             start_target=START_UTILIZATION, flow_utilization=0.46,
                             pin_exceptions=FROZEN_WEST_PAIRS),
    "kazbek_sru_1250c": Level("kazbek_sru_1250c", SOUTH_PAIR_PLAN,
                              fixed_core=COMPACT_CORE, area_goal=True),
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
