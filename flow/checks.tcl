# Design checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set faults {}

# Read the constraints again and keep every warning
# A pattern that matches nothing is only a warning when the flow reads the
# SDC, so it is caught here.
with_output_to_variable log {read_sdc $::env(FUNC_SDC)}
foreach line [split $log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend faults "constraints: $line"
    }
}

# Find endpoints without a constraint
# A scan input joins its chain only after the first placement, so an open SI
# pin is passed over until then.
with_output_to_variable log {check_setup -verbose -unconstrained_endpoints -no_clock}
set open_scan_inputs 0
foreach line [split $log "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning:* $pin]} {
        continue
    }
    set iterm [$block findITerm [regsub -all {[][]} $pin {\\&}]]
    if {[string match */SI $pin] && $iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr open_scan_inputs
        continue
    }
    lappend faults "timing: $pin is unconstrained"
}

# Check each macro's place
# There is no rule on the manufacturing grid, which in ASAP7 equals the
# database unit, nor on fixed macros: the power grid refuses a macro that is
# not fixed (PDN-0235), and the detailed placer's check stops one that
# placement has moved (DPL-0033).
set core [$block getCoreArea]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[lsearch -exact -integer $m4_tracks $middle] < 0} {
            lappend faults "macro: pin [[$iterm getMTerm] getName] of $name is off the M4 tracks"
            break
        }
    }
}

# Check that no two macros or their keep-outs overlap
set keepout [expr {round(2.0 * $dbu)}]
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] + 2 * $keepout && [$b xMin] < [$a xMax] + 2 * $keepout
            && [$a yMin] < [$b yMax] + 2 * $keepout && [$b yMin] < [$a yMax] + 2 * $keepout} {
            lappend faults "macro: [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap with their keep-outs"
        }
    }
}

# Check every supply pin
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Check that the grid reaches every macro's M4 supply pins
foreach net {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend vias [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set count 0
        foreach {x y} $vias {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr count
            }
        }
        if {!$count} {
            lappend faults "supply: no via reaches the $net pins of [$inst getName]"
        }
    }
}

foreach net {VDD VSS} {
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
        lappend faults "supply: $net has no block pin"
    }
    if {$placed} {
        with_output_to_variable log {check_power_grid -net $net}
        foreach line [split $log "\n"] {
            if {[regexp {WARNING|ERROR|nconnected} $line]} {
                lappend faults "supply: $line"
            }
        }
    }
}

# Stop the flow on any fault
foreach fault [lrange $faults 0 49] {
    puts "checks: $fault"
}
if {[llength $faults]} {
    error "checks: [llength $faults] faults"
}
puts "checks: constraints, endpoints, [llength $macros] macros and supplies clean ($open_scan_inputs scan inputs still open)"
