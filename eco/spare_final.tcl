# Spare cells of release 1.2: dont_touch, results and counts

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(SPARE_WORK)
set ::eco_new_cells {}
set ::eco_new_nets {}

# Read the layout after the hold round
eco_read_design
set block [ord::get_db_block]

# Keep the spares and their ties out of later repair
# A metal-only change must clear this on each spare that it takes, since the
# database refuses to disconnect a pin of a dont_touch cell.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
set tie_nets 0
foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_(lo|hi)$} [$net getName]]} {
        $net setDoNotTouch 1
        incr tie_nets
    }
}
puts "spare: $kept cells and $tie_nets tie nets marked dont_touch"
eco_write_results

# Count the cells added, by kind
set base [eco_read_cells $work/base_cells.tsv]
set final [eco_read_cells $::env(ECO_OUTPUT)/cells.tsv]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set kinds [dict create]
dict for {name place} $final {
    if {![dict exists $base $name]} {
        dict incr counts added
        if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} $name -> kind]} {
            regexp {^([A-Z]+)} [lindex $place 0] -> kind
            set kind "hold $kind"
        }
        dict incr kinds $kind
        continue
    }
    if {[lindex [dict get $base $name] 0] ne [lindex $place 0]} {
        dict incr counts resized
    }
    if {[lrange [dict get $base $name] 1 end] ne [lrange $place 1 end]} {
        dict incr counts moved
    }
}
dict for {name place} $base {
    if {![dict exists $final $name]} {
        dict incr counts removed
    }
}

# Count the fill and decap taken out and put back, by kind
# Cells of the start that are gone were taken out, and new ones put back,
# under the spares and beside the hold buffers alike.
set start_spacers [dict create]
foreach line [read_list $work/base_spacers.tsv] {
    dict set start_spacers {*}[split $line \t]
}
set spacer_counts [dict create fill,out 0 decap,out 0 fill,in 0 decap,in 0]
set final_spacers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    dict set final_spacers [$inst getName] 1
    if {![dict exists $start_spacers [$inst getName]]} {
        dict incr spacer_counts [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}],in
    }
}
dict for {name master} $start_spacers {
    if {![dict exists $final_spacers $name]} {
        dict incr spacer_counts [expr {[string match DECAP* $master] ? "decap" : "fill"}],out
    }
}

# Write the counts
# The hold round on the sign-off's parasitics routes only the nets of the
# buffers that it adds, which are the cells new since the router's step.
set before_round [eco_read_cells $work/cells.tsv]
set round_cells [lmap name [dict keys $final] {
    if {[dict exists $before_round $name]} continue
    set name
}]
puts "spare: [llength $round_cells] cells added by the hold round on the sign-off's parasitics"
set routed [lsort -unique [concat [read_list $work/nets_routed.txt] [nets_of_cells $round_cells]]]
set counted [dict size $base]
set touched [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set out [open $::env(ECO_OUTPUT)/touched.txt w]
puts $out "Cells touched by the spare ECO of release 1.2, of the $counted counted standard"
puts $out "cells of the routed 1.1 database (taps, fill, decap and macros left out)."
puts $out ""
puts $out [format "%-26s %8s" item count]
foreach item {added removed resized moved} {
    puts $out [format "%-26s %8d" "cells $item" [dict get $counts $item]]
}
puts $out [format "%-26s %8d" "touched in all" $touched]
puts $out [format "%-26s %7.2f%%" "share" [expr {100.0 * $touched / $counted}]]
puts $out [format "%-26s %8d" "spare groups" [llength [read_list $work/groups.txt]]]
puts $out [format "%-26s %8d" "nets routed again" [llength $routed]]
foreach kind {fill decap} {
    puts $out [format "%-26s %8d" "$kind taken out" [dict get $spacer_counts $kind,out]]
    puts $out [format "%-26s %8d" "$kind put back" [dict get $spacer_counts $kind,in]]
}
puts $out ""
puts $out "Added cells by kind: [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }]"
close $out
puts "spare: $touched cells touched, [format %.2f [expr {100.0 * $touched / $counted}]]% of $counted"
