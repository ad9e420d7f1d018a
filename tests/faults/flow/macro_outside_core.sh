# Deliberate test fault: a register file macro reaches about 1 um below the core
# expect: checks: macro: [^ ]*u_rf_hi[^ ]* lies outside the core

cat >> flow/macros.tcl <<'TCL'

# Move the east register file 20 M4 pitches south, into the margin to the die
set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_rf_hi* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 20 * $pitch}]
        $inst setPlacementStatus FIRM
    }
}
TCL
