# Spare cells of release 1.2: hold on the links made or cut

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(ECO_OUTPUT)
set ::eco_new_cells {}
set ::eco_new_nets {}

# Read the placed and routed spares
eco_read_design
set block [ord::get_db_block]
set added [read_list $work/cells_added.txt]
set routed [read_list $work/nets_routed.txt]
source [file join [file dirname [info script]] link_hold.tcl]
time_extracted

# List the ends whose capture clock the ECO changed
# A spare flip-flop loads a clk leaf net, and that net is routed again, so
# every register and macro on it is clocked a few ps later and its hold
# falls. Their data and scan pins are padded with the links.
proc clock_sharing_ends {} {
    set block [ord::get_db_block]
    set ends {}
    foreach inst [$block getInsts] {
        if {![string match spare_*_sdfh_* [$inst getName]]} continue
        foreach iterm [[pin_net $inst CLK] getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal] || [string match spare_* [$sink getName]]} continue
            foreach pin [$sink getITerms] {
                set name [[$pin getMTerm] getName]
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && $name ni {CLK clk SE}
                    && [[$pin getMTerm] getSigType] ne "CLOCK"} {
                    lappend ends "[$sink getName]/[[$pin getMTerm] getName]"
                }
            }
        }
    }
    lsort -unique $ends
}

# Pad the links made or cut and the ends on the spares' clock nets
set ends [link_ends $added]
puts "spare: [llength $ends] link ends"
set shared [clock_sharing_ends]
puts "spare: [llength $shared] ends on the spare flip-flops' clock nets"
set ends [lsort -unique [concat $ends $shared]]
lassign [pad_link_ends $ends spare eco12] buffers nets
lappend added {*}$buffers
lappend routed {*}$nets
eco_check_routes
set worst [report_ends $ends $work/link_ends.txt]
puts "spare: worst hold slack of a link end [format %.1f $worst] ps"

# Report the whole block at both corners
set out [open $work/timing.txt w]
foreach side {max min} {
    with_output_to_variable text {report_worst_slack -$side -digits 1}
    puts $out [string trim $text]
}
set flops [lmap inst [$block getInsts] {
    if {![string match spare_*_sdfh_* [$inst getName]]} continue
    string cat [$inst getName] /SI
}]
foreach {scene side} {slow max fast min} {
    with_output_to_variable text {
        report_checks -to [get_pins $flops] -scenes $scene -path_delay $side -format full_clock_expanded -digits 1
    }
    puts $out "\nworst link into a spare flip-flop, $side at the $scene corner\n$text"
}
close $out

# Write the step for the hold round on the sign-off's parasitics
eco_write_results
write_list $work/cells_added.txt $added
write_list $work/nets_routed.txt [lsort -unique $routed]
