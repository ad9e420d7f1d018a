# ECO round 1: setup at the slow corner

source [file join [file dirname [info script]] common.tcl]

eco_read_design
global_route -start_incremental

# Set the aim, the cell budget and the SLVT cap
set setup_margin $::env(ECO_SETUP_MARGIN)
set budget [expr {$::env(ECO_TOUCH_LIMIT) - [eco_touched_since_base]}]
set counted 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_counted [$inst getMaster]]} {
        incr counted
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
}
set slvt_limit [expr {int($::env(ECO_SLVT_SHARE) * $counted)}]
puts "eco: setup aim +$setup_margin ps at the slow corner, $budget cells left to touch, $slvt of $slvt_limit SLVT cells"

# Gather the logic cells on the worst path to each failing end
# The path is cut at its start point, so that the clock tree, the launching
# register and the capturing one stay as they are.
proc failing_path_cells {margin} {
    set cells [dict create]
    set ends [find_timing_paths -scenes slow -path_delay max -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set miss [expr {$margin - [get_property $end slack]}]
        foreach pin [lrange [[$end path] pins] 1 end] {
            if {[get_full_name $pin] eq $start} {
                break
            }
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst is_sequential] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
                continue
            }
            dict incr cells [get_full_name $inst] [expr {int(ceil($miss))}]
        }
    }
    puts "eco: [llength $ends] ends under the setup aim, [dict size $cells] logic cells on their paths"
    return $cells
}

# Name the same cell in another flavour or drive, if the kit has it
proc kit_cell {family drive flavour} {
    set found [get_lib_cells -quiet */${family}x${drive}_ASAP7_75t_$flavour]
    if {[llength $found] == 0} {
        return ""
    }
    return [lindex $found 0]
}

# Order cells by the miss that they lie on, worst first
proc by_miss {cells} {
    lmap pair [lsort -integer -decreasing -index 1 [lmap {name miss} $cells {list $name $miss}]] {lindex $pair 0}
}

set touched [dict create]

# Swap cells on failing paths to a faster flavour
# A swap keeps the footprint and pins, so it needs no placement or routing.
# RVT goes to LVT first, and a cell goes to SLVT only on a later pass.
for {set pass 1} {$pass <= 2} {incr pass} {
    set cells [failing_path_cells $setup_margin]
    set swapped 0
    foreach name [by_miss $cells] {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(.+)x([0-9]+f?)_ASAP7_75t_(R|L)$} $master -> family drive flavour]} {
            continue
        }
        set faster [dict get {R L L SL} $flavour]
        if {$faster eq "SL" && $slvt >= $slvt_limit} {
            continue
        }
        if {![dict exists $touched $name] && [dict size $touched] >= $budget} {
            break
        }
        set cell [kit_cell $family $drive $faster]
        if {$cell eq ""} {
            continue
        }
        replace_cell [get_cells $name] $cell
        dict set touched $name 1
        incr swapped
        if {$faster eq "SL"} {
            incr slvt
        }
    }
    puts "eco: pass $pass, $swapped cells swapped to a faster flavour"
    if {$swapped == 0} {
        break
    }
}

# Size up what the swaps left short
# A larger cell loads its driver more, so each size is kept only where it
# shrinks the shortfall of the failing ends. A larger cell is also wider, so
# the kept ones are placed and routed again.
proc shortfall {margin} {
    set total 0.0
    foreach end [find_timing_paths -scenes slow -path_delay max -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + $margin - [get_property $end slack]}]
    }
    return $total
}

set resized {}
set nets {}
set before [shortfall $setup_margin]
foreach name [by_miss [failing_path_cells $setup_margin]] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive suffix flavour]} {
        continue
    }
    if {![dict exists $touched $name] && [dict size $touched] >= $budget} {
        break
    }
    set cell ""
    foreach larger [list [expr {$drive + 1}] [expr {2 * $drive}]] {
        set cell [kit_cell $family $larger$suffix $flavour]
        if {$cell ne ""} {
            break
        }
    }
    if {$cell eq ""} {
        continue
    }
    replace_cell [get_cells $name] $cell
    set after [shortfall $setup_margin]
    if {$after >= $before} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        continue
    }
    set before $after
    dict set touched $name 1
    lappend resized $name
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend nets [get_full_name $net]
        }
    }
}
puts "eco: [llength $resized] cells sized up, [format %.1f $before] ps short of the aim in all"

# Place and route the sized cells
if {[llength $resized] > 0} {
    eco_place $resized
    eco_route $nets
}
eco_check_routes

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_write_results
