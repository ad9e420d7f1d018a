# Hand-off view facts

# Write one tab-separated record for the checker
proc record {args} {
    puts [join $args \t]
}

# List the pins and arcs of a timing model
proc liberty_facts {} {
    read_liberty $::env(LIBERTY_FILE)
    set cells [get_lib_cells -quiet */*]
    record cells [llength $cells]
    foreach cell $cells {
        record cell [get_name $cell]
    }
    set cell [lindex $cells 0]
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
            record pin [get_name $pin] [get_property $pin direction]
        }
    }
    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        set to [$arcs to]
        if {$from eq "NULL"} {
            continue
        }
        set edges [lsort -unique [lmap arc [$arcs timing_arcs] { $arc from_edge_name }]]
        record arc [$from name] [$to name] [$arcs role] [join $edges ,]
    }
}

# Time the netlist with its parasitics and constraints
proc timing_facts {} {
    # Quiet the kit's warnings on timing groups of output pins
    # Any other warning fails the check.
    suppress_msg 1212
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST_FILE)
    link_design hjt_slice
    read_spef $::env(SPEF_FILE)

    # Sort the drivers without parasitics
    # A driver whose net reaches no load has no wire, so the extraction leaves
    # it out. The outputs of spare gates have no net at all.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set loose 0
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
        }
        if {$loads == 0} {
            incr loose
        } else {
            lappend missing $name
        }
    }
    record unannotated_loose $loose
    record unannotated_loaded [llength $missing]
    foreach name [lrange $missing 0 9] {
        record unannotated $name
    }

    # Read the constraints against the built clock trees
    set ::clock_tree_built 1
    source $::env(SDC_FILE)

    # Read the parasitics again
    # The port loads of the constraints came after the first read, and the
    # delay calculation takes them in only with a new one.
    read_spef $::env(SPEF_FILE)

    # Check the constraints
    with_output_to_variable text {check_setup -verbose}
    foreach line [split [string trim $text] \n] {
        if {$line ne ""} {
            record setup_issue $line
        }
    }

    # Take the worst slacks
    record slack_setup [worst_slack -max]
    record slack_hold [worst_slack -min]

    # Give the clocks as the copy sets them
    foreach clock [all_clocks] {
        record period [get_name $clock] [get_property $clock period]
    }

    # Read back the port budgets
    # The timer writes each port's delays on a line of its own, so the budgets
    # are those of the session, reference pins and all.
    write_sdc -no_timestamp -digits 2 $::env(SDC_READBACK)
    set readback [open $::env(SDC_READBACK)]
    foreach line [split [read $readback] \n] {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{([^\}]+)\}\]$} \
                $line -> direction value clock options ports]} {
            continue
        }
        set bounds {}
        foreach bound {min max} {
            if {[regexp -- "-$bound\\M" $options]} {
                lappend bounds $bound
            }
        }
        if {![llength $bounds]} {
            set bounds {min max}
        }
        foreach bound $bounds {
            foreach port [split [string trim $ports]] {
                record budget $direction $clock $bound $value $port
            }
        }
    }
    close $readback

    # Find the macros
    # Their Liberty has a memory group, which the timer gives as is_memory.
    set ::macros {}
    set macro_cells {}
    foreach master [get_lib_cells -quiet -filter "is_memory == 1" */*] {
        foreach cell [get_cells -quiet -filter "ref_name == [get_name $master]" *] {
            dict set ::macros [get_full_name $cell] 1
            lappend macro_cells $cell
        }
    }
    record macros [llength $macro_cells]

    # Take the worst path of each group, at the ports, at the macros and overall
    worst_paths all {}
    worst_paths input [list -from [all_inputs -no_clocks]]
    worst_paths output [list -to [all_outputs]]
    worst_paths macro_input [list -to [get_pins -of_objects $macro_cells -filter "direction == input"]]
    worst_paths macro_output [list -from $macro_cells]
}

# Record the worst path of each group: kind, filter
# A path that starts or ends at a macro rests on the macros' typical view.
proc worst_paths {kind filter} {
    foreach delay {max min} {
        foreach end [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set macro 0
            set names {}
            foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
                set name [get_full_name $point]
                lappend names $name
                set pin [get_pins -quiet $name]
                if {[llength $pin] && [dict exists $::macros [get_full_name [get_cells -of_objects $pin]]]} {
                    set macro 1
                }
            }
            set clocks {}
            foreach side {startpoint_clock endpoint_clock} {
                set clock [get_property $end $side]
                lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
            }
            record path $kind $delay [get_property $end slack] {*}$names {*}$clocks $macro
        }
    }
}

if {[catch {
    switch $::env(VIEWS_CHECK) {
        liberty { liberty_facts }
        timing { timing_facts }
        default { error "unknown check $::env(VIEWS_CHECK)" }
    }
} message]} {
    puts "Error: $message"
    exit 1
}
record done
