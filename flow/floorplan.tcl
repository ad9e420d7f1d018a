# Core outline check

# The die and core are fixed in flow/config.mk (DIE_AREA, CORE_AREA) from the
# frozen netlist, so that a change in synthesis never moves the outline, the
# pins or the abstract. Their derivation is given in the specification. This
# step only checks that the netlist still fills the fixed core within its band:
#
#   area   = standard cells + macros, each flip-flop at the area of its scan twin
#   filled = area / core, 52% for the frozen netlist, at least 50% and at most 54%

set lowest 0.50
set highest 0.54

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFHx$size$suffix]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Hold the netlist to the fixed core
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
set filled [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: fixed core %.3f x %.3f um, %.1f%% filled, band %.0f%% to %.0f%%" $width $height \
    [expr {100.0 * $filled}] [expr {100.0 * $lowest}] [expr {100.0 * $highest}]]
if {$filled < $lowest || $filled > $highest} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed core, outside %.0f%% to %.0f%%" \
        [expr {100.0 * $filled}] [expr {100.0 * $lowest}] [expr {100.0 * $highest}]]
}
