# Picture of the metal-only change

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

proc read_names {file} {
    set in [open $file]
    set names {}
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lappend names [lindex $line 0]
    }
    close $in
    return $names
}

# Mark the spares taken and the nets routed again
# The view is cut to the box round them, with a margin, since the change
# is a few tens of microns across on a die of 260 by 185. Other signal wires
# are hidden, so that the new wiring shows.
proc draw_change {} {
    set block [ord::get_db_block]
    set used [read_names $::env(USED_SPARES)]
    set nets [read_names $::env(CHANGED_NETS)]
    foreach control {Power Ground Signal Clock} {
        gui::set_display_controls "Nets/$control" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach name $used {
        set inst [$block findInst $name]
        gui::highlight_inst $name [expr {[string match *_sdfh_* $name] ? 6 : 3}]
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach name $nets {
        if {[$block findNet $name] eq "NULL"} continue
        gui::highlight_net $name 1
    }
    set margin [ord::microns_to_dbu 15]
    set x0 [expr {max(0, $x0 - $margin)}]
    set y0 [expr {max(0, $y0 - $margin)}]
    gui::zoom_to [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]
    save_image -area [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]] \
        -resolution 0.04 $::env(IMAGE_FILE)
}
gui::show draw_change false
puts "image: $::env(IMAGE_FILE)"
