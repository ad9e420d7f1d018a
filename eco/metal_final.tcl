# Metal-only change of revision 1.3: database, dont_touch and counts

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(METAL_WORK)

# Read the routed DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(METAL_ROUTED_DEF)
set block [ord::get_db_block]
puts "metal: read $::env(METAL_ROUTED_DEF)"

# Keep the free spares and their tie nets out of later repair
# A DEF carries no dont_touch, so it is set again by name. The spares that
# the change took stay free of it, as in the edit.
set used [dict create]
foreach line [read_list $work/used_spares.txt] {
    if {[string match #* $line] || $line eq ""} continue
    dict set used [lindex $line 0] [lindex $line 2]
}
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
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
puts "metal: $kept free spare cells and ties and $tie_nets tie nets marked dont_touch, [dict size $used] spares in use"

# Write the results
set ::env(ECO_OUTPUT) $::env(METAL_OUTPUT)
eco_write_results

# Count against the 820 MHz bin of release 1.2
set base [eco_read_cells $work/base_cells.tsv]
set final [eco_read_cells $::env(METAL_OUTPUT)/cells.tsv]
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name place} $final {
    if {![dict exists $base $name]} {
        dict incr counts added
    } elseif {[dict get $base $name] ne $place} {
        dict incr counts changed
    }
}
dict for {name place} $base {
    if {![dict exists $final $name]} {
        dict incr counts removed
    }
}
set changed [read_list $work/changed_nets.txt]
set out [open $::env(METAL_OUTPUT)/touched.txt w]
puts $out "metal: [dict get $counts added] cells added, [dict get $counts removed] removed, [expr {[dict exists $counts changed] ? [dict get $counts changed] : 0}] resized or moved, of [dict size $base]"
puts $out "metal: [dict size $used] spares taken, [llength $changed] nets routed again"
close $out
puts [string trim [read [open $::env(METAL_OUTPUT)/touched.txt]]]
