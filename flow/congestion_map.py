# ==============================================================================
# congestion_map.py: routed track usage by tile, as a picture
# ==============================================================================

import re
import subprocess
import sys

def_file, picture = sys.argv[1], sys.argv[2]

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

with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
columns = int((die[2] - die[0]) / TILE) + 1
rows = int((die[3] - die[1]) / TILE) + 1
usage = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}

# ------------------------------------------------------------------------------
# Wires of the signal nets
# ------------------------------------------------------------------------------
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
segments = 0
for part in re.split(r"\+ ROUTED |\bNEW ", nets)[1:]:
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
            usage[layer][row][column] += length / steps

if not segments:
    sys.exit(f"congestion_map: no routed wires in {def_file}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# A tile's figure is the highest share of the routing tracks that any layer
# uses in it. Blue is empty, green half, red full.
def colour(share):
    share = min(max(share, 0.0), 1.0)
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)

worst = 0.0
histogram = [0] * 5
image = []
for row in reversed(range(rows)):
    line = []
    for column in range(columns):
        share = 0.0
        for layer, (direction, pitch) in LAYERS.items():
            capacity = (TILE / pitch) * TILE
            share = max(share, usage[layer][row][column] / capacity)
        worst = max(worst, share)
        histogram[min(int(share * 5), 4)] += 1
        line.extend([colour(share)] * PIXELS)
    image.extend([line] * PIXELS)

# Colour scale beside the map, empty at the bottom and full at the top
SCALE_WIDTH = 24
scale = []
for line_number in range(rows * PIXELS):
    share = 1.0 - line_number / (rows * PIXELS - 1)
    scale.append([(255, 255, 255)] * 8 + [colour(share)] * SCALE_WIDTH)
image = [line + extra for line, extra in zip(image, scale)]
width = columns * PIXELS + 8 + SCALE_WIDTH

ppm = picture + ".ppm"
with open(ppm, "w") as handle:
    handle.write(f"P3\n{width} {rows * PIXELS}\n255\n")
    for line in image:
        handle.write(" ".join(f"{red} {green} {blue}" for red, green, blue in line) + "\n")

# Labels of the scale and a caption saying what a tile's colour is
caption = (f"Highest share of routing tracks used on one signal layer (M2 to M7) "
           f"in each {TILE} um tile; worst tile {100 * worst:.0f}%")
labels = []
for share in (1.0, 0.5, 0.0):
    height = int((1.0 - share) * (rows * PIXELS - 1))
    labels += ["-annotate", f"+{width + 4}+{height + 4}", f"{100 * share:.0f}%"]
subprocess.run(["convert", ppm, "-background", "white", "-gravity", "northwest",
                "-splice", "0x10", "-gravity", "southeast", "-splice", "44x40",
                "-gravity", "northwest", "-font", "DejaVu-Sans", "-pointsize", "11",
                "-fill", "black", *labels,
                "-gravity", "southwest", "-size", f"{width + 44}x", "-pointsize", "10",
                "caption:" + caption, "-append", picture], check=True)

print(f"congestion_map: {segments} wire segments, {columns} x {rows} tiles of {TILE} um, "
      f"worst tile {100 * worst:.0f}% of its tracks on one layer")
print("congestion_map: tiles by share of tracks " + ", ".join(
    f"{20 * index}-{20 * index + 20}%: {count}" for index, count in enumerate(histogram)))
