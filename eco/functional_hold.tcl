# Functional ECO of revision 1.1: hold on the links it made or cut

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(ECO_OUTPUT)
set ::eco_new_cells {}
set ::eco_new_nets {}

# Read the placed and routed ECO
eco_read_design
set block [ord::get_db_block]
set added [read_list $work/cells_added.txt]
set routed [read_list $work/nets_routed.txt]

source [file join [file dirname [info script]] link_hold.tcl]
time_extracted

# Pad the link ends of the new cells
set ends [link_ends $added]
puts "functional: [llength $ends] link ends"
lassign [pad_link_ends $ends functional eco11] buffers nets
lappend added {*}$buffers
lappend routed {*}$nets
eco_check_routes
set worst [report_ends $ends $work/link_ends.txt]
puts "functional: worst hold slack of a link end [format %.1f $worst] ps"

# Report the new paths and the whole block at both corners
set out [open $work/timing.txt w]
foreach side {max min} {
    with_output_to_variable text {report_worst_slack -$side -digits 1}
    puts $out [string trim $text]
}
close $out
foreach {group pins} [list \
    "bank to MAX_DISTANCE" [lmap bit {0 1 2 3} {db_name "u_csr.max_distance\[$bit\]"}] \
    "read path" [lmap bit {0 1 2 3 12} {db_name "u_csr.ack_rdata\[$bit\]"}]] {
    set ends {}
    foreach pattern $pins {
        foreach inst [$block getInsts] {
            if {[string first "$pattern\$" [$inst getName]] == 0} {
                lappend ends "[$inst getName]/D"
            }
        }
    }
    foreach {scene side} {slow max fast min} {
        with_output_to_variable text {
            report_checks -to [get_pins $ends] -scenes $scene -path_delay $side -format full_clock_expanded -digits 1
        }
        set out [open $work/timing.txt a]
        puts $out "\n$group, $side at the $scene corner\n$text"
        close $out
    }
}
# Write the results and count what the ECO touched
eco_write_results
write_list $work/cells_added.txt $added
write_list $work/nets_routed.txt [lsort -unique $routed]
set base [eco_read_cells $work/base_cells.tsv]
set final [eco_read_cells $work/cells.tsv]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set kinds [dict create]
dict for {name place} $final {
    if {![dict exists $base $name]} {
        dict incr counts added
        regexp {^([A-Z]+)} [lindex $place 0] -> kind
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
set spacers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set spacers [$inst getName] 1
    }
}
set fill_removed 0
foreach name [read_list $work/base_spacers.txt] {
    if {![dict exists $spacers $name]} {
        incr fill_removed
    }
}
set counted [dict size $base]
set touched [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set out [open $work/touched.txt w]
puts $out "Cells touched by the functional ECO of revision 1.1, of the $counted counted standard"
puts $out "cells of the routed 1.0 database (taps, fill, decap and macros left out)."
puts $out ""
puts $out [format "%-26s %8s" item count]
foreach item {added removed resized moved} {
    puts $out [format "%-26s %8d" "cells $item" [dict get $counts $item]]
}
puts $out [format "%-26s %8d" "touched in all" $touched]
puts $out [format "%-26s %7.2f%%" "share" [expr {100.0 * $touched / $counted}]]
puts $out [format "%-26s %8d" "nets routed again" [llength [lsort -unique $routed]]]
puts $out [format "%-26s %8d" "fill and decap removed" $fill_removed]
puts $out ""
puts $out "Added cells by kind: [join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }]"
close $out
puts "functional: $touched cells touched, [format %.2f [expr {100.0 * $touched / $counted}]]% of $counted"
