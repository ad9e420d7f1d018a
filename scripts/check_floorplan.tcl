# Floorplan and scan check

set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set placed_def [setting PLACED_DEF $repo/build/flow/hjt_slice_placed.def]
set synth_netlist [setting SYNTH_NETLIST $repo/build/flow/synth/hjt_slice.v]
set flow_config [setting FLOW_CONFIG $repo/flow/config.mk]
set interface_doc [setting INTERFACE_DOC $repo/doc/interface.rst]
set lef_files [setting LEF_FILES {}]

# Targets
# The outline is snapped to whole sites and rows, and the tap cells come on
# top of the area it was sized from, so utilization is held to within one
# point and the aspect ratio to within 1%.
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.014
set keepout 2.0
set chain_limit 1000
set lowest_layer M1
set highest_layer M7
set folded_order {0 1 3 2}

set passed 0
set failed 0
proc result {name ok figure} {
    if {$ok} {
        incr ::passed
        set verdict PASS
    } else {
        incr ::failed
        set verdict FAIL
    }
    puts [format "floorplan check: %-18s %-4s %s" $name $verdict $figure]
}
proc finish {} {
    puts "floorplan check: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# Every check below needs the placed design
set checks {utilization aspect outline keep-outs "cells in halos" "bank pairs" "bank columns" "bank row"
    "regfiles south" "pin edges" "south order" "scan flops" "scan stitching" "chain domains"
    "chain length" "axil chain" "routing settings" "signal layers"}
set missing {}
foreach file [concat [list $placed_def] $lef_files] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {![llength $lef_files]} {
    lappend missing "LEF_FILES (empty)"
}
if {[llength $missing]} {
    foreach name $checks {
        result $name 0 "input missing: [join $missing {, }]"
    }
    finish
}

# Read the placed design
puts "floorplan check: reading $placed_def"
foreach lef $lef_files {
    read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    expr {$value / $::dbu}
}
proc clean {name} {
    string map {\\ {}} $name
}

# Read the flow settings
set settings [dict create]
if {[file readable $flow_config]} {
    set stream [open $flow_config]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $stream
}

# Sort the instances
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
        if {[string match TAPCELL* [$master getName]]} {
            lappend taps $inst
        }
    }
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "floorplan check: core %.3f x %.3f um, %d macros, %d cells" $core_width $core_height [llength $macros] [llength $cells]]

# Utilization at the floorplan
# The placed design holds the buffers and sizes of placement, so the area is
# taken from the synthesized netlist that the floorplan was built from. Each
# flip-flop counts at its scan twin's area, as it does from the floorplan on,
# and the tap cells of the floorplan are added.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
if {![file readable $synth_netlist]} {
    result utilization 0 "input missing: $synth_netlist"
} else {
    set cell_area 0.0
    set macro_area 0.0
    set unknown {}
    set stream [open $synth_netlist]
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name]} {
            continue
        }
        if {[regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $name -> size suffix]} {
            set name SDFHx$size$suffix
        }
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            lappend unknown $name
            continue
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } else {
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }
    close $stream
    set tap_area 0.0
    foreach inst $taps {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
    set figure [format "%.2f%% (cells %.1f + taps %.1f + macros %.1f um2 of synthesis over %.0f um2 of core), target %.0f +/- %.1f" \
        $utilization $cell_area $tap_area $macro_area [expr {$core_width * $core_height}] $target_utilization $utilization_tolerance]
    if {[llength $unknown]} {
        result utilization 0 "[llength $unknown] netlist cells without LEF, such as [lindex $unknown 0]"
    } else {
        result utilization [expr {$cell_area > 0 && abs($utilization - $target_utilization) <= $utilization_tolerance}] $figure
    }
}

# Core aspect ratio, wider than tall
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "%.4f (%.3f / %.3f um), target %.1f +/- %.3f" $aspect $core_width $core_height $target_aspect $aspect_tolerance]

# Fixed outline
# The die and core are set in the flow settings from the frozen netlist, and
# the die is 1.4:1 like the core.
set outline_ok 1
set figure ""
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    if {![dict exists $settings $name]} {
        set outline_ok 0
        append figure "$name not set in the flow settings; "
        continue
    }
    set wanted [dict get $settings $name]
    set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach a $wanted b $found {
        if {$a eq "" || $b eq "" || abs($a - $b) > 0.0005} {
            set outline_ok 0
        }
    }
    append figure [format "%s %s (set %s); " [string tolower [string map {_AREA ""} $name]] \
        [join [lmap value $found {format %.3f $value}]] $wanted]
}
set die_aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($die_aspect - $target_aspect) > $aspect_tolerance} {
    set outline_ok 0
}
result outline $outline_ok [format "%sdie %.4f:1" $figure $die_aspect]

