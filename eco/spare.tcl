# Spare cells of release 1.2: placement, ties, clocks and chains

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(ECO_OUTPUT)
set scan_limit $::env(SCAN_CHAIN_LIMIT)
set reach $::env(SPARE_REACH)
set ::eco_new_cells {}
set ::eco_new_nets {}
set ::eco_touched_nets {}

# Group mix
# Each entry is the kind, the cell, the count and the row of the group's
# footprint, 45 and 46 sites wide. The flip-flop stands beside the clk
# register nearest the group, since the tops of the channels hold no
# register, and a clock wire from there broke the clock slew limit.
set mix {
    sdfh  SDFHx1_ASAP7_75t_R  1 flop
    tielo TIELOx1_ASAP7_75t_R 1 0
    tiehi TIEHIx1_ASAP7_75t_R 1 0
    inv   INVx2_ASAP7_75t_R   2 0
    buf   BUFx4_ASAP7_75t_R   1 0
    xor2  XOR2x1_ASAP7_75t_R  1 0
    nand2 NAND2x1_ASAP7_75t_R 2 0
    nor2  NOR2x1_ASAP7_75t_R  2 1
    and2  AND2x2_ASAP7_75t_R  1 1
    or2   OR2x2_ASAP7_75t_R   1 1
    ao22  AO22x1_ASAP7_75t_R  1 1
    ao21  AO21x1_ASAP7_75t_R  1 1
    oa21  OA21x2_ASAP7_75t_R  1 1
}

# Kinds whose inputs are tied high
# With every input high, the stacked pull-up devices of a NOR are off, which
# leaks least. The other kinds are tied low for the same reason.
set tied_high {nor2 or2}

# Read the routed 1.1 database
eco_read_design
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
eco_write_cells $work/base_cells.tsv
global_route -start_incremental

# Measure the footprint of a group
set widths {0 0}
foreach {kind master count row} $mix {
    if {$row eq "flop"} continue
    set width [[[ord::get_db] findMaster $master] getWidth]
    lset widths $row [expr {[lindex $widths $row] + $count * $width}]
}
set footprint [tcl::mathfunc::max {*}$widths]
puts "spare: group footprint [ord::dbu_to_microns $footprint] um in two rows"

# Find the free runs of each row
# The routed rows hold no empty site, so a run is a stretch of abutting fill
# and decap cells.
set spacers [dict create]
set spacer_masters {}
set out [open $work/base_spacers.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    puts $out "[$inst getName]\t[$master getName]"
    if {[$master getName] ni $spacer_masters} {
        lappend spacer_masters [$master getName]
    }
    set box [$inst getBBox]
    dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
close $out
set runs [dict create]
dict for {y boxes} $spacers {
    set merged {}
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box x0 x1 inst
        if {[llength $merged] && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    dict set runs $y $merged
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Lay the grid of groups
# Each bank's channel between its two macros takes groups at even steps up
# its height. The band south of the banks takes a grid, less the points that
# fall on a macro.
set core [$block getCoreArea]
set bank_macros [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_boxes [$inst getBBox]
    if {[regexp {^u_bank\\\[(\d+)\\\]\.} [$inst getName] -> bank]} {
        dict lappend bank_macros $bank $inst
    }
}
set points {}
set band_top [$core yMax]
foreach bank [lsort -integer [dict keys $bank_macros]] {
    set boxes [lsort -integer -index 0 [lmap inst [dict get $bank_macros $bank] {
        set box [$inst getBBox]
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    }]]
    if {[llength $boxes] != 2} {
        error "spare: bank $bank has [llength $boxes] macros, not 2"
    }
    lassign [lindex $boxes 0] west_x0 west_x1 y0 y1
    lassign [lindex $boxes 1] east_x0
    set band_top [expr {min($band_top, $y0)}]
    set x [expr {($west_x1 + $east_x0) / 2}]
    set count $::env(SPARE_CHANNEL_GROUPS)
    for {set step 0} {$step < $count} {incr step} {
        lappend points [list channel$bank $x [expr {$y0 + ($y1 - $y0) * (2 * $step + 1) / (2 * $count)}]]
    }
}
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $column + 1) / (2 * $columns)}]
        set y [expr {[$core yMin] + ($band_top - [$core yMin]) * (2 * $row + 1) / (2 * $grid_rows)}]
        set covered 0
        foreach box $macro_boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend points [list band $x $y]
        }
    }
}
puts "spare: [llength $points] grid points"

