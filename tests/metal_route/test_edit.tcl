# Test edit for the metal-only route

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(EDIT_INPUT_DEF)
set block [ord::get_db_block]
set changed {}

# Move a pin to another net
proc move_pin {inst_name pin net_name} {
    global block changed
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "test edit: new net $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend changed [$old getName]
    }
    $iterm connect $net
    lappend changed $net_name
    puts "test edit: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# Chain three spares of group 22 off a register-unit net
# The inverter takes u_csr._0017_, the NAND gate the inverter's output and the
# NOR gate the NAND gate's, and the NOR gate's output feeds nothing.
move_pin spare_g22_inv_0 A u_csr._0017_
move_pin spare_g22_inv_0 Y metal_dev_0
move_pin spare_g22_nand2_0 A metal_dev_0
move_pin spare_g22_nand2_0 Y metal_dev_1
move_pin spare_g22_nor2_0 A metal_dev_1
move_pin spare_g22_nor2_0 Y metal_dev_2

# Swap an input of a register-unit gate to a neighbouring net
move_pin u_csr._1408_ C2 u_csr._0050_

# Write the edited layout and the changed nets
write_def $::env(EDIT_OUTPUT_DEF)
set out [open $::env(EDIT_CHANGED_NETS) w]
foreach name [lsort -unique $changed] {
    puts $out $name
}
close $out
puts "test edit: [llength [lsort -unique $changed]] changed nets written to $::env(EDIT_CHANGED_NETS)"