# Macro keep-outs
# Two halos may touch but not overlap, so macros stand at least two keep-outs apart.
set halo [expr {round($keepout * $dbu)}]
set closest ""
set crowded {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
        if {$gap < 2 * $halo} {
            lappend crowded "[clean [[lindex $macros $first] getName]] and [clean [[lindex $macros $second] getName]]"
        }
    }
}
if {[llength $macros] < 2} {
    result keep-outs 0 "[llength $macros] macros found"
} else {
    set figure [format "closest macros %.3f um apart, at least %.1f" [um $closest] [expr {2 * $keepout}]]
    if {[llength $crowded]} {
        append figure ", [llength $crowded] pairs too close: [lindex $crowded 0]"
    }
    result keep-outs [expr {![llength $crowded]}] $figure
}

# Standard cells inside a halo
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [clean [$inst getName]]]
}
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach area $halo_boxes {
        lassign $area hx0 hy0 hx1 hy1 macro
        if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
            lappend intruders "[clean [$inst getName]] in the halo of $macro"
        }
    }
}
set figure "[llength $intruders] of [llength $cells] cells inside a [format %.1f $keepout] um halo"
if {[llength $intruders]} {
    append figure ", such as [lindex $intruders 0]"
}
result "cells in halos" [expr {![llength $intruders]}] $figure

# Find the bank and output buffer macros
set banks [dict create]
set regfiles {}
foreach inst $macros {
    set name [clean [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {u_bank\[(\d+)\]} $name -> bank]} {
        dict lappend banks $bank $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend regfiles $inst
    }
}

# Tell which edge of a macro its signal pins lie on
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        return none
    }
    set middle [expr {$sum / $count}]
    if {$middle - [$box xMin] < 1.0 * $::dbu} {
        return west
    }
    if {[$box xMax] - $middle < 1.0 * $::dbu} {
        return east
    }
    return inside
}

# Bank pairs side by side, the west one mirrored, pins facing the channel
set pair_faults {}
set channels {}
set columns {}
dict for {bank insts} $banks {
    if {[llength $insts] != 2} {
        lappend pair_faults "bank $bank has [llength $insts] fakerams"
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    lappend columns [list $bank [$west_box xMin]]
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
        lappend pair_faults "bank $bank macros are not side by side"
    }
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend pair_faults "bank $bank is [$west getOrient] [$east getOrient] west to east, not MY R0"
    }
    if {[pin_edge $west] ne "east" || [pin_edge $east] ne "west"} {
        lappend pair_faults "bank $bank pins lie [pin_edge $west] and [pin_edge $east], not facing the channel"
    }
    lappend channels [format %.2f [um [expr {[$east_box xMin] - [$west_box xMax]}]]]
}
if {![dict size $banks]} {
    result "bank pairs" 0 "no bank fakeram found"
} else {
    set figure "[dict size $banks] banks, channels [join $channels { }] um"
    if {[llength $pair_faults]} {
        append figure ", [join $pair_faults {, }]"
    }
    result "bank pairs" [expr {![llength $pair_faults]}] $figure
}

# Bank columns west to east
# Four banks fold as 0, 1, 3, 2. For any count, no ring hop, the wrap
# included, may span more than two columns.
set order [lmap entry [lsort -integer -index 1 $columns] {lindex $entry 0}]
set count [llength $order]
set widest_hop 0
for {set bank 0} {$bank < $count} {incr bank} {
    set here [lsearch -exact $order $bank]
    set next [lsearch -exact $order [expr {($bank + 1) % $count}]]
    set widest_hop [expr {max($widest_hop, abs($next - $here))}]
}
if {$count == 4} {
    set ok [expr {$order eq $folded_order}]
    set expected "order $folded_order"
} else {
    set ok [expr {$count >= 3 && $widest_hop <= 2}]
    set expected "hops of at most 2 columns"
}
set column_setting [expr {[dict exists $settings BANK_COLUMNS] ? [dict get $settings BANK_COLUMNS] : "unset"}]
if {$count == 4 && $column_setting ne $folded_order} {
    set ok 0
}
result "bank columns" $ok "order [join $order { }] (setting BANK_COLUMNS $column_setting), widest ring hop $widest_hop columns, wanted $expected"

# Bank row along the north edge
set row_faults {}
set tops {}
dict for {bank insts} $banks {
    foreach inst $insts {
        set top [[$inst getBBox] yMax]
        lappend tops $top
        if {[$core yMax] - $top > $halo || $top > [$core yMax]} {
            lappend row_faults "[clean [$inst getName]] top [format %.3f [um $top]] um"
        }
    }
}
if {[llength $tops]} {
    set figure [format "macro tops %.3f to %.3f um under a core top of %.3f um" \
        [um [tcl::mathfunc::min {*}$tops]] [um [tcl::mathfunc::max {*}$tops]] [um [$core yMax]]]
} else {
    set figure "no bank fakeram found"
}
if {[llength $row_faults]} {
    append figure ", off the north edge: [join $row_faults {, }]"
}
result "bank row" [expr {[llength $tops] && ![llength $row_faults]}] $figure