# Find the free run nearest a point that holds a row of a group
# Returns the start, the row and the distance, or nothing. A row already
# given is skipped, so that the two rows of a group never share one.
proc find_run {x y width {skip ""}} {
    global runs site_width
    set best ""
    set search [ord::microns_to_dbu $::env(SPARE_SEARCH)]
    dict for {row_y row_runs} $runs {
        if {abs($row_y - $y) > $search || $row_y eq $skip} continue
        foreach run $row_runs {
            lassign $run x0 x1
            if {$x1 - $x0 < $width || $x1 < $x - $search || $x0 > $x + $search} continue
            set start [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
            set start [expr {$x0 + ($start - $x0) / $site_width * $site_width}]
            set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $start $row_y $distance]
            }
        }
    }
    return $best
}

# Find the free window nearest a point
# A window is the footprint's width in two abutting rows, over fill and decap
# alone. Where the logic is packed, as at the foot of the channels, no such
# window lies near, and the group's two rows go into the nearest two runs
# instead. Returns the start and row of each of the group's rows.
proc find_window {x y} {
    global runs footprint row_height site_width
    set best ""
    set search [ord::microns_to_dbu $::env(SPARE_SEARCH)]
    dict for {row_y row_runs} $runs {
        if {abs($row_y - $y) > $search || ![dict exists $runs [expr {$row_y + $row_height}]]} continue
        foreach low $row_runs {
            lassign $low low0 low1
            if {$low1 < $x - $search || $low0 > $x + $search} continue
            foreach high [dict get $runs [expr {$row_y + $row_height}]] {
                set x0 [expr {max($low0, [lindex $high 0])}]
                set x1 [expr {min($low1, [lindex $high 1])}]
                if {$x1 - $x0 < $footprint} continue
                set start [expr {min(max($x - $footprint / 2, $x0), $x1 - $footprint)}]
                set start [expr {$x0 + ($start - $x0) / $site_width * $site_width}]
                set distance [expr {abs($start + $footprint / 2 - $x) + abs($row_y + $row_height - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list [list $start $row_y] [list $start [expr {$row_y + $row_height}]] $distance]
                }
            }
        }
    }
    if {$best ne "" && [lindex $best 2] <= [ord::microns_to_dbu $::env(SPARE_ABUT_REACH)]} {
        return $best
    }
    set first [find_run $x $y $footprint]
    if {$first eq ""} {
        return $best
    }
    set second [find_run $x $y $footprint [lindex $first 1]]
    if {$second eq ""} {
        return $best
    }
    set split [list [lrange $first 0 1] [lrange $second 0 1] [expr {max([lindex $first 2], [lindex $second 2])}]]
    if {$best eq "" || [lindex $split 2] < [lindex $best 2]} {
        return $split
    }
    return $best
}

# Take a stretch out of the free runs and the fill and decap under it
proc take_run {start row_y width} {
    global runs spacers fill_removed
    set left {}
    foreach run [dict get $runs $row_y] {
        lassign $run x0 x1
        if {$x1 <= $start || $x0 >= $start + $width} {
            lappend left $run
            continue
        }
        if {$x0 < $start} {
            lappend left [list $x0 $start]
        }
        if {$x1 > $start + $width} {
            lappend left [list [expr {$start + $width}] $x1]
        }
    }
    dict set runs $row_y $left
    set left {}
    foreach spacer [dict get $spacers $row_y] {
        lassign $spacer x0 x1 inst
        if {$x1 <= $start || $x0 >= $start + $width} {
            lappend left $spacer
            continue
        }
        dict incr fill_removed [expr {[string match DECAP* [[$inst getMaster] getName]] ? "decap" : "fill"}]
        odb::dbInst_destroy $inst
    }
    dict set spacers $row_y $left
}

# Make a cell of a group at a place
proc spare_cell {master name x y} {
    global block row_orient placed
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $name [$inst getLocation]
    lappend ::eco_new_cells $name
    return $inst
}

# Place the groups
set group 0
set groups {}
set placed [dict create]
set fill_removed [dict create fill 0 decap 0]
foreach point $points {
    lassign $point where x y
    set window [find_window $x $y]
    if {$window eq ""} {
        error "spare: no free window within $::env(SPARE_SEARCH) um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    lassign $window slot0 slot1 distance
    set slots [list $slot0 $slot1]
    foreach slot $slots {
        take_run {*}$slot $footprint
    }
    puts [format "spare: group %d (%s) %.1f um from its point%s" $group $where [ord::dbu_to_microns $distance] \
        [expr {[lindex $slot1 1] - [lindex $slot0 1] == $row_height && [lindex $slot0 0] == [lindex $slot1 0] ? "" : ", rows apart"}]]
    set name [format spare_g%02d $group]

    # Place the gates abutting, row by row
    set next [lmap slot $slots {lindex $slot 0}]
    set cells {}
    foreach {kind master count row} $mix {
        if {$row eq "flop"} continue
        for {set index 0} {$index < $count} {incr index} {
            set inst [spare_cell $master ${name}_${kind}_$index [lindex $next $row] [lindex $slots $row 1]]
            lset next $row [expr {[lindex $next $row] + [[$inst getMaster] getWidth]}]
            dict set cells $kind $index $inst
        }
    }

    # Tie the gates' inputs
    set low [eco_net ${name}_lo]
    set high [eco_net ${name}_hi]
    [[dict get $cells tielo 0] findITerm L] connect $low
    [[dict get $cells tiehi 0] findITerm H] connect $high
    dict for {kind instances} $cells {
        if {$kind in {tielo tiehi}} continue
        set tie [expr {$kind in $tied_high ? $high : $low}]
        dict for {index inst} $instances {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
        }
    }
    lappend groups [list $name $where $low [lmap slot $slots {
        lassign $slot start y
        list $start $y [expr {$start + $footprint}] [expr {$y + $row_height}]
    }]]
    incr group
}
puts "spare: $group groups of gates placed, [llength $::eco_new_cells] cells"

# Find every chain, its flip-flops and its length
# The chains are traced back from their scan_out ports, QN to SI.
set chain_of [dict create]
set chain_length [dict create]
set chains [llength [lmap bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set bterm
}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "spare: chain $chain breaks at [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set chain_of [$inst getName] $chain
            incr length
            set net [pin_net $inst SI]
        } else {
            set net [pin_net $inst A]
        }
    }
    dict set chain_length $chain $length
}
puts "spare: $chains chains traced, longest [tcl::mathfunc::max {*}[dict values $chain_length]]"

