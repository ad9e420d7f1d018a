# Deliberate test fault: the keep-outs of the two register file macros overlap
# expect: checks: macro: [^ ]*u_rf_(lo|hi)[^ ]* and [^ ]*u_rf_(lo|hi)[^ ]* overlap with their keep-outs

cat >> flow/macros.tcl <<'TCL'

# Move the east register file to 3 um from the west one, inside their two keep-outs
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_rf_lo* [$inst getName]]} {
        set west $inst
    }
    if {[[$inst getMaster] isBlock] && [string match *u_rf_hi* [$inst getName]]} {
        set east $inst
    }
}
set gap [expr {3 * [$block getDbUnitsPerMicron]}]
$east setPlacementStatus PLACED
$east setLocation [expr {[[$west getBBox] xMax] + $gap}] [lindex [$west getLocation] 1]
$east setPlacementStatus FIRM
TCL
