# Deliberate test fault: a bank macro is left movable
# expect: PSM-0069
# The flow's macro placer then moves and locks that macro and places every
# cell, so the rule on unfixed macros never fires. check_power_grid, which
# now runs on unlegalized cells, stops the design checks with its own error.

cat >> flow/macros.tcl <<'TCL'

# Release the west macro of bank 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_bank\[0\]\..*u_sram_lo} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
TCL