# Place, clock and stitch each group's flip-flop
# The clock is the clk leaf of the register nearest the group that a clock
# buffer drives, never a gate's output or axil_clk, and the flop stands in
# the free run nearest that register, so that its clock wire is short. It
# goes into the chain ahead of the nearest chain flop on clk, whose old link
# now ends at the spare's scan input.
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set inst
}]
set flop_master [lindex $mix [expr {[lsearch -exact $mix sdfh] + 1}]]
set flop_width [[[ord::get_db] findMaster $flop_master] getWidth]
proc by_distance {insts x y} {
    lsort -integer -index 1 [lmap inst $insts {
        lassign [center $inst] cx cy
        list $inst [expr {abs($cx - $x) + abs($cy - $y)}]
    }]
}
set used [dict create]
set links {}
set group_flops {}
foreach entry $groups {
    lassign $entry name where low boxes
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set clock_net ""
    foreach pair [by_distance $flops [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {
        set net [pin_net [lindex $pair 0] CLK]
        set driver [driver_of $net]
        if {$driver ne "" && [is_buffer [master_of $driver]] && [clock_root $net] eq {clk 0}} {
            set clock_net $net
            set register [lindex $pair 0]
            break
        }
    }
    if {$clock_net eq ""} {
        error "spare: no ungated clk leaf for $name"
    }
    lassign [center $register] rx ry
    set run [find_run $rx $ry $flop_width]
    if {$run eq ""} {
        error "spare: no free run for the flip-flop of $name beside [$register getName]"
    }
    lassign $run start row_y
    take_run $start $row_y $flop_width
    set flop [spare_cell $flop_master ${name}_sdfh_0 $start $row_y]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock_net
    lassign [center $flop] fx fy
    set neighbours [by_distance $flops $fx $fy]

    set next_flop ""
    foreach pair $neighbours {
        set inst [lindex $pair 0]
        if {![dict exists $chain_of [$inst getName]] || [dict exists $used [$inst getName]]} continue
        if {[lindex [clock_root [pin_net $inst CLK]] 0] ne "clk"} continue
        if {[dict get $chain_length [dict get $chain_of [$inst getName]]] + 1 > $scan_limit} continue
        set next_flop $inst
        break
    }
    if {$next_flop eq ""} {
        error "spare: no chain on clk has room for $name"
    }
    dict set used [$next_flop getName] 1
    set chain [dict get $chain_of [$next_flop getName]]
    dict incr chain_length $chain
    set link [pin_net $next_flop SI]
    set scan_enable [pin_net $next_flop SE]
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect $scan_enable
    set output [eco_net ${name}_scan]
    [$flop findITerm QN] connect $output
    rewire [$next_flop findITerm SI] $output
    lappend ::eco_touched_nets [$clock_net getName] [$scan_enable getName]
    lappend links [list [$flop getName] [$clock_net getName] [$next_flop getName] $chain]
    lappend group_flops [$flop getName]
}
set out [open $work/scan_links.txt w]
puts $out [format "%-24s %-40s %-60s %s" flop clock "ahead of" chain]
foreach link $links {
    puts $out [format "%-24s %-40s %-60s %s" {*}$link]
}
puts $out "\nchain lengths: [join [lmap chain [lsort -integer [dict keys $chain_length]] {dict get $chain_length $chain}] { }]"
close $out
puts "spare: [llength $group_flops] flip-flops placed, [dict get $fill_removed fill] fill and [dict get $fill_removed decap] decap cells taken out"
puts "spare: longest chain now [tcl::mathfunc::max {*}[dict values $chain_length]] of at most $scan_limit"

# Measure how far each logic cell lies from the nearest group
# Logic is every counted cell but ties and the spares themselves. The
# distance is taken to the nearer of the group's two rows.
set farthest 0
set farthest_cell ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![eco_counted $master] || [string match TIE* [$master getName]] || [string match spare_* [$inst getName]]} continue
    lassign [center $inst] x y
    set nearest ""
    foreach entry $groups {
        foreach box [lindex $entry 3] {
            lassign $box x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
puts "spare: farthest logic cell [ord::dbu_to_microns $farthest] um from a group ($farthest_cell)"
if {$farthest > [ord::microns_to_dbu $reach]} {
    error "spare: $farthest_cell lies [ord::dbu_to_microns $farthest] um from the nearest group, over $reach um"
}

# Legalize with every start cell locked and fill the gaps again
set locked {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
set moved 0
dict for {name location} $placed {
    if {[[$block findInst $name] getLocation] ne $location} {
        incr moved
    }
}
puts "spare: $moved spare cells moved by legalization"
filler_placement -prefix ECO12_FILL_ $spacer_masters
global_connect

# Route the tie nets, the flops' clock and scan links and the cut links
set nets [lsort -unique [concat $::eco_new_nets $::eco_touched_nets [nets_of_cells $::eco_new_cells]]]
eco_route $nets
eco_check_routes

# Save the step for the hold repair
write_list $work/cells_added.txt $::eco_new_cells
write_list $work/nets_routed.txt $nets
write_list $work/groups.txt [lmap entry $groups {
    lassign $entry name where low boxes
    join [list $name $where {*}[lmap box $boxes {
        format "(%.3f %.3f)" [ord::dbu_to_microns [lindex $box 0]] [ord::dbu_to_microns [lindex $box 1]]
    }]]
}]
write_db $work/spare.odb
puts "spare: wrote $work/spare.odb"
