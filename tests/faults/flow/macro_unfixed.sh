# Deliberate test fault: a bank macro is left movable after the power grid
# expect: DPL-0033
# target: place
# The macro placer fixes every macro, and the power grid refuses one that is
# not fixed (PDN-0235), so the fault is planted in the placement stage's first
# hook. Global placement then moves the macro, and the detailed placer's own
# check stops the flow.

cat >> flow/scan_stitch.tcl <<'TCL'

# Release the west macro of bank 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_bank\[0\]\..*u_sram_lo} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
TCL
