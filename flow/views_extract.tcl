# Parasitics of the routed block

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# Give the cuts their resistance
# The technology LEF has none for the vias, which the extraction would then
# take as shorts. The values are the -via ones of the platform's setRC.tcl, in
# kilohms there.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $rc_file]]
close $rc_file
if {[llength $cuts] == 0} {
    error "views: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line layer kilohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}
puts "views: [expr {[llength $cuts] / 3}] cut layers given a resistance"

# Extract with the platform's rules
# The kit has one set of rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "views: parasitics $::env(SPEF_FILE)"
