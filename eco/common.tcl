# ECO session set-up

# Read the database of the last round with its libraries and timing
# The parasitics are those that the sign-off extracted from the last round's
# layout, read for each corner. A round without them (round 0) times nothing.
# Each mode gets a scene for each corner. Those of func are named slow and
# fast, and those of another mode carry its name in front (shift_fast).
proc eco_read_design {{modes func}} {
    if {![info exists ::env(ECO_SLOW_SPEF)]} {
        define_corners slow fast
        foreach lib $::env(ECO_SLOW_LIBS) {
            read_liberty -corner slow $lib
        }
        foreach lib $::env(ECO_FAST_LIBS) {
            read_liberty -corner fast $lib
        }
        read_db $::env(ECO_INPUT)
        puts "eco: read $::env(ECO_INPUT)"
        return
    }
    foreach lib [concat $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(ECO_INPUT)
    puts "eco: read $::env(ECO_INPUT)"

    # Define the scenes before the constraints are read
    # The port budgets count from the mean clock arrival, which the
    # constraints measure on the scenes that exist when they are read.
    read_spef -name slow $::env(ECO_SLOW_SPEF)
    read_spef -name fast $::env(ECO_FAST_SPEF)
    foreach mode $modes {
        set_mode $mode
    }
    foreach mode $modes {
        set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
        define_scene ${prefix}slow -mode $mode -liberty $::env(ECO_SLOW_LIBS) -spef slow
        define_scene ${prefix}fast -mode $mode -liberty $::env(ECO_FAST_LIBS) -spef fast
    }

    # Read the constraints of each mode
    set ::CLK_PERIOD_PS $::env(ECO_PERIOD_PS)
    set ::clock_tree_built 1
    set files [dict create func ECO_SDC shift ECO_SHIFT_SDC]
    foreach mode $modes {
        read_sdc -mode $mode $::env([dict get $files $mode])
    }
    set_mode [lindex $modes 0]
    puts "eco: timing of [join $modes { and }] at a clk period of $::CLK_PERIOD_PS ps"
}

# Tell taps, fill and decap from the cells that the ECO counts
proc eco_counted {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

# List every counted cell with its master and place
proc eco_write_cells {file} {
    set out [open $file w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![eco_counted $master]} {
            continue
        }
        lassign [$inst getLocation] x y
        puts $out [join [list [$inst getName] [$master getName] $x $y [$inst getOrient]] \t]
        incr count
    }
    close $out
    puts "eco: $count counted cells listed in $file"
}

# Read such a list into a dictionary by instance name
proc eco_read_cells {file} {
    set cells [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set cells [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
    }
    close $in
    return $cells
}

# Count the cells added, resized and moved since the 820 MHz database
# A cell both resized and moved counts twice, as in the sign-off.
proc eco_touched_since_base {} {
    set base [eco_read_cells $::env(ECO_BASE_CELLS)]
    set touched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![eco_counted $master]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $base $name]} {
            incr touched
            continue
        }
        lassign [dict get $base $name] old_master x y orient
        if {[$master getName] ne $old_master} {
            incr touched
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            incr touched
        }
    }
    return $touched
}

# Write the round's database, DEF and netlist
# The netlist leaves out the cells without a timing view, as the flow's
# final netlist does.
proc eco_write_results {} {
    set dir $::env(ECO_OUTPUT)
    write_db $dir/hjt_slice.odb
    write_def $dir/hjt_slice.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock] && ![eco_counted $master]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $dir/hjt_slice.v
    eco_write_cells $dir/cells.tsv
    puts "eco: wrote $dir/hjt_slice.odb, .def and .v"
}

# Place the new and resized cells and leave every other cell where it stands
# The final stage leaves the rows full of fill and decap, so those cells are
# taken out beside each changed cell first and the gaps are filled again
# after legalization.
proc eco_place {names} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [ord::microns_to_dbu 3.0]
    set changed [dict create]
    foreach name $names {
        dict set changed $name 1
    }

    # Mark the room around each changed cell, row by row
    # The room reaches 3 um and one row beyond the cell, so that a buffer
    # put at a macro pin, inside the keep-out, still finds a row nearby.
    set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
    set rooms [dict create]
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        foreach y $row_ys {
            if {$y < [$box yMax] + $row_height && $y + $row_height > [$box yMin] - $row_height} {
                dict lappend rooms $y [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
            }
        }
    }

    # Take out the fill and decap there
    set spacer_masters {}
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            continue
        }
        if {[$master getName] ni $spacer_masters} {
            lappend spacer_masters [$master getName]
        }
        set box [$inst getBBox]
        if {![dict exists $rooms [$box yMin]]} {
            continue
        }
        foreach room [dict get $rooms [$box yMin]] {
            lassign $room x0 x1
            if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "eco: $removed fill and decap cells taken out beside [llength $names] changed cells"

    # Lock the rest and legalize
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Fill the gaps again
    filler_placement -prefix ECO_FILL_ $spacer_masters
    global_connect
}

# Route the nets whose pins were added or moved
# Their old wires are taken off, so that the router joins the moved pins
# afresh. Every other wire stays as it is.
proc eco_route {nets} {
    set block [ord::get_db_block]
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_OUTPUT)/route_drc.rpt -verbose 1
    puts "eco: [llength [lsort -unique $nets]] nets routed again"
}

# Check the routing rules on the whole block
proc eco_check_routes {} {
    drt::check_drc -output_file $::env(ECO_OUTPUT)/drc.rpt
}
