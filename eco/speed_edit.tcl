# Edits of the 1 GHz timing ECO

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set ::speed_touched [dict create]
set ::speed_nets {}

# Read the used spares of revision 1.3 with their functions
proc speed_used_spares {} {
    set used [dict create]
    foreach line [read_list $::env(SPEED_USED_SPARES)] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        dict set used [lindex $line 0] [lindex $line 2]
    }
    if {[dict size $used] == 0} {
        error "speed: no used spares in $::env(SPEED_USED_SPARES)"
    }
    return $used
}
set ::speed_used [speed_used_spares]

# Nets of the clock trees: every net that reaches a clock pin
# A net driven by a clock buffer, or with a register's clock pin or a macro's
# clock on it, belongs to a tree.
proc speed_clock_nets {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            dict set nets [$net getName] 1
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]] || [string match *_clk_delay* [$inst getName]]} {
                dict set nets [$net getName] 1
                break
            }
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
                dict set nets [$net getName] 1
                break
            }
        }
    }
    foreach port {clk axil_clk} {
        dict set nets $port 1
    }
    return $nets
}

# Tell a hold buffer of the flow or of an earlier ECO
proc speed_is_hold_buffer {name} {
    regexp {^hold\d+$|_hold\d*$|_hold_} $name
}

# Tell the cells that no round may change
# Registers, the clock trees, macros, ties, hold buffers, free spares and
# cells marked dont_touch stay as they are. The used spare gates are logic.
proc speed_may_change {inst} {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || ![eco_counted $master] || [$inst isDoNotTouch]} {
        return 0
    }
    if {[string match spare_* $name] && ![dict exists $::speed_used $name]} {
        return 0
    }
    if {[string match spare_*_sdfh_* $name]} {
        return 0
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq "" || [get_property [lindex $cell 0] is_sequential]} {
        return 0
    }
    if {[regexp {^(TIE|DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        return 0
    }
    if {[string match clkbuf* $name] || [string match *clk_delay* $name] || [speed_is_hold_buffer $name]} {
        return 0
    }
    return 1
}

# Note a change of a cell by kind: swapped, sized, moved or added
proc speed_note {name kind} {
    dict lappend ::speed_touched $name $kind
}

# Split a cell name into family, drive and flavour
proc speed_cell_parts {master} {
    if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive flavour]} {
        return {}
    }
    list $family $drive $flavour
}

proc speed_lib_cell {family drive flavour} {
    set found [get_lib_cells -quiet */${family}x${drive}_ASAP7_75t_$flavour]
    if {[llength $found] == 0} {
        return ""
    }
    return [lindex $found 0]
}

# Count the SLVT cells and the cap of the share
proc speed_slvt {} {
    set counted 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_counted [$inst getMaster]]} {
            incr counted
            if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
                incr slvt
            }
        }
    }
    list $slvt [expr {int($::env(ECO_SLVT_SHARE) * $counted)}] $counted
}

# Read the sign-off's slack of the ends under an aim
# The file holds END SLACK_NS a line, the worst of both modes, from the
# sign-off of the round before.
proc speed_read_ends {file} {
    set ends [dict create]
    foreach line [read_list $file] {
        if {[string trim $line] eq ""} continue
        lassign $line end slack
        dict set ends $end [expr {$slack * 1000.0}]
    }
    return $ends
}

# Find the pin or port of an end as the sign-off names it
# Brackets in a name are matched as they stand.
proc speed_pin {end} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $end]]
    }
    if {$pin eq ""} {
        error "speed: no pin or port $end"
    }
    return $pin
}

