# Hold round self-test: planted scan link

source [file join [file dirname [info script]] common.tcl]

eco_read_design
global_route -start_incremental
set block [ord::get_db_block]

# Trace the buffers between each scan input and the flip-flop before it
# Only links whose buffers drive nothing else are taken, so that no
# functional path loses a cell.
proc scan_link {inst} {
    set net [[$inst findITerm SI] getNet]
    set buffers {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getType] eq "CORE" && [$cell findITerm QN] ne "NULL"} {
            return [list $buffers $net]
        }
        if {[llength [$net getITerms]] != 2 || [$cell findITerm A] eq "NULL" || [llength [$cell getITerms]] > 4} {
            return {}
        }
        lappend buffers $cell
        set net [[$cell findITerm A] getNet]
    }
    return {}
}

# Pick the link with the most buffers
# A tie goes to the name that sorts first, so that the pick does not depend
# on the order of the database.
set chosen ""
set most 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
        continue
    }
    set link [scan_link $inst]
    set count [llength [lindex $link 0]]
    if {$count > $most || ($count == $most && $count > 0 && [$inst getName] < [$chosen getName])} {
        set most $count
        set chosen $inst
        lassign $link buffers source_net
    }
}
if {$chosen eq ""} {
    puts "eco: no scan link with a buffer found"
    exit 1
}
set buffer_names [lmap cell $buffers {$cell getName}]
puts "eco: plant on [$chosen getName]/SI, [llength $buffers] buffers from [$source_net getName]: $buffer_names"

# Join the scan input straight to the flip-flop before it
set inner_nets [lmap cell $buffers {[$cell findITerm Y] getNet}]
set si [$chosen findITerm SI]
odb::dbITerm_disconnect $si
foreach cell $buffers {
    odb::dbInst_destroy $cell
}
foreach net $inner_nets {
    odb::dbNet_destroy $net
}
$si connect $source_net

# Fill the gaps and route the joined net again
set spacer_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $spacer_masters} {
        lappend spacer_masters [$master getName]
    }
}
filler_placement -prefix ECO_FILL_ $spacer_masters
global_connect
eco_route [list [$source_net getName]]
eco_check_routes

# Write the plant as a round
set out [open $::env(ECO_OUTPUT)/plant.txt w]
puts $out [list [$chosen getName]/SI [$source_net getName] $buffer_names]
close $out
eco_write_results
