# 1 GHz round: hold at FF in func and shift

source [file join [file dirname [info script]] speed_edit.tcl]

eco_read_design {func shift}
set aim [expr {10.0 + $::env(ECO_HOLD_MARGIN)}]
set setup_aim $::env(ECO_SETUP_MARGIN)
set budget [expr {$::env(ECO_TOUCH_LIMIT) - [eco_touched_since_base]}]
set buffer_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
set scenes {fast shift_fast}

# Ends under the aim in the sign-off
set ends [dict create]
dict for {end slack} [speed_read_ends $::env(SPEED_HOLD_ENDS)] {
    if {$slack < $aim} {
        dict set ends $end $slack
    }
}
puts "speed: [dict size $ends] ends under the hold aim of $aim ps"
speed_report_worst before
set needs [speed_needs $ends $aim $scenes min]

# Find the pin of a hold path that a buffer may delay
# The end pin takes it where its setup slack allows a buffer and its wire.
# Otherwise the path is walked back from the end to the first input pin
# whose setup slack allows it, so that the short branch is padded and the
# long paths through the end keep their slack.
proc hold_pad_pin {end scenes setup_room} {
    set pin [speed_pin $end]
    if {![get_property $pin is_port] && [speed_scan_link [[sta::sta_to_db_pin $pin] getNet]]} {
        puts "speed: $end is on a scan link, which no round routes again"
        return ""
    }
    if {[get_property $pin slack_max] >= $setup_room} {
        return $pin
    }
    set paths [find_timing_paths -to $pin -scenes $scenes -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set pins [lreverse [[[lindex $paths 0] path] pins]]
    foreach path_pin [lrange $pins 1 end] {
        if {[get_property $path_pin direction] ne "input"} continue
        if {[get_property $path_pin is_clock]} break
        set inst [sta::sta_to_db_inst [get_cells -of_objects $path_pin]]
        if {[$inst isDoNotTouch] || [get_property [get_cells -of_objects $path_pin] is_sequential]} break
        if {[speed_scan_link [[sta::sta_to_db_pin $path_pin] getNet]]} break
        if {[get_property $path_pin slack_max] >= $setup_room} {
            return $path_pin
        }
    }
    return ""
}

# Pad each end under its need with one buffer a pass
set added {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set padded 0
    dict for {end need} $needs {
        set slack [speed_end_slack $end $scenes min]
        if {$slack eq "" || $slack >= $need} continue
        if {[llength $added] >= $budget} {
            puts "speed: the cell budget is spent"
            break
        }
        set pin [hold_pad_pin $end $scenes [expr {$setup_aim + 40}]]
        if {$pin eq ""} {
            puts "speed: $end has no pin with setup room to pad"
            continue
        }
        if {[get_property $pin is_port]} {
            puts "speed: output $end left unpadded"
            continue
        }
        set old [get_full_name [get_nets -of_objects $pin]]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco1000_hold -net_name eco1000_hold_net]
        set name [get_full_name $buffer]
        lappend added $name
        speed_note $name added
        lappend ::speed_nets $old [get_full_name [get_nets -of_objects $pin]]
        incr padded
    }
    puts "speed: hold pass $pass, $padded buffers added"
    if {$padded == 0} break
}
dict for {end need} $needs {
    puts [format "speed: %-48s %8.1f ps here, %8.1f needed" $end [speed_end_slack $end $scenes min] $need]
}
set nets [speed_place]
speed_report_worst after
speed_write $nets
