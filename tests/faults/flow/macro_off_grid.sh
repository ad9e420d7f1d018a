# Deliberate test fault: a register file macro placed one database unit off its grid
# expect: checks: macro: pin [^ ]+ of [^ ]*u_rf_hi[^ ]* is off the M4 tracks

cat >> flow/macros.tcl <<'TCL'

# Move the east register file one database unit north and west
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_rf_hi* [$inst getName]] && [[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 1}] [expr {$y + 1}]
        $inst setPlacementStatus FIRM
    }
}
TCL
