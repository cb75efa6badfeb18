foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# a window of the layout, in um
if { [info exists ::env(PICTURE_AREA)] } {
    save_image -area $::env(PICTURE_AREA) -width 1200 $::env(PNG_FILE)
} else {
    save_image -width 1200 $::env(PNG_FILE)
}
