# Deliberate test fault: the two register file macros overlap
# expect: PDN-0233
# The power grid generator stops on the overlap before the design checks run.

cat >> flow/macros.tcl <<'TCL'

# Move the east register file onto the west one, 1 um to its east
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_rf_lo* [$inst getName]]} {
        set west $inst
    }
    if {[[$inst getMaster] isBlock] && [string match *u_rf_hi* [$inst getName]]} {
        set east $inst
    }
}
lassign [$west getLocation] x y
$east setPlacementStatus PLACED
$east setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
$east setPlacementStatus FIRM
TCL
