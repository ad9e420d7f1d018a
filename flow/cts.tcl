# Clock tree follow-up

set block [ord::get_db_block]

# Read the constraints against the built trees
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk slow]

# Read the late arrival of a rising clk edge at a pin at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
    if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "cts: no rising clk arrival at $pin"
    }
    return $late
}

# Walk the ungated part of the clk tree
# Clock gates and registers end the walk. A net is a place for a macro only if
# it carries the true clock and its driver is strong (x10 and up), because a
# weak one loses its slew once a long branch is added.
set candidates {}
set visited {}
set queue [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x(\d+)} $master -> kind strength] || [dict exists $visited [$inst getName]]} {
            continue
        }
        dict set visited [$inst getName] 1
        set phase [expr {$kind eq "INV" ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            lappend queue [list [$output getNet] $phase]
            if {!$phase && $strength >= 10} {
                set points {}
                foreach member [[$output getNet] getITerms] {
                    lappend points [lrange [$member getAvgXY] 1 2]
                }
                lappend candidates [list [$output getNet] [clock_arrival [$inst getName]/[[$output getMTerm] getName]] $points]
            }
        }
    }
}
puts "cts: [llength $candidates] strong nets in the ungated clk tree, mean register latency [format %.1f $core_latency] ps"

# Hang each macro on a buffer of its own
# The buffer stands by the macro's clock pins and is driven from the tree net
# whose arrival, plus the buffer and the new branch, comes nearest to the mean
# register latency. Each micron of branch is counted as 0.1 ps.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {inst_name pin_names} $::macro_clock_pins {
    set macro [$block findInst $inst_name]
    set x 0
    set y 0
    foreach pin_name $pin_names {
        lassign [[$macro findITerm $pin_name] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pin_names]}]
    set y [expr {$y / [llength $pin_names]}]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net arrival points
        set distance {}
        foreach point $points {
            lassign $point px py
            lappend distance [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
        }
        set distance [tcl::mathfunc::min {*}$distance]
        set estimate [expr {$arrival + 45.0 + 0.1 * $distance}]
        set cost [expr {abs($estimate - $core_latency)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
            set best_estimate $estimate
        }
    }
    set copy [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $best
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach pin_name $pin_names {
        [$macro findITerm $pin_name] connect $net
    }
    puts [format "cts: %s on clkbuf_macro_%d from %s, %.1f um, about %.1f ps" $inst_name $index \
        [$best getName] $best_distance $best_estimate]
    incr index
}
global_connect
estimate_parasitics -placement

# Delay the axil_clk tree to the clk tree
# The two clocks enter on their own ports, and the axil_clk tree is far
# shorter. Buffers between its port and its tree bring its mean insertion
# delay at the slow corner to within half a buffer of clk's, so that the
# crossings see the same edge on both sides.
set balance_cell [lindex [get_lib_cells */$::env(CTS_BALANCE_CELL)] 0]
set axil_latency [mean_clock_arrival axil_clk slow]
puts [format "cts: mean latency at slow, clk %.1f ps, axil_clk %.1f ps" $core_latency $axil_latency]
set step 0.0
set delay_cells 0
while {$core_latency - $axil_latency > $step / 2.0 && $delay_cells < 40} {
    set root [[$block findBTerm axil_clk] getNet]
    set cell [insert_buffer -net [$root getName] -buffer_cell $balance_cell \
        -buffer_name axil_clk_delay -net_name axil_clk_delay]
    set_dont_touch $cell
    incr delay_cells
    estimate_parasitics -placement
    set previous $axil_latency
    set axil_latency [mean_clock_arrival axil_clk slow]
    set step [expr {$axil_latency - $previous}]
    puts [format "cts: %d delay cells, axil_clk %.1f ps, last cell %.1f ps" $delay_cells $axil_latency $step]
}

# Read the port delays again from the balanced trees
source $::env(FUNC_SDC)

# Free scan_en for repair
# The functional constraints hold scan_en at 0, which would leave the shift
# paths (QN to SI) without hold repair. Sign-off times both modes.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees and the slack
foreach corner {slow fast} {
    puts [format "cts: mean latency at %s, clk %.1f ps, axil_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axil_clk $corner]]
}
report_worst_slack -max
report_worst_slack -min
