# ECO round 2: hold at the fast corner

source [file join [file dirname [info script]] common.tcl]

eco_read_design
global_route -start_incremental

# Set the aim and the cell budget
# The hold margin covers the gap between this session's timing and the
# sign-off's, which read 0.3 ps apart on the routed 820 MHz database.
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set budget [expr {$::env(ECO_TOUCH_LIMIT) - [eco_touched_since_base]}]
set buffer_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
puts "eco: hold aim +$hold_margin ps at the fast corner, $budget cells left to touch"

# Pad each failing end with a buffer at its pin
# An end gets a buffer only while its setup slack is 40 ps above the setup
# aim, which covers a buffer and its wire at the slow corner, and at most
# four buffers in all, one a pass.
set added {}
set nets {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -scenes fast -path_delay min -slack_max $hold_margin \
        -group_path_count 1000000 -endpoint_path_count 1]
    puts "eco: pass $pass, [llength $ends] ends under the hold aim"
    if {[llength $ends] == 0} {
        break
    }
    set padded 0
    foreach end $ends {
        set pin [get_property $end endpoint]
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

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
eco_write_results
