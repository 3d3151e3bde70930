# ==============================================================================
# placement_picture.tcl: picture of placed cells and banks
# ==============================================================================

# The DEF comes without its supply nets, so the cells are not hidden under
# the grid; this viewer writes JPEG only, and make converts it.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_def $::env(PICTURE_DEF)
save_image -resolution 0.2 $::env(PICTURE_FILE)
