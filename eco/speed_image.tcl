# Picture of the 1 GHz bin with the touched cells by kind

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Read the changed cells with their kinds
# A cell of several kinds is drawn as the last of added, moved, sized and
# swapped that it is.
set groups {swapped 2 sized 4 moved 1 added 0}
set cells [dict create]
set in [open $::env(CHANGES)]
foreach line [split [read $in] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name kinds
    foreach kind {swapped sized moved added} {
        if {$kind in [split $kinds ,]} {
            dict set cells $name $kind
        }
    }
}
close $in

# Mark the touched cells over the whole die
# Wires and the untouched standard cells are hidden, so that the touched
# cells show against the macros.
proc draw_touched {} {
    global cells groups
    set block [ord::get_db_block]
    foreach control {Power Ground Signal Clock} {
        gui::set_display_controls "Nets/$control" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set counts [dict create]
    dict for {name kind} $cells {
        if {[$block findInst $name] eq "NULL"} {
            error "image: $name is not in the layout"
        }
        gui::highlight_inst $name [dict get $groups $kind]
        dict incr counts $kind
    }
    puts "image: [join [lmap {kind count} $counts {list $count $kind}] {, }] cells marked"
    set die [$block getDieArea]
    save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
        -resolution 0.2 $::env(IMAGE_FILE)

    # Draw the used spares of revision 1.3 and their neighbours closer
    # Most of the logic round's cells lie there, and at the die's scale a cell
    # is a few pixels wide.
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    dict for {name kind} $cells {
        if {![string match spare_* $name]} continue
        set box [[$block findInst $name] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set margin [ord::microns_to_dbu 8]
    set area [list [ord::dbu_to_microns [expr {max(0, $x0 - $margin)}]] [ord::dbu_to_microns [expr {max(0, $y0 - $margin)}]] \
        [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]
    gui::set_display_controls "Instances/StdCells/*" visible true
    save_image -area $area -resolution 0.03 $::env(DETAIL_FILE)
    puts "image: detail of [join $area { }] um"
}
gui::show draw_touched false
puts "image: $::env(IMAGE_FILE)"