# Worst slack of one end in this session, in ps
proc speed_end_slack {end scenes side} {
    set pin [speed_pin $end]
    set paths [find_timing_paths -to $pin -scenes $scenes -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

# Gap between this session and the sign-off on the given ends
# The aim of a round is raised by it where this session reads more hopefully.
proc speed_gap {ends scenes side} {
    set gap 0.0
    dict for {end signoff} $ends {
        set own [speed_end_slack $end $scenes $side]
        if {$own eq ""} continue
        set gap [expr {max($gap, $own - $signoff)}]
    }
    return $gap
}

# Cells on the worst path to an end that a round may change
proc speed_path_cells {end scenes side} {
    set pin [speed_pin $end]
    set paths [find_timing_paths -to $pin -scenes $scenes -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set cells {}
    foreach path_pin [[[lindex $paths 0] path] pins] {
        if {[get_property $path_pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $path_pin]]
        if {[speed_may_change $inst]} {
            lappend cells [$inst getName]
        }
    }
    return $cells
}

# Swap a cell to a faster flavour, RVT to LVT before LVT to SLVT
# A swap keeps footprint and pins, so its wires stay. Returns 1 on a swap.
proc speed_swap {name slvt_left} {
    set inst [[ord::get_db_block] findInst $name]
    set parts [speed_cell_parts [[$inst getMaster] getName]]
    if {$parts eq ""} {
        return 0
    }
    lassign $parts family drive flavour
    set faster [dict get {R L L SL SL ""} $flavour]
    if {$faster eq "" || ($faster eq "SL" && $slvt_left <= 0)} {
        return 0
    }
    set cell [speed_lib_cell $family $drive $faster]
    if {$cell eq ""} {
        return 0
    }
    replace_cell [get_cells $name] $cell
    speed_note $name swapped
    return 1
}

# Size a cell up one step of the kit, in its flavour
# Returns the old master, or "" where there is no larger cell.
proc speed_size {name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set parts [speed_cell_parts $master]
    if {$parts eq ""} {
        return ""
    }
    lassign $parts family drive flavour
    set order {p33 p5 p67 1 1p5 2 3 3p33 4 5 6 8 10 12 16 20 24}
    set index [lsearch -exact $order [string trimright $drive f]]
    if {$index < 0} {
        return ""
    }
    foreach larger [lrange $order [expr {$index + 1}] end] {
        foreach suffix [list [expr {[string index $drive end] eq "f" ? "f" : ""}] "" f] {
            set cell [speed_lib_cell $family $larger$suffix $flavour]
            if {$cell ne ""} {
                replace_cell [get_cells $name] $cell
                return $master
            }
        }
    }
    return ""
}

# Sum of the shortfall of the given ends under their aims, in ps
# Each end carries the gain that it still needs in this session's timing.
proc speed_shortfall {needs scenes side} {
    set total 0.0
    dict for {end need} $needs {
        set slack [speed_end_slack $end $scenes $side]
        if {$slack eq ""} continue
        set total [expr {$total + max(0.0, $need - $slack)}]
    }
    return $total
}

# Tell a net that reaches a register's scan input, through hold buffers too
# Such a net carries a scan link, which no round may route again.
proc speed_scan_link {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        set inst [$iterm getInst]
        if {$depth < 8 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && [speed_scan_link [$out getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Move a cell to the middle of the pins that it connects
# Ties and supplies are left out. The cell is legalized later.
proc speed_move_to_center {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [speed_scan_link $net]} {
            puts "speed: $name stays, it drives or reads the scan link [$net getName]"
            return 0
        }
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[regexp {^spare_g\d+_(lo|hi)$} [$net getName]]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [center [$other getInst]] cx cy
            incr x $cx
            incr y $cy
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return 0
    }
    set site [[lindex [$block getRows] 0] getSite]
    set box [$inst getBBox]
    set x [expr {$x / $count - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$y / $count - ([$box yMax] - [$box yMin]) / 2}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < [ord::microns_to_dbu 2.0]} {
        return 0
    }
    $inst setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    speed_note $name moved
    return 1
}

# Place the changed cells and list the nets to route again
# Swapped cells keep footprint and place, so only sized, moved and added
# cells are legalized, and only their nets are routed again.
proc speed_place {} {
    set names {}
    dict for {name kinds} $::speed_touched {
        if {[lsearch -exact $kinds sized] >= 0 || [lsearch -exact $kinds moved] >= 0
            || [lsearch -exact $kinds added] >= 0} {
            lappend names $name
        }
    }
    if {[llength $names] == 0} {
        return {}
    }
    eco_place $names
    return [lsort -unique [concat $::speed_nets [nets_of_cells $names]]]
}

# Check the edit against the start of the ECO
# No register may move or change, no clock net or scan link may be routed
# again, and no free spare, tie or hold buffer may change.
proc speed_check {nets} {
    set base [eco_read_cells $::env(ECO_BASE_CELLS)]
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]} continue
        lassign [dict get $base $name] master x y orient
        set same [expr {[$inst getMaster] eq [[ord::get_db] findMaster $master]
            && [list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]}]
        if {$same} continue
        set cell [get_lib_cells -quiet */$master]
        if {$cell ne "" && [get_property [lindex $cell 0] is_sequential]} {
            puts "speed: FAULT register $name moved or changed"
            incr faults
        } elseif {[string match spare_* $name] && ![dict exists $::speed_used $name]} {
            puts "speed: FAULT free spare $name changed"
            incr faults
        } elseif {[speed_is_hold_buffer $name] || [string match TIE* $master]} {
            puts "speed: FAULT $name ($master) changed"
            incr faults
        } elseif {[string match clkbuf* $name] || [string match *clk_delay* $name]} {
            puts "speed: FAULT clock buffer $name changed"
            incr faults
        }
    }
    set clock_nets [speed_clock_nets]
    foreach net $nets {
        if {[dict exists $clock_nets $net]} {
            puts "speed: FAULT clock net $net would be routed again"
            incr faults
        }
        set db_net [$block findNet $net]
        if {$db_net ne "NULL" && [speed_scan_link $db_net]} {
            puts "speed: FAULT scan link $net would be routed again"
            incr faults
        }
        if {[regexp {^spare_g\d+_(lo|hi)$} $net]} {
            puts "speed: FAULT tie net $net would be routed again"
            incr faults
        }
    }
    if {$faults > 0} {
        error "speed: $faults faults in the edit"
    }
    puts "speed: no register, clock net, scan link, free spare, tie or hold buffer changed"
}

# Write the edited layout, the nets to route and the changes by kind
proc speed_write {nets} {
    set dir $::env(ECO_OUTPUT)

    # Name each net as the database and its DEF do
    # The timer drops the escapes of bracketed names.
    set block [ord::get_db_block]
    set nets [lsort -unique [lmap name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "speed: no net $name in the database"
        }
        $net getName
    }]]
    speed_check $nets
    write_def $dir/edited.def
    write_list $dir/changed_nets.txt $nets
    set out [open $dir/changes.tsv w]
    dict for {name kinds} $::speed_touched {
        set inst [[ord::get_db_block] findInst $name]
        puts $out [join [list $name [join [lsort -unique $kinds] ,] [[$inst getMaster] getName]] \t]
    }
    close $out
    set counts [dict create swapped 0 sized 0 moved 0 added 0]
    dict for {name kinds} $::speed_touched {
        foreach kind [lsort -unique $kinds] {
            dict incr counts $kind
        }
    }
    puts "speed: [dict size $::speed_touched] cells changed ([join [lmap {kind count} $counts {list $count $kind}] {, }]),\
        [llength $nets] nets to route"
    puts "speed: wrote $dir/edited.def, changed_nets.txt and changes.tsv"
}

