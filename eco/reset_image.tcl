# Picture of the revision 1.5 change over the whole die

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
# Standard cells, fill and the other wires are hidden, so that the new
# wiring shows against the macros from the gates to the pins on the south
# edge and to the core reset.
proc draw_change {} {
    set block [ord::get_db_block]
    foreach control {Power Ground Signal Clock} {
        gui::set_display_controls "Nets/$control" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set spares [read_names $::env(USED_SPARES)]
    foreach name $spares {
        if {[$block findInst $name] eq "NULL"} {
            error "image: $name is not in the layout"
        }
        gui::highlight_inst $name 6
    }
    set nets [read_names $::env(CHANGED_NETS)]
    foreach name $nets {
        if {[$block findNet $name] eq "NULL"} {
            error "image: net $name is not in the layout"
        }
        gui::highlight_net $name 1
    }
    puts "image: [llength $spares] spares and [llength $nets] nets marked"
    set die [$block getDieArea]
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
        -resolution 0.2 $::env(IMAGE_FILE)
}
gui::show draw_change false
puts "image: $::env(IMAGE_FILE)"
