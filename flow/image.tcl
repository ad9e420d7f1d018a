# Placement picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# Draw the cells and macros without the supply grid
proc draw_placement {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.15 $::env(IMAGE_FILE)
}
gui::show draw_placement false
puts "image: $::env(IMAGE_FILE)"
