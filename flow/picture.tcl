# ==============================================================================
# picture.tcl: layout picture of a stage
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer [split $::env(PICTURE_HIDE) " "] {
    if {$layer ne ""} { gui::set_display_controls "Layers/$layer" visible false }
}
# This build of the viewer writes JPEG only; make converts it
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
