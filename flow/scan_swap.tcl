# Scan flip-flops

# Swap every flip-flop for its scan twin
# The twin has two more pins, which swapMaster refuses, so each flip-flop is
# made again under its own name. SE goes to scan_en now and SI is joined when
# the chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
        continue
    }
    set twin [$db findMaster SDFHx$size$suffix]
    if {$twin eq "NULL"} {
        error "scan_swap: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    dict incr swapped [$twin getName]
}

# Report the swap and fail on a flip-flop without a twin
set total 0
dict for {cell count} $swapped {
    puts "scan_swap: $count x $cell"
    incr total $count
}
puts "scan_swap: $total flip-flops made scan flip-flops"
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] is still a plain flip-flop"
    }
}

# Open every clock gate in shift
# Gates that synthesis adds have SE tied low. Moving SE onto scan_en keeps
# the registers behind them on their chains while shifting.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr moved
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
}
puts "scan_swap: $moved clock gates moved onto scan_en"