# Output buffer macros in the south
set south_faults {}
foreach inst $regfiles {
    set bottom [[$inst getBBox] yMin]
    if {$bottom - [$core yMin] > $halo || $bottom < [$core yMin]} {
        lappend south_faults "[clean [$inst getName]] bottom [format %.3f [um $bottom]] um"
    }
}
set figure "[llength $regfiles] fakeregfiles within [format %.1f $keepout] um of the core bottom at [format %.3f [um [$core yMin]]] um"
if {[llength $south_faults]} {
    append figure ", off the south edge: [join $south_faults {, }]"
}
result "regfiles south" [expr {[llength $regfiles] == 2 && ![llength $south_faults]}] $figure

# Read the south edge order from the interface description
set south_order {}
set table_faults {}
if {[file readable $interface_doc]} {
    set stream [open $interface_doc]
    set lines [split [read $stream] "\n"]
    close $stream
    set start [lsearch -exact $lines "South edge order"]
    set rules 0
    if {$start >= 0} {
        foreach line [lrange $lines $start end] {
            if {[regexp {^=+(\s+=+)+\s*$} $line]} {
                if {[incr rules] == 3} {
                    break
                }
            } elseif {$rules == 2 && [string trim $line] ne ""} {
                if {[regexp {^\s*\d+\s+(\w+)\s+(\d+)\s*$} $line -> port width]} {
                    lappend south_order $port $width
                } else {
                    lappend table_faults "unread row '$line'"
                }
            }
        }
    }
    if {$rules < 3} {
        lappend table_faults "no South edge order table"
    }
} else {
    lappend table_faults "input missing: $interface_doc"
}
set south_bits {}
foreach {port width} $south_order {
    if {$width == 1} {
        lappend south_bits $port
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend south_bits "$port\[$bit\]"
        }
    }
}

# Find the die edge of every signal pin
set edges [dict create]
set pin_faults {}
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {![llength [$bterm getBPins]]} {
        lappend pin_faults "$name has no pin shape"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list west [expr {abs($x - [$die xMin])}] east [expr {abs([$die xMax] - $x)}] \
        south [expr {abs($y - [$die yMin])}] north [expr {abs([$die yMax] - $y)}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr edges $edge
    set wanted [expr {[regexp {^(build|probe|match)_} $name] ? "south" : "west"}]
    if {$edge ne $wanted} {
        lappend pin_faults "$name on the $edge edge"
    }
    if {$edge eq "south"} {
        lappend south_pins [list $name $x]
    }
}
set figure [join [lmap {edge number} $edges {list $number $edge}] {, }]
if {[llength $pin_faults]} {
    append figure ", [llength $pin_faults] misplaced: [join [lrange $pin_faults 0 4] {, }]"
}
result "pin edges" [expr {[dict size $edges] && ![llength $pin_faults]}] $figure

# South edge order, west to east
set seen [lmap entry [lsort -integer -index 1 $south_pins] {lindex $entry 0}]
if {[llength $table_faults]} {
    result "south order" 0 [join $table_faults {, }]
} elseif {$seen eq $south_bits} {
    result "south order" 1 "[llength $seen] pins in the order of the interface table"
} else {
    set index 0
    while {[lindex $seen $index] eq [lindex $south_bits $index]} {
        incr index
    }
    result "south order" 0 "[llength $seen] pins against [llength $south_bits] in the table, first difference at place [expr {$index + 1}]: [lindex $seen $index] where [lindex $south_bits $index] belongs"
}

# Flip-flops and latches
set flops {}
set plain {}
set latches 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        lappend flops $inst
        lappend plain $inst
    } elseif {[regexp {^(DHL|DLL)} $name]} {
        incr latches
    }
}
set figure "[expr {[llength $flops] - [llength $plain]}] of [llength $flops] flip-flops are SDFH, $latches latches"
if {[llength $plain]} {
    append figure ", such as [clean [[lindex $plain 0] getName]] ([[[lindex $plain 0] getMaster] getName])"
}
result "scan flops" [expr {[llength $flops] && ![llength $plain] && !$latches}] $figure

# Return the driver of a net and the cell input behind it
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}
proc passes {master} {
    regexp {^(BUF|INV|HB|CKINV|ICG)} [$master getName]
}

# Trace a clock pin back to its port through buffers and clock gates
set port_of_net [dict create]
proc clock_port {iterm} {
    set net [$iterm getNet]
    set path {}
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::port_of_net $net]} {
            set port [dict get $::port_of_net $net]
            break
        }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![passes [[$driver getInst] getMaster]]} {
            set port ""
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            set port ""
            break
        }
        set net [$input getNet]
    }
    if {![info exists port]} {
        set port ""
    }
    foreach step $path {
        dict set ::port_of_net $step $port
    }
    return $port
}

