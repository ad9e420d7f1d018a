# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set keepout 2.0

# Find the bank macros and the output buffer macros
set bank_macros [dict create]
set regfiles [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            if {![regexp {u_bank\[(\d+)\].*u_sram_(lo|hi)} $name -> bank half]} {
                error "macros: $name is no bank macro"
            }
            dict set bank_macros $bank $half $inst
        }
        fakeregfile_128x64 {
            if {![regexp {u_out_buffer.*u_rf_(lo|hi)} $name -> half]} {
                error "macros: $name is no output buffer macro"
            }
            dict set regfiles $half $inst
        }
    }
}
set banks [dict size $bank_macros]

# Check the column order against the banks
set columns $::env(BANK_COLUMNS)
if {[lsort -integer $columns] ne [lsort -integer [dict keys $bank_macros]]} {
    error "macros: BANK_COLUMNS ($columns) does not name the banks [lsort -integer [dict keys $bank_macros]] once each"
}

# Size the channel between the two macros of a bank
# The channel takes the bank logic at the placement density, up to what the
# core width leaves once every macro has its keep-out. Logic that does not fit
# is placed south of the macros.
set sample [dict get $bank_macros [lindex $columns 0] lo]
set macro_width [expr {double([[$sample getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$sample getMaster] getHeight]) / $dbu}]
set bank_area 0.0
foreach inst [$block getInsts] {
    if {[string match {u_bank\[*} [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set bank_area [expr {$bank_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set bank_area [expr {$bank_area / $banks}]
set wanted [expr {$bank_area / ($::env(PLACE_DENSITY) * $macro_height) + 2 * $keepout}]
set widest [expr {($core_ux - $core_lx) / $banks - 2 * $macro_width - 2 * $keepout}]
set channel [expr {min($wanted, $widest)}]
if {$channel < 2 * $keepout + 2.0} {
    error [format "macros: a channel of %.1f um leaves no rows between the macros" $channel]
}
puts [format "macros: %.0f um2 of logic per bank wants a %.1f um channel, %.1f um used" $bank_area $wanted $channel]

# Place the banks along the north edge
# The west macro is mirrored so that both pin edges face the channel.
# Their pins lie on the M4 tracks when the origin is on the track pitch, so
# the row is snapped down to it to stay inside the core.
set pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set unit [expr {2 * $macro_width + $channel}]
set gap [expr {($core_ux - $core_lx - $banks * $unit) / $banks}]
set y [expr {floor(($core_uy - $macro_height) / $pitch) * $pitch}]
set x [expr {$core_lx + $gap / 2}]
foreach bank $columns {
    place_macro -macro_name [[dict get $bank_macros $bank lo] getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [[dict get $bank_macros $bank hi] getName] \
        -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
    puts [format "macros: bank %d at x %.2f um" $bank $x]
    set x [expr {$x + $unit + $gap}]
}

# Place the output buffer in the south-east corner, under the match pins
# Its two macros face each other across a channel, as in a bank.
set sample [dict get $regfiles lo]
set rf_width [expr {double([[$sample getMaster] getWidth]) / $dbu}]
set rf_channel 10.0

set x [expr {$core_ux - 2 * $rf_width - $rf_channel}]
place_macro -macro_name [[dict get $regfiles lo] getName] -location [list $x $core_ly] -orientation MY
place_macro -macro_name [[dict get $regfiles hi] getName] \
    -location [list [expr {$x + $rf_width + $rf_channel}] $core_ly] -orientation R0

# Move each register file west onto the track offsets of run grid-1
# The signal pins are 24 nm wide on the macro's edge, and the M4 supply pins
# end 48 nm from it. Where the router reaches a pin depends on the offset of
# that edge from the M3 and M5 tracks, which repeat every 0.144 um. At other
# offsets its pin access ran into the ends of the supply pins and detailed
# routing left over 300 violations at one macro (runs grid-2 and grid-3). The
# edges of run grid-1, which routed clean, lay 0 (west macro, mirrored) and
# 0.064 um (east macro) past a multiple of 0.144 um from the die origin.
set period [expr {round(0.144 * $dbu)}]
dict for {half inst} $regfiles {
    set wanted [expr {round(($half eq "lo" ? 0.0 : 0.064) * $dbu)}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    set box [$inst getBBox]
    set edge [expr {[[$iterm getBBox] xMax] == [$box xMax] ? [$box xMax] : [$box xMin]}]
    set shift [expr {(($edge - $wanted) % $period + $period) % $period}]
    lassign [$inst getLocation] inst_x inst_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$inst_x - $shift}] $inst_y
    puts [format "macros: %s moved %.3f um west, pin edge at %.3f um" [$inst getName] \
        [expr {double($shift) / $dbu}] [expr {double($edge - $shift) / $dbu}]]
}

# Fix every macro where it stands
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
