# Functional ECO of revision 1.1: hold on the links it made or cut

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(ECO_OUTPUT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
set ::eco_new_cells {}
set ::eco_new_nets {}

# Read the placed and routed ECO
eco_read_design
set block [ord::get_db_block]
set added [read_list $work/cells_added.txt]
set routed [read_list $work/nets_routed.txt]

# Time the routed wires as the flow's last repair does
# scan_en is left free, so that shift links are timed with the functional
# paths in one pass.
define_process_corner -ext_model_index 0 X
proc time_extracted {} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set ::clock_tree_built 1
    source $::env(ECO_SDC)
    unset_case_analysis [get_ports scan_en]
}
time_extracted

# List the data and scan pins of every register that a new cell drives
# The new registers' own pins are added, so that the first one's scan input,
# which takes over the cut link, is among them.
proc link_ends {cells} {
    set block [ord::get_db_block]
    set ends {}
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend ends "[$inst getName]/D" "[$inst getName]/SI"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [input_loads [$iterm getNet]] {
                if {[string match SDFH* [master_of $load]] && [[$load getMTerm] getName] in {D SI}} {
                    lappend ends "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    lsort -unique $ends
}

proc end_slack {pin scene side} {
    set paths [find_timing_paths -to [get_pins $pin] -scenes $scene -path_delay $side]
    if {[llength $paths] == 0} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

# Report the hold and setup slack of each link end
proc report_ends {ends file} {
    set out [open $file w]
    puts $out [format "%-60s %10s %10s" end "hold FF" "setup SS"]
    set worst ""
    foreach pin $ends {
        set hold [end_slack $pin fast min]
        set setup [end_slack $pin slow max]
        puts $out [format "%-60s %10s %10s" $pin [format %.1f $hold] [format %.1f $setup]]
        if {$hold ne "" && ($worst eq "" || $hold < $worst)} {
            set worst $hold
        }
    }
    close $out
    return $worst
}

# Pad the link ends under the hold margin, a buffer at a time
# A buffer goes in only while the end keeps 40 ps of setup slack beyond the
# setup margin. The inserted wires are not yet extracted, which reads hold
# low, so the count is checked again after routing.
set ends [link_ends $added]
puts "functional: [llength $ends] link ends"
for {set round 1} {$round <= 3} {incr round} {
    set worst [report_ends $ends $work/link_ends_round$round.txt]
    puts "functional: round $round, worst hold slack of a link end [format %.1f $worst] ps"
    if {$worst >= $hold_margin} {
        break
    }
    global_route -start_incremental
    set buffers {}
    set nets {}
    foreach pin $ends {
        for {set pass 1} {$pass <= 6} {incr pass} {
            set hold [end_slack $pin fast min]
            if {$hold eq "" || $hold >= $hold_margin} break
            if {[end_slack $pin slow max] < $setup_margin + 40} {
                puts "functional: $pin has no setup slack to spare"
                break
            }
            set old [get_full_name [get_nets -of_objects [get_pins $pin]]]
            lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
            set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco11_hold -net_name eco11_hold_net]
            lappend buffers [get_full_name $buffer]
            lappend nets $old [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
    }
    puts "functional: round $round, [llength $buffers] hold buffers"
    if {[llength $buffers] == 0} {
        break
    }
    lappend added {*}$buffers
    eco_place $buffers
    set nets [lsort -unique [concat $nets [nets_of_cells $buffers]]]
    eco_route $nets
    lappend routed {*}$nets
    time_extracted
}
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
