# Picture of the functional ECO

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Read a list of names as patterns that match each name alone
proc read_names {file} {
    set in [open $file]
    set names [split [string trim [read $in]] \n]
    close $in
    lmap name $names {string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name}
}

# Mark the ECO's cells and the nets it routed over the routed layout
# The block's other signal wires are hidden, so that the marked ones show.
proc draw_eco {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name [read_names $::env(ECO_NETS)] {
        select -type Net -name $name -highlight 0
    }
    foreach name [read_names $::env(ECO_CELLS)] {
        select -type Inst -name $name -highlight 1
    }
    gui::clear_selections
    save_image -resolution 0.12 $::env(IMAGE_FILE)
}
gui::show draw_eco false
puts "image: $::env(IMAGE_FILE)"
