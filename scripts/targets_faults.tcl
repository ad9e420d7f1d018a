# Bad copies of a layout for the target checks

# Each fault writes two copies, one just inside the limit of its check and
# one just outside, so that the limit itself is tried and not only a gross
# fault. The limits repeat those of targets.tcl on purpose, so that a change
# to one without the other fails the selftest.
set source_def $::env(SOURCE_DEF)
set fault $::env(FAULT)
set out_dir $::env(OUT_DIR)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $source_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
proc area_of {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc logic_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![physical_only $master]} {
            lappend found $inst
        }
    }
    return $found
}
proc filled_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![physical_only $master]} {
            set area [expr {$area + [area_of $master]}]
        }
    }
    return $area
}
proc core_area {} {
    set core [$::block getCoreArea]
    expr {[$core dx] / $::dbu * [$core dy] / $::dbu}
}
proc row_area {{skip ""}} {
    set boxes [lmap row [$::block getRows] {
        if {[[$row getBBox] yMin] == $skip} continue
        $row getBBox
    }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    expr {($x1 - $x0) / $::dbu * ($y1 - $y0) / $::dbu}
}
proc save {name note} {
    set file [file join $::out_dir $::fault.$name.def]
    write_def $file
    puts "faults: $::fault $name copy: $note"
}

switch $fault {
    slvt {
        # Swap cells to their SLVT twins up to 32% of the cells, then one more
        set cells [logic_cells]
        set total [llength $cells]
        set allowed [expr {int(floor(0.32 * $total))}]
        set slvt 0
        set others {}
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {[string match *_SL $name]} {
                incr slvt
            } elseif {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
                set twin [$db findMaster ${stem}SL]
                if {$twin ne "NULL"} {
                    lappend others [list $inst $twin]
                }
            }
        }
        if {$slvt > $allowed || [llength $others] <= $allowed - $slvt} {
            error "faults: $slvt SLVT cells and [llength $others] twins can't make $allowed of $total"
        }
        foreach pair [lrange $others 0 [expr {$allowed - $slvt - 1}]] {
            lassign $pair inst twin
            $inst swapMaster $twin
        }
        save pass "$allowed SLVT of $total cells"
        lassign [lindex $others [expr {$allowed - $slvt}]] inst twin
        $inst swapMaster $twin
        save fail "[expr {$allowed + 1}] SLVT of $total cells"
    }
    cells_high - cells_low {
        # Add buffers or remove cells up to the edge of the window, then one more
        set edge [expr {$fault eq "cells_high" ? 58800 : 53200}]
        set cells [logic_cells]
        set count [llength $cells]
        set buffer [$db findMaster BUFx2_ASAP7_75t_R]
        set corner [$block getCoreArea]
        set added 0
        proc add_buffer {} {
            set inst [odb::dbInst_create $::block $::buffer fault_extra_[incr ::added]]
            $inst setLocation [$::corner xMin] [$::corner yMin]
            $inst setPlacementStatus PLACED
        }
        set start $count
        set surplus [expr {$count - $edge}]
        for {} {$count < $edge} {incr count} {
            add_buffer
        }
        foreach inst [lrange $cells 0 [expr {$surplus - 1}]] {
            odb::dbInst_destroy $inst
            incr count -1
        }
        save pass "$count cells from $start"
        if {$fault eq "cells_high"} {
            add_buffer
            incr count
        } else {
            odb::dbInst_destroy [lindex [logic_cells] 0]
            incr count -1
        }
        save fail "$count cells from $start"
    }
    core_high {
        # Take rows off the top of the core until the cells fill over 54% of it
        # Rows at one height go together, because a DEF core is the bounding
        # box of its rows. The database keeps its own core until written.
        set area [filled_area]
        set start [expr {100.0 * $area / [core_area]}]
        set heights [lsort -integer -decreasing -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
        set removed 0
        foreach height $heights {
            set group [lmap row [$block getRows] {if {[[$row getBBox] yMin] != $height} continue; set row}]
            set last [expr {100.0 * $area / [row_area $height] > 54.0}]
            if {$last} {
                save pass [format "%.3f%% utilization from %.3f%%, %d rows removed" [expr {100.0 * $area / [row_area]}] $start $removed]
            }
            foreach row $group {
                odb::dbRow_destroy $row
                incr removed
            }
            if {$last} {
                save fail [format "%.3f%% utilization from %.3f%%, %d rows removed" [expr {100.0 * $area / [row_area]}] $start $removed]
                break
            }
        }
        if {!$last} {
            error "faults: no rows left to take before 54%"
        }
    }
    core_low {
        # Remove cells until the cells and macros fill under 50% of the core
        set area [filled_area]
        set core [core_area]
        set start [expr {100.0 * $area / $core}]
        set cells [logic_cells]
        set removed 0
        while {$removed < [llength $cells] && 100.0 * ($area - [area_of [[lindex $cells $removed] getMaster]]) / $core >= 50.0} {
            set area [expr {$area - [area_of [[lindex $cells $removed] getMaster]]}]
            incr removed
        }
        foreach inst [lrange $cells 0 [expr {$removed - 1}]] {
            odb::dbInst_destroy $inst
        }
        save pass [format "%.4f%% utilization from %.4f%%, %d cells removed" [expr {100.0 * [filled_area] / $core}] $start $removed]
        odb::dbInst_destroy [lindex $cells $removed]
        save fail [format "%.4f%% utilization from %.4f%%, %d cells removed" [expr {100.0 * [filled_area] / $core}] $start [incr removed]]
    }
    default {
        error "faults: unknown fault $fault"
    }
}
