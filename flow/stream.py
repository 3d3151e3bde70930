# ==============================================================================
# stream.py: merge the routed DEF with the cell layouts into GDS
# ==============================================================================

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
bank_master = os.environ["BANK_MASTER"]
def_file, gds_file = sys.argv[1], sys.argv[2]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# Absolute LEF paths, since the technology's own are relative and a DEF
# streamed from elsewhere would lose its vias
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{bank_master}.lef",
)]
cells = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L", "SL")]

config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cells
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The bank macro ships without a layout and stays an empty black box; any
# other cell without one is a fault
missing = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                  if layout.cell(instance.cell_index).is_empty()} - {bank_master})
if missing:
    sys.exit(f"stream: cells without layout: {', '.join(missing)}")

layout.write(gds_file)
print(f"stream: {gds_file} with {top.child_instances()} instances of {len(set(i.cell_index for i in top.each_inst()))} cells")
