# Abstract and netlist of the routed block

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# Write the abstract
# Obstructions follow the block's own shapes, so the top can run M8 and M9
# straps between the supply pins and drop vias onto the M8 pins.
write_abstract_lef $::env(LEF_FILE)
puts "views: abstract $::env(LEF_FILE)"

# Find the physical-only masters
# Fill, tap and decap cells have supply pins alone.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
}

# Write the netlist without them
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "views: netlist $::env(NETLIST_FILE) without [llength $physical] physical-only masters"
