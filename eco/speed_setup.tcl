# 1 GHz round: Vt swaps and sizes on the failing setup ends

source [file join [file dirname [info script]] speed_edit.tcl]

eco_read_design {func shift}
set aim $::env(ECO_SETUP_MARGIN)
set budget [expr {$::env(ECO_TOUCH_LIMIT) - [eco_touched_since_base]}]

# Ends under the aim in the sign-off
set ends [dict create]
dict for {end slack} [speed_read_ends $::env(SPEED_SETUP_ENDS)] {
    if {$slack < $aim} {
        dict set ends $end $slack
    }
}
puts "speed: [dict size $ends] ends under the setup aim of $aim ps"
speed_report_worst before
set needs [speed_needs $ends $aim slow max]
speed_fix_setup $needs $budget
foreach end [dict keys $needs] {
    puts [format "speed: %-48s %8.1f ps here, %8.1f needed" $end [speed_end_slack $end slow max] [dict get $needs $end]]
}
set nets [speed_place]
speed_report_worst after
speed_write $nets
