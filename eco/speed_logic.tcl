# 1 GHz round: the logic of revision 1.3

source [file join [file dirname [info script]] speed_edit.tcl]

eco_read_design {func shift}
set block [ord::get_db_block]
set aim $::env(ECO_SETUP_MARGIN)
set budget [expr {$::env(ECO_TOUCH_LIMIT) - [eco_touched_since_base]}]

# Ends that the used spares reach
# The registers whose next state revision 1.3 rewired, with the ends under
# the aim that a path through a used spare reaches.
set ends [speed_read_ends $::env(SPEED_SETUP_ENDS)]
set logic_ends [dict create]
foreach register [read_list $::env(SPEED_ENDPOINTS)] {
    set pin "[string map {\\ {}} $register]/D"
    if {![dict exists $ends $pin]} {
        error "speed: the sign-off gives no slack for $pin"
    }
    dict set logic_ends $pin [dict get $ends $pin]
}
set spare_pins [lmap name [dict keys $::speed_used] {
    if {[string match *_sdfh_* $name]} continue
    get_pins $name/Y
}]
foreach pin [get_fanout -from $spare_pins -endpoints_only -flat] {
    set end [get_full_name $pin]
    if {[dict exists $ends $end] && [dict get $ends $end] < $aim} {
        dict set logic_ends $end [dict get $ends $end]
    }
}
puts "speed: [dict size $logic_ends] ends reached by the used spares:"
dict for {end slack} $logic_ends {
    puts [format "speed:   %-48s %8.1f ps in the sign-off" $end $slack]
}
speed_report_worst before
set needs [speed_needs $logic_ends $aim slow max]

# Move the used gates beside the pins that they join
# Two passes, since a gate's neighbours among the used spares move too.
for {set pass 1} {$pass <= 2} {incr pass} {
    set moved 0
    foreach name [dict keys $::speed_used] {
        if {[string match *_sdfh_* $name]} continue
        incr moved [speed_move_to_center $name]
    }
    puts "speed: move pass $pass, $moved used gates moved"
}

# Make every used gate at least LVT
# The spares were placed as RVT for low leakage, which a 1 GHz path cannot
# carry.
lassign [speed_slvt] slvt slvt_cap
foreach name [dict keys $::speed_used] {
    if {[string match *_sdfh_* $name]} continue
    if {[string match *_R [[[$block findInst $name] getMaster] getName]]} {
        speed_swap $name 0
    }
}

# Swap and size the rest of their paths
speed_fix_setup $needs $budget
foreach end [dict keys $needs] {
    puts [format "speed: %-48s %8.1f ps here, %8.1f needed" $end [speed_end_slack $end slow max] [dict get $needs $end]]
}
set nets [speed_place]
speed_report_worst after
speed_write $nets
