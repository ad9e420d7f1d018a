# Deliberate test fault: the VDD pin of one register file macro is left unconnected
# expect: checks: supply: [^ ]*u_rf_lo[^ ]*/VDD is not on a POWER net

cat >> flow/pdn.tcl <<'TCL'

# Take the west register file off VDD after the global connection
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_rf_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
        [$inst findITerm VDD] disconnect
    }
}
TCL
