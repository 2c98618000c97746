# ==========================================================================
# layout_picture.tcl : picture of a placed or routed database
# ==========================================================================

read_db $::env(PICTURE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::fit
save_image -resolution 3.5 $::env(PICTURE_PNG)
