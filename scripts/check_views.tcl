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
    # it out.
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
        if {[llength $net]} {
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