# Find the next scan inputs and scan outputs on a net, through buffers
proc chain_next {net} {
    set found {}
    set queue [list $net]
    for {set step 0} {$step < [llength $queue] && $step < 64} {incr step} {
        set net [lindex $queue $step]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Follow every chain from its scan input
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
set chain_count [llength $chains]
set on_chain [dict create]
set stitch_faults {}
set chain_info {}
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains [dict create]
    set end ""
    while {$net ne "NULL"} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            if {[llength $next] > 1} {
                lappend stitch_faults "chain $chain branches after $length flip-flops"
            } else {
                lappend stitch_faults "chain $chain stops after $length flip-flops"
            }
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[dict exists $on_chain $item]} {
            lappend stitch_faults "chain $chain runs into [clean [$item getName]] again"
            break
        }
        dict set on_chain $item $chain
        incr length
        dict incr domains [clock_port [$item findITerm CLK]]
        set output [$item findITerm QN]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend stitch_faults "chain $chain ends at $end"
    }
    lappend chain_info [list $chain $length $domains]
}
set stitched [dict size $on_chain]
set figure "$chain_count chains hold $stitched of [llength $flops] flip-flops"
if {[llength $stitch_faults]} {
    append figure ", [join [lrange $stitch_faults 0 4] {, }]"
}
result "scan stitching" [expr {$chain_count && $stitched == [llength $flops] && ![llength $stitch_faults]}] $figure

# Chain domains, lengths and the axil_clk chain
set mixed {}
set longest 0
set long_chains {}
set axil_faults {}
foreach entry $chain_info {
    lassign $entry chain length domains
    if {[dict size $domains] != 1} {
        lappend mixed "chain $chain ([join [lmap {port number} $domains {list $number on [expr {$port eq {} ? {no port} : $port}]}] {, }])"
    }
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} {
        lappend long_chains "$chain ($length)"
    }
    set wanted [expr {$chain == $chain_count - 1 ? "axil_clk" : "clk"}]
    if {[dict keys $domains] ne [list $wanted]} {
        lappend axil_faults "chain $chain on [join [dict keys $domains] { and }], not $wanted"
    }
}
set figure "[expr {$chain_count - [llength $mixed]}] of $chain_count chains in one clock domain"
if {[llength $mixed]} {
    append figure ", mixed: [join [lrange $mixed 0 2] {; }]"
}
result "chain domains" [expr {$chain_count && ![llength $mixed]}] $figure
set figure "longest chain $longest flip-flops, at most $chain_limit"
if {[llength $long_chains]} {
    append figure ", [llength $long_chains] over: [join [lrange $long_chains 0 7] {, }]"
}
result "chain length" [expr {$chain_count && $stitched && ![llength $long_chains]}] $figure
set figure "chain [expr {$chain_count - 1}] of SCAN_CHAINS = $chain_count on axil_clk, the others on clk"
if {[llength $axil_faults]} {
    append figure ", [join [lrange $axil_faults 0 2] {, }]"
}
result "axil chain" [expr {$chain_count && ![llength $axil_faults]}] $figure

# Routing layer settings
proc level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$name eq "" || $layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        return -1
    }
    return [$layer getRoutingLevel]
}
set lowest [level $lowest_layer]
set highest [level $highest_layer]
set layer_faults {}
set layer_values {}
set levels {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]
    set at [level $value]
    if {$at < $lowest || $at > $highest} {
        lappend layer_faults "$key '$value' outside $lowest_layer..$highest_layer"
    }
    lappend layer_values "$key [expr {$value eq {} ? {unset} : $value}]"
    lappend levels $at
}
if {[lindex $levels 0] > [lindex $levels 1]} {
    lappend layer_faults "MIN_ROUTING_LAYER above MAX_ROUTING_LAYER"
}
if {![file readable $flow_config]} {
    result "routing settings" 0 "input missing: $flow_config"
} else {
    set figure [join $layer_values {, }]
    if {[llength $layer_faults]} {
        append figure ", [join $layer_faults {, }]"
    }
    result "routing settings" [expr {![llength $layer_faults]}] $figure
}

# Signal wires and pins above the top routing layer
set decoder [odb::dbWireDecoder]
set wired 0
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr wired
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > $highest} {
            lappend high "[clean [$net getName]] on [$layer getName]"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                lappend high "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set figure "$wired routed signal nets, [llength $high] signal wires or pins above $highest_layer"
if {[llength $high]} {
    append figure ": [join [lrange $high 0 4] {, }]"
}
result "signal layers" [expr {![llength $high]}] $figure

finish
