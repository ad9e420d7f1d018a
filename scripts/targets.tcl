# Area, threshold and cell-count targets

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set def_file [setting TARGET_DEF ""]
set stage [setting TARGET_STAGE placed]
set checks [setting TARGET_CHECKS {slvt placed_cells}]
set lef_files [setting LEF_FILES {}]

# Limits
# The core is sized for 52% at the floorplan, and snapping it to whole sites
# and rows moves the figure by less than 0.1 points. Two points either way is
# about 920 um2, or 8% of the cell area, so a core that was not sized again
# after the netlist grew or shrank by that much fails.
set utilization_target 52.0
set utilization_window 2.0
set slvt_limit 32.0

# About 56,000 placed cells, held to 5% either way
# The count is of standard cells after detailed placement, taps and fill left
# out. Rebuilds of one netlist give the same count, but the 5,474 buffers that
# placement and its repair add change with any change to the floorplan, the
# placement settings or the constraints. The band lets them move by half,
# about 2,800 cells, and fails a netlist that grew or shrank by more.
set placed_target 56000
set placed_window 0.05

set passed 0
set failed 0
proc result {name ok figure} {
    if {$ok} {
        incr ::passed
        set verdict PASS
    } else {
        incr ::failed
        set verdict FAIL
    }
    puts [format "targets: %-12s %-9s %-4s %s" $name $::stage $verdict $figure]
}
proc finish {} {
    puts "targets: $::stage: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# Refuse a check this script does not know
set known {utilization slvt placed_cells}
foreach name $checks {
    if {$name ni $known} {
        result $name 0 "unknown check, expected one of: $known"
    }
}
set checks [lmap name $checks {if {$name ni $known} continue; set name}]

# Every check needs the DEF and the LEFs
set missing {}
if {$def_file eq "" || ![file readable $def_file]} {
    lappend missing [expr {$def_file eq "" ? "TARGET_DEF (empty)" : $def_file}]
}
if {![llength $lef_files]} {
    lappend missing "LEF_FILES (empty)"
}
foreach lef $lef_files {
    if {![file readable $lef]} {
        lappend missing $lef
    }
}
if {[llength $missing]} {
    foreach name $checks {
        result $name 0 "input missing: [join $missing {, }]"
    }
    finish
}

# Read the design
puts "targets: reading $def_file"
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort the instances
# Taps, fill, decap and other cells with no logic function are left out of
# every count. ASAP7 gives taps CLASS CORE WELLTAP and fill and decap CLASS
# CORE SPACER, and the names are matched too in case a LEF gives another class.
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
        ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
proc area_of {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set macros 0
set macro_area 0.0
set cells 0
set cell_area 0.0
set physical 0
set physical_area 0.0
set slvt 0
set slvt_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_of $master]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[physical_only $master]} {
        incr physical
        set physical_area [expr {$physical_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
            set slvt_area [expr {$slvt_area + $area}]
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
puts [format "targets: core %.3f x %.3f um, %d macros, %d standard cells, %d taps, fill and decap" \
    $core_width $core_height $macros $cells $physical]

# Utilization at the floorplan
if {"utilization" in $checks} {
    if {$core_area <= 0 || !$cells} {
        result utilization 0 "no core area or no standard cells in $def_file"
    } else {
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        set with_taps [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]
        set low [expr {$utilization_target - $utilization_window}]
        set high [expr {$utilization_target + $utilization_window}]
        result utilization [expr {$utilization >= $low && $utilization <= $high}] \
            [format "%.3f%% (cells %.1f + macros %.1f um2 over %.1f um2 of core), limit %.1f to %.1f%%; %.3f%% with %.1f um2 of taps" \
                $utilization $cell_area $macro_area $core_area $low $high $with_taps $physical_area]
    }
}

# Share of SLVT cells
if {"slvt" in $checks} {
    if {!$cells} {
        result slvt 0 "no standard cells in $def_file"
    } else {
        set share [expr {100.0 * $slvt / $cells}]
        set area_share [expr {100.0 * $slvt_area / $cell_area}]
        result slvt [expr {$share <= $slvt_limit}] \
            [format "%.3f%% of cells (%d of %d), limit %.1f%%; %.3f%% of cell area (%.1f of %.1f um2)" \
                $share $slvt $cells $slvt_limit $area_share $slvt_area $cell_area]
    }
}

# Placed standard cells
if {"placed_cells" in $checks} {
    set low [expr {round($placed_target * (1.0 - $placed_window))}]
    set high [expr {round($placed_target * (1.0 + $placed_window))}]
    set figure [format "%d cells, limit %d to %d (%d +/- %.0f%%); %d taps, fill and decap left out" \
        $cells $low $high $placed_target [expr {100 * $placed_window}] $physical]
    if {$unplaced} {
        append figure ", $unplaced cells not placed"
    }
    result placed_cells [expr {$cells >= $low && $cells <= $high && !$unplaced}] $figure
}

finish
