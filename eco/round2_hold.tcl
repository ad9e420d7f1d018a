# ECO round 2: hold at the fast corner

source [file join [file dirname [info script]] common.tcl]

# Read both modes
# The sign-off sends a failing hold item of scan shift here too, so the
# shift constraints are read as a second mode beside func.
eco_read_design {func shift}
global_route -start_incremental

# Set the aim and the cell budget
# The hold margin covers the gap between this session's timing and the
# sign-off's, which read 0.3 ps apart on the routed 820 MHz database.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set budget [expr {$::env(ECO_TOUCH_LIMIT) - [eco_touched_since_base]}]
set buffer_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
set hold_scenes {fast shift_fast}
puts "eco: hold aim +$hold_margin ps at the fast corner of func and shift, $budget cells left to touch"

# Pad each failing end with a buffer at its pin
# An end gets a buffer only while its setup slack, the worst of both modes
# and corners, is 40 ps above the setup aim, which covers a buffer and its
# wire at the slow corner, and at most four buffers in all, one a pass.
set added {}
set nets {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -scenes $hold_scenes -path_delay min -slack_max $hold_margin \
        -group_path_count 1000000 -endpoint_path_count 1]
    puts "eco: pass $pass, [llength $ends] ends under the hold aim"
    if {[llength $ends] == 0} {
        break
    }
    set padded 0
    set seen [dict create]
    foreach end $ends {
        set pin [get_property $end endpoint]

        # Take an end that fails in both modes once
        if {[dict exists $seen [get_full_name $pin]]} {
            continue
        }
        dict set seen [get_full_name $pin] 1
        if {[get_property $pin is_port]} {
            puts "eco: output [get_full_name $pin] left unpadded"
            continue
        }
        if {[get_property $pin slack_max] < $setup_margin + 40} {
            puts "eco: [get_full_name $pin] has no setup slack to spare"
            continue
        }
        if {[llength $added] >= $budget} {
            puts "eco: the cell budget is spent"
            break
        }
        set old_net [get_full_name [get_nets -of_objects $pin]]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold -net_name eco_hold_net]
        lappend added [get_full_name $buffer]
        lappend nets $old_net [get_full_name [get_nets -of_objects $pin]]
        incr padded
    }
    if {$padded == 0} {
        break
    }
}
puts "eco: [llength $added] hold buffers added"

# Place and route the buffers
if {[llength $added] > 0} {
    eco_place $added
    eco_route $nets
}
eco_check_routes

# Report the worst slack of each scene
foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
        set end [lindex [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0]
        puts [format "eco: worst %s slack at %s %.1f ps, %s" [dict get {max setup min hold} $side] $scene \
            [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
eco_write_results
