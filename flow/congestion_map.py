# ==============================================================================
# congestion_map.py: track usage by tile and signal layer, as a picture
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile

def fail(message):
    sys.exit(f"congestion_map: {message}")

def read_text(path, kind):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {kind} {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"the {kind} {path} is not a text file")

parser = argparse.ArgumentParser(prog="congestion_map.py")
parser.add_argument("def_file", help="routed DEF, or with --guides any DEF of the same layout")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--guides", metavar="FILE", help="global-route guides from write_guides")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Layers and tiles
# ------------------------------------------------------------------------------
# Preferred direction and routing pitch in um of the signal layers
LAYERS = {
    "M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}
TILE = 5.4
PIXELS = 8

text = read_text(arguments.def_file, "DEF")
found_units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
found_die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not found_units or not found_die:
    fail(f"{arguments.def_file} has no UNITS or DIEAREA line, so it is not a DEF")
units = float(found_units.group(1))
die_box = [int(value) for value in found_die.groups()]
die = [value / units for value in die_box]
die_width = die[2] - die[0]
die_height = die[3] - die[1]
tile = round(TILE * units)
columns = max(1, -(-(die_box[2] - die_box[0]) // tile))
rows = max(1, -(-(die_box[3] - die_box[1]) // tile))
demand = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}

# The last row and column end at the die edge, so their capacity is cut to
# the part of the tile that lies inside it.
tile_width = [min(tile, die_box[2] - die_box[0] - column * tile) / units
              for column in range(columns)]
tile_height = [min(tile, die_box[3] - die_box[1] - row * tile) / units
               for row in range(rows)]

# ------------------------------------------------------------------------------
# Wires of the signal nets
# ------------------------------------------------------------------------------
# Demand is wire length and capacity is track length, so a tile's share is
# the number of its tracks that the wires would fill end to end.
def read_wires():
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{arguments.def_file} has no NETS section")
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    segments = 0
    for part in re.split(r"\+ ROUTED |\bNEW ", text[start:end])[1:]:
        fields = part.split(None, 1)
        layer = fields[0]
        if layer not in LAYERS or len(fields) < 2:
            continue
        x = y = None
        corners = []
        for found_x, found_y in point.findall(fields[1].split(";")[0]):
            x = x if found_x == "*" else float(found_x) / units
            y = y if found_y == "*" else float(found_y) / units
            corners.append((x, y))
        for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
            segments += 1
            # Each wire is split at tile edges and its length added per tile
            length = abs(x2 - x1) + abs(y2 - y1)
            steps = max(1, int(length / (TILE / 4)) + 1)
            for step in range(steps):
                share = (step + 0.5) / steps
                column = int((x1 + (x2 - x1) * share - die[0]) / TILE)
                row = int((y1 + (y2 - y1) * share - die[1]) / TILE)
                column = min(max(column, 0), columns - 1)
                row = min(max(row, 0), rows - 1)
                demand[layer][row][column] += length / steps
    if not segments:
        fail(f"no routed wires on M2 to M7 in {arguments.def_file}; "
             f"an unrouted DEF needs --guides")
    return f"{segments} wire segments"

def wire_capacity(layer, row, column):
    return tile_width[column] * tile_height[row] / LAYERS[layer][1]

# ------------------------------------------------------------------------------
# Global-route guides
# ------------------------------------------------------------------------------
# A net takes the share of a track that its guide boxes cross along the
# layer's preferred direction in each tile. Counting a whole track for every
# box that touches a tile put half of release 2.1's cell area over capacity
# on M2 and M3, where the global router saw no overflow. Boxes on M1 are pin
# access only.
def crossed(spans):
    """Length covered by a set of intervals."""
    total = 0
    end = None
    for low, high in sorted(spans):
        if end is None or low > end:
            if end is not None:
                total += end - start
            start, end = low, high
        else:
            end = max(end, high)
    return total + (end - start)

def read_guides():
    lines = read_text(arguments.guides, "guides").splitlines()
    origin_x, origin_y, limit_x, limit_y = die_box
    net = covered = None
    boxes = nets = outside = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields == ["("] and net is not None and covered is None:
            covered = {}
        elif fields == [")"] and covered is not None:
            for (layer, row, column), spans in covered.items():
                demand[layer][row][column] += crossed(spans) / tile
            nets += bool(covered)
            net = covered = None
        elif len(fields) == 1 and covered is None:
            net = fields[0]
        elif len(fields) == 5 and covered is not None:
            try:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
            except ValueError:
                fail(f"{arguments.guides} line {number}: coordinates are not integers")
            layer = fields[4]
            if layer not in LAYERS:
                continue
            boxes += 1
            x1, x2 = sorted((x1, x2))
            y1, y2 = sorted((y1, y2))
            if (x1 < origin_x - tile or y1 < origin_y - tile
                    or x2 > limit_x + tile or y2 > limit_y + tile):
                outside += 1
            first_column = max(0, (x1 - origin_x) // tile)
            last_column = min(columns - 1, (max(x2, x1 + 1) - 1 - origin_x) // tile)
            first_row = max(0, (y1 - origin_y) // tile)
            last_row = min(rows - 1, (max(y2, y1 + 1) - 1 - origin_y) // tile)
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    if LAYERS[layer][0] == "H":
                        low = origin_x + column * tile
                        span = (max(x1, low), min(x2, low + tile))
                    else:
                        low = origin_y + row * tile
                        span = (max(y1, low), min(y2, low + tile))
                    covered.setdefault((layer, row, column), []).append(span)
        else:
            fail(f"{arguments.guides} line {number}: not a guide file ({line.strip()[:60]!r})")
    if covered is not None:
        fail(f"{arguments.guides} ends inside the guides of net {net}")
    if not boxes:
        fail(f"no guide boxes on M2 to M7 in {arguments.guides}")
    if outside:
        fail(f"{outside} guide boxes of {arguments.guides} lie outside the die of "
             f"{arguments.def_file}; the two must be of one layout")
    return f"{boxes} guide boxes of {nets} nets"

def guide_capacity(layer, row, column):
    span = tile_height[row] if LAYERS[layer][0] == "H" else tile_width[column]
    return span / LAYERS[layer][1]

if arguments.guides:
    source = "global-route guides of " + os.path.basename(arguments.guides)
    counted = read_guides()
    capacity = guide_capacity
else:
    source = "routed wires of " + os.path.basename(arguments.def_file)
    counted = read_wires()
    capacity = wire_capacity

# ------------------------------------------------------------------------------
# Shares and summary
# ------------------------------------------------------------------------------
shares = {layer: [[demand[layer][row][column] / capacity(layer, row, column)
                   for column in range(columns)] for row in range(rows)]
          for layer in LAYERS}
highest = [[max(shares[layer][row][column] for layer in LAYERS)
            for column in range(columns)] for row in range(rows)]
tiles = rows * columns

def worst_of(grid):
    return max(max(line) for line in grid)

def summary_line(name, grid):
    values = [share for line in grid for share in line]
    above_80 = sum(share > 0.8 for share in values)
    above_100 = sum(share > 1.0 for share in values)
    return (f"congestion_map: {name:<6} {100 * max(values):5.0f}%"
            f" {above_80:6d} {100 * above_80 / tiles:5.1f}%"
            f" {above_100:6d} {100 * above_100 / tiles:5.1f}%")

worst = worst_of(highest)
worst_layer = max(LAYERS, key=lambda layer: worst_of(shares[layer]))
histogram = [0] * 5
for line in highest:
    for share in line:
        histogram[min(int(share * 5), 4)] += 1

print(f"congestion_map: {source}")
print(f"congestion_map: {counted}, {columns} x {rows} tiles of {TILE} um, "
      f"worst tile {100 * worst:.0f}% of its tracks on one layer")
print("congestion_map: tiles by share of tracks " + ", ".join(
    f"{20 * index}-{20 * index + 20}%: {count}" for index, count in enumerate(histogram)))
print(f"congestion_map: {'layer':<6}{'worst':>7}{'over 80%':>14}{'over 100%':>14}"
      f"  (tiles, share of {tiles})")
for layer in LAYERS:
    print(summary_line(layer, shares[layer]))
print(summary_line("worst", highest))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# One map per layer, three to a row. Blue is empty, green half, red full and
# magenta over full.
def colour(share):
    if share > 1.0:
        return (255, 0, 255)
    share = max(share, 0.0)
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)

PANEL_COLUMNS = 3
GAP = 16
LABEL_HEIGHT = 18
SCALE_WIDTH = 24
LEGEND_WIDTH = 56
panel_width = columns * PIXELS
panel_height = rows * PIXELS
panel_rows = -(-len(LAYERS) // PANEL_COLUMNS)
scale_left = GAP + PANEL_COLUMNS * (panel_width + GAP)
width = scale_left + SCALE_WIDTH + LEGEND_WIDTH
height = GAP + panel_rows * (LABEL_HEIGHT + panel_height + GAP)
canvas = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

def fill(left, top, box_width, box_height, rgb):
    pixels = bytes(rgb) * box_width
    for line in canvas[top:top + box_height]:
        line[3 * left:3 * (left + box_width)] = pixels

labels = []
for index, layer in enumerate(LAYERS):
    left = GAP + (index % PANEL_COLUMNS) * (panel_width + GAP)
    top = GAP + (index // PANEL_COLUMNS) * (LABEL_HEIGHT + panel_height + GAP)
    direction = "horizontal" if LAYERS[layer][0] == "H" else "vertical"
    labels += ["-annotate", f"+{left}+{top}",
               f"{layer} {direction}, worst {100 * worst_of(shares[layer]):.0f}%"]
    top += LABEL_HEIGHT
    for row in range(rows):
        for column in range(columns):
            fill(left + column * PIXELS, top + (rows - 1 - row) * PIXELS,
                 PIXELS, PIXELS, colour(shares[layer][row][column]))

# Colour scale beside the maps, empty at the bottom and full at the top, with
# a block above it for tiles over full
scale_top = GAP + LABEL_HEIGHT + PIXELS * 2
scale_height = height - GAP - scale_top
fill(scale_left, GAP + LABEL_HEIGHT, SCALE_WIDTH, PIXELS, colour(1.1))
for line_number in range(scale_height):
    share = 1.0 - line_number / (scale_height - 1)
    fill(scale_left, scale_top + line_number, SCALE_WIDTH, 1, colour(share))
labels += ["-annotate", f"+{scale_left + SCALE_WIDTH + 4}+{GAP + LABEL_HEIGHT - 3}", ">100%"]
for share in (1.0, 0.5, 0.0):
    position = scale_top + int((1.0 - share) * (scale_height - 1))
    labels += ["-annotate", f"+{scale_left + SCALE_WIDTH + 4}+{position - 6}",
               f"{100 * share:.0f}%"]

caption = (f"Share of the routing tracks used on each signal layer in each {TILE} um "
           f"tile of the {die_width:.1f} x {die_height:.1f} um die, from the {source}; "
           f"worst tile {100 * worst:.0f}% on {worst_layer}")
if arguments.guides:
    caption += ". A net takes the share of a track that its guides cross in the preferred direction"

# The map goes to convert as a temporary PPM, so no copy is left beside the PNG
with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as handle:
    handle.write(f"P6\n{width} {height}\n255\n".encode())
    for line in canvas:
        handle.write(line)
    ppm = handle.name
try:
    subprocess.run(["convert", ppm, "-gravity", "northwest", "-font", "DejaVu-Sans",
                    "-pointsize", "11", "-fill", "black", *labels,
                    "-background", "white", "-size", f"{width - 2 * GAP}x",
                    "-pointsize", "10", "caption:" + caption,
                    "-gravity", "center", "-append", "-bordercolor", "white",
                    "-border", f"0x{GAP // 2}", arguments.picture], check=True)
except FileNotFoundError:
    fail("ImageMagick's convert is not installed")
except subprocess.CalledProcessError as error:
    fail(f"convert failed with exit code {error.returncode}; {arguments.picture} not written")
finally:
    os.remove(ppm)
