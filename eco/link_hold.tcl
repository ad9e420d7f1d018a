# Hold on the links that an ECO made or cut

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

# List the data and scan pins of every register that a new cell drives
# The new registers' own pins are added, so that a scan input that takes
# over a cut link is among them.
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
# An end without a timed path, such as a data pin on a tie, shows a dash.
proc report_ends {ends file} {
    set out [open $file w]
    puts $out [format "%-60s %10s %10s" end "hold FF" "setup SS"]
    set worst ""
    foreach pin $ends {
        set hold [end_slack $pin fast min]
        set setup [end_slack $pin slow max]
        puts $out [format "%-60s %10s %10s" $pin [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
            [expr {$setup eq "" ? "-" : [format %.1f $setup]}]]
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
# low, so the count is checked again after routing. Returns the buffers and
# the nets routed again.
proc pad_link_ends {ends tag name} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
    set setup_margin $::env(ECO_SETUP_MARGIN)
    set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
    set work $::env(ECO_OUTPUT)
    set added {}
    set routed {}
    for {set round 1} {$round <= 3} {incr round} {
        set worst [report_ends $ends $work/link_ends_round$round.txt]
        puts "$tag: round $round, worst hold slack of a link end [format %.1f $worst] ps"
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
                    puts "$tag: $pin has no setup slack to spare"
                    break
                }
                set old [get_full_name [get_nets -of_objects [get_pins $pin]]]
                lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
                set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name ${name}_hold -net_name ${name}_hold_net]
                lappend buffers [get_full_name $buffer]
                lappend nets $old [get_full_name [get_nets -of_objects [get_pins $pin]]]
            }
        }
        puts "$tag: round $round, [llength $buffers] hold buffers"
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
    list $added $routed
}
