# ECO round 0: the 820 MHz database

source [file join [file dirname [info script]] common.tcl]

# Read the routed 820 MHz database
eco_read_design

# Count the standard cells that the 5% share is taken of
set counted 0
set left_out [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[eco_counted $master]} {
        incr counted
    } else {
        dict incr left_out [$master getType]
    }
}
puts "eco: $counted counted standard cells, left out: $left_out"

# Check the routing rules
eco_check_routes

# Write it through unchanged
# The sign-off's timing of this copy at 850 MHz decides which rounds run.
eco_write_results