# Report the worst slack of each scene in this session
proc speed_report_worst {tag} {
    foreach scene {slow fast shift_slow shift_fast} {
        foreach side {max min} {
            set end [lindex [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1] 0]
            puts [format "speed: %s worst %s slack at %s %.1f ps, %s" $tag [dict get {max setup min hold} $side] \
                $scene [get_property $end slack] [get_full_name [get_property $end endpoint]]]
        }
    }
}

# Read the ends of a round with the gain that each needs in this session
# An end needs its sign-off slack raised to the aim. This session's own
# slack of the end is taken as the start, so that the gap between the two
# timers is allowed for end by end.
proc speed_needs {ends aim scenes side} {
    set needs [dict create]
    set gap 0.0
    dict for {end signoff} $ends {
        set own [speed_end_slack $end $scenes $side]
        if {$own eq ""} {
            puts "speed: $end has no timed path here"
            continue
        }
        set gap [expr {max($gap, $own - $signoff)}]
        dict set needs $end [expr {$own + max(0.0, $aim - $signoff)}]
    }
    puts [format "speed: %d ends, aim %.1f ps in the sign-off, this session reads up to %.1f ps more hopefully" \
        [dict size $needs] $aim $gap]
    return $needs
}

# Mend setup on the given ends by swaps, then by sizes
# Swaps go one flavour a pass, RVT to LVT before any cell goes to SLVT. A
# size is kept only where the summed shortfall of the ends falls, because a
# larger cell loads its driver more. Returns the count of changes.
proc speed_fix_setup {needs budget {scenes slow}} {
    lassign [speed_slvt] slvt slvt_cap
    set changes 0
    set short [speed_shortfall $needs $scenes max]
    puts [format "speed: %.1f ps short in all before, %d of %d SLVT cells" $short $slvt $slvt_cap]
    for {set pass 1} {$pass <= 3 && $short > 0} {incr pass} {
        set swapped 0
        set done [dict create]
        dict for {end need} $needs {
            set slack [speed_end_slack $end $scenes max]
            if {$slack eq "" || $slack >= $need} continue
            foreach name [speed_path_cells $end $scenes max] {
                if {[dict exists $done $name]} continue
                dict set done $name 1
                if {[dict size $::speed_touched] >= $budget && ![dict exists $::speed_touched $name]} {
                    puts "speed: the cell budget is spent"
                    break
                }
                set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
                if {$pass == 1 && ![string match *_R $master]} continue
                if {[speed_swap $name [expr {$slvt_cap - $slvt}]]} {
                    incr swapped
                    if {[string match *_L $master]} {
                        incr slvt
                    }
                }
            }
        }
        set short [speed_shortfall $needs $scenes max]
        puts [format "speed: swap pass %d, %d cells swapped, %.1f ps short in all" $pass $swapped $short]
        incr changes $swapped
        if {$swapped == 0 && $pass > 1} break
    }
    for {set pass 1} {$pass <= 2 && $short > 0} {incr pass} {
        set sized 0
        dict for {end need} $needs {
            set slack [speed_end_slack $end $scenes max]
            if {$slack eq "" || $slack >= $need} continue
            foreach name [speed_path_cells $end $scenes max] {
                if {[dict size $::speed_touched] >= $budget && ![dict exists $::speed_touched $name]} break
                set old [speed_size $name]
                if {$old eq ""} continue
                set after [speed_shortfall $needs $scenes max]
                if {$after >= $short - 0.05} {
                    replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
                    continue
                }
                set short $after
                speed_note $name sized
                incr sized
            }
        }
        puts [format "speed: size pass %d, %d cells sized up, %.1f ps short in all" $pass $sized $short]
        incr changes $sized
        if {$sized == 0} break
    }
    lassign [speed_slvt] slvt slvt_cap counted
    puts [format "speed: SLVT share %.2f%% (%d of %d counted cells)" [expr {100.0 * $slvt / $counted}] $slvt $counted]
    return $changes
}
