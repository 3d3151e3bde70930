# ==============================================================================
# picture.py: small layout picture of a DEF or GDS
# ==============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
source, picture = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "800"))

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(source, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Only the listed layers show, by GDS number, so that cells and wires are seen
# through the supply mesh
shown = set(os.environ.get("PICTURE_LAYERS", "20 30 40 50 60 70").split())
colours = {"20": 0x4060ff, "30": 0x40c040, "40": 0xff4040, "50": 0xe0c000, "60": 0xc040ff, "70": 0x00c0c0}
for layer in view.each_layer():
    number = layer.source.split("/")[0]
    layer.visible = number in shown and layer.source.split("/")[1].split("@")[0] == "0"
    if layer.visible and number in colours:
        layer.fill_color = colours[number]
        layer.frame_color = colours[number]
        layer.dither_pattern = 1
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")

view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: {picture} {width} x {height}")
