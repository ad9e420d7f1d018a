# Picture of the spare cells

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Mark the spare groups over the routed layout
# The signal wires are hidden, so that the cells show. Each group's gates
# are in one colour and its flip-flop in another, with the group's number
# beside the gates.
proc draw_spares {} {
    gui::fit
    foreach control {Power Ground Signal Clock} {
        gui::set_display_controls "Nets/$control" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    set block [ord::get_db_block]
    set labelled [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_g(\d+)_([a-z0-9]+)_} $name -> group kind]} continue
        gui::highlight_inst $name [expr {$kind eq "sdfh" ? 3 : 1}]
        if {$kind ne "sdfh" && ![dict exists $labelled $group]} {
            lassign [$inst getLocation] x y
            gui::add_label [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.5}] "g$group" center white 12
            dict set labelled $group 1
        }
    }
    save_image -resolution 0.12 $::env(IMAGE_FILE)
}
gui::show draw_spares false
puts "image: $::env(IMAGE_FILE)"
