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
}
gui::show draw_touched false
puts "image: $::env(IMAGE_FILE)"
