# ---------------------------------------------------------------------------
# picture.tcl: layout picture of a placed level
# ---------------------------------------------------------------------------
# openroad -exit scripts/picture.tcl, with QT_QPA_PLATFORM=offscreen, PICTURE_DEF, PICTURE_LEFS, PICTURE_PNG and
# PICTURE_RESOLUTION in um a pixel.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
