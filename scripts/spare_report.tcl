# Spare cell report

set db_file $::env(SPARE_DB)
set report_file $::env(SPARE_REPORT)
set plant [expr {[info exists ::env(SPARE_PLANT)] ? $::env(SPARE_PLANT) : ""}]
set distance_limit [expr {[info exists ::env(SPARE_MAX_DISTANCE)] ? $::env(SPARE_MAX_DISTANCE) : 30}]
set chain_limit [expr {[info exists ::env(SCAN_CHAIN_LIMIT)] ? $::env(SCAN_CHAIN_LIMIT) : 1000}]
set channel_groups 2
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]

# Stop on a list path that names no file
# An unset or empty SPARE_USED means that no spare is used. A path without a
# file is an error, so that a mistyped path never reads as an empty list.
if {$used_file ne "" && ![file isfile $used_file]} {
    puts "spare-report: FAIL, no list of used spares at $used_file"
    exit 1
}

read_db $db_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "spare-report: read $db_file"

set violations [dict create]
set results {}
proc violation {check detail} {
    dict lappend ::violations $check $detail
}
proc verdict {check note} {
    set count [expr {[dict exists $::violations $check] ? [llength [dict get $::violations $check]] : 0}]
    set result [expr {$count ? "FAIL" : "PASS"}]
    lappend ::results [list $check $result $count $note]
    puts "spare-report: $check $result, $note"
    if {$count} {
        foreach detail [lrange [dict get $::violations $check] 0 9] {
            puts "spare-report: violation $check: $detail"
        }
        if {$count > 10} {
            puts "spare-report: ... [expr {$count - 10}] more $check violations in the report"
        }
    }
}

# Read the list of used spares, INSTANCE KIND FUNCTION a line
set listed [dict create]
if {$used_file ne ""} {
    set in [open $used_file]
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 3} {
            violation used_list "line $number of the list reads \"$line\", not INSTANCE KIND FUNCTION"
            continue
        }
        lassign $fields name master function
        if {[dict exists $listed $name]} {
            violation used_list "$name is listed twice, on lines [dict get $listed $name line] and $number"
            continue
        }
        dict set listed $name [dict create line $number master $master function $function]
    }
    close $in
    puts "spare-report: [dict size $listed] used spares listed in $used_file"
} else {
    puts "spare-report: no list of used spares, so every spare counts as free"
}

proc um {value} {
    format %.2f [expr {$value / $::dbu}]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc master_name {iterm} {
    [[$iterm getInst] getMaster] getName
}

# Tell the kind of a cell from its family, whatever its drive and Vt
proc family {cell} {
    if {[regexp {^(SDFH|INV|BUF|NAND2|NOR2|AND2|OR2|AO22|AO21|OA21|XOR2|TIELO|TIEHI)x} $cell -> kind]} {
        return [string tolower $kind]
    }
    return ""
}

proc kind_of {master} {
    family [$master getName]
}

proc is_tie {master} {
    expr {[$master getType] in {CORE_TIELOW CORE_TIEHIGH} || [regexp {^TIE(LO|HI)} [$master getName]]}
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
        && ![is_tie $master] && ![string match spare_* [$inst getName]]}
}

proc spare_insts {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -index 0 $found] {lindex $pair 1}
}

# Tell a used spare, one that the list names, from a free one
# A tie cell stays free even when listed, since it ties the group's free
# spares, and the list check reports it.
proc is_used {inst} {
    expr {[dict exists $::listed [$inst getName]] && ![is_tie [$inst getMaster]]}
}

proc spares_of_kind {kinds} {
    lmap inst [spare_insts] {
        if {[kind_of [$inst getMaster]] ni $kinds || [is_used $inst]} continue
        set inst
    }
}

# Tell what drives a net: a tie, logic (a cell or an input port) or none
proc source_kind {net} {
    if {$net eq "NULL"} {
        return none
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return logic
        }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return none
    }
    expr {[is_tie [[$driver getInst] getMaster]] ? "tie" : "logic"}
}

# Count the loads of a flop's output other than the scan chain
# Buffers and inverters are followed, because the hold round put buffers on
# some spare flops' scan links.
proc data_loads {net {depth 0}} {
    if {$net eq "NULL" || $depth > 16} {
        return 0
    }
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT" && ![string match scan_out* [$bterm getName]]} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} continue
        if {[regexp {^(BUF|HB|INV)} $master]} {
            incr count [data_loads [pin_net $inst Y] [expr {$depth + 1}]]
        } else {
            incr count
        }
    }
    return $count
}

# Box of each group, from the boxes of its free gates and ties
# The flip-flop stands beside its clock leaf, away from the gates, so it is
# left out. A used gate is logic, and a timing round may size or move it, so
# it never widens the box. With free_only set, only the groups that keep a
# free gate count.
proc group_boxes {{free_only 0}} {
    set boxes [dict create]
    set free [dict create]
    foreach inst [spare_insts] {
        if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
        if {[string match SDFH* [[$inst getMaster] getName]] || [is_used $inst]} continue
        if {![is_tie [$inst getMaster]]} {
            dict set free $group 1
        }
        set box [$inst getBBox]
        set next [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            set next [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $group $next
    }
    if {$free_only} {
        return [dict filter $boxes script {group box} {dict exists $free $group}]
    }
    return $boxes
}

# Tell whether the centre of a group's box lies in an area
proc centre_in {box area} {
    lassign $box bx0 by0 bx1 by1
    lassign $area x0 y0 x1 y1
    set x [expr {($bx0 + $bx1) / 2}]
    set y [expr {($by0 + $by1) / 2}]
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Manhattan distance from a point to the nearest box
proc nearest_group {x y boxes} {
    set best ""
    set nearest ""
    dict for {group box} $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$best eq "" || $dx + $dy < $best} {
            set best [expr {$dx + $dy}]
            set nearest $group
        }
    }
    list $best $nearest
}

# Follow a net back through buffers and inverters to an input port
# Returns the port, or nothing where the trace stops, the count of
# inverters, and the cell that stopped it with a note.
proc trace_to_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $inversions "" "no net"]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions "" ""]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $inversions "" "net [$net getName] without a driver"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            set note "[$inst getName] ($master)"
            if {[string match ICG* $master]} {
                set note "clock gate $note"
            }
            return [list "" $inversions $inst $note]
        }
        set net [pin_net $inst A]
    }
    return [list "" $inversions "" "more than 64 cells"]
}

# Connect a pin in a plant, around the dont_touch of its cell and nets
proc plant_connect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set nets_kept {}
    foreach each [list $old $net] {
        if {$each ne "NULL"} {
            lappend nets_kept $each [$each isDoNotTouch]
            $each setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach {each state} $nets_kept {
        $each setDoNotTouch $state
    }
    $inst setDoNotTouch $kept
}

# Hand a flop's place in its chain to the cell before it
proc plant_unstitch {flop} {
    set before [pin_net $flop SI]
    set after [pin_net $flop QN]
    if {$after eq "NULL"} {
        return
    }
    foreach iterm [$after getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$flop getName]} {
            plant_connect $iterm $before
        }
    }
    foreach bterm [$after getBTerms] {
        $bterm disconnect
        $bterm connect $before
    }
}

proc plant_destroy {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
}

proc tie_net {kind} {
    set tie [lindex [spares_of_kind $kind] 0]
    if {$tie eq ""} {
        error "spare-report: plant $::plant needs a spare $kind"
    }
    set iterm [lindex [lmap iterm [$tie getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0]
    if {[$iterm getNet] eq "NULL"} {
        plant_connect $iterm [odb::dbNet_create $::block spare_plant_$kind]
    }
    $iterm getNet
}

proc first_spare {kinds} {
    set inst [lindex [spares_of_kind $kinds] 0]
    if {$inst eq ""} {
        error "spare-report: plant $::plant finds no spare of kind [join $kinds {, }]"
    }
    return $inst
}

# Find the output net of the combinational cell nearest a cell
proc nearest_logic_net {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach other [$::block getInsts] {
        if {![is_logic $other] || ![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)\d} [[$other getMaster] getName]]} continue
        set net [pin_net $other Y]
        if {$net eq "NULL"} continue
        set other_box [$other getBBox]
        set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "spare-report: plant $::plant finds no logic net"
    }
    lindex $best 1
}

# List a spare as used in a plant, as the list of the change would
proc plant_list {inst {master ""}} {
    if {$master eq ""} {
        set master [[$inst getMaster] getName]
    }
    dict set ::listed [$inst getName] [dict create line plant master $master function plant]
}

proc plant_note {target} {
    puts "spare-report: plant $::plant on $target"
}

# Find the channel of each bank between its two macros
set bank_macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_bank\\\[(\d+)\\\]\.} [$inst getName] -> bank]} {
        dict lappend bank_macros $bank $inst
    }
}
set channels [dict create]
set channel_problems {}
foreach bank [lsort -integer [dict keys $bank_macros]] {
    set macros [dict get $bank_macros $bank]
    if {[llength $macros] != 2} {
        lappend channel_problems "bank $bank has [llength $macros] macros, not 2"
        continue
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] west east
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set y0 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set y1 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} {
        lappend channel_problems "the macros of bank $bank leave no channel between them"
        continue
    }
    dict set channels $bank [list $x0 $y0 $x1 $y1]
}
if {[dict size $bank_macros] == 0} {
    lappend channel_problems "no bank macros (u_bank\[N\]) found"
}
puts "spare-report: [dict size $channels] bank channels found"

# Plant one fault
switch $plant {
    "" {
    }
    untie_input {
        set gate [first_spare {inv buf nand2 nor2 and2 or2 ao22 ao21 oa21 xor2}]
        set iterm [lindex [lmap iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }] 0]
        plant_connect $iterm NULL
        plant_note [$gate getName]/[[$iterm getMTerm] getName]
    }
    output_loaded {
        set gate [first_spare {inv buf nand2 nor2 and2 or2 ao22 ao21 oa21 xor2}]
        set iterm [$gate findITerm Y]
        if {[$iterm getNet] eq "NULL"} {
            plant_connect $iterm [odb::dbNet_create $block spare_plant_load]
        }
        [odb::dbBTerm_create [$iterm getNet] spare_plant_port] setIoType OUTPUT
        plant_note [$gate getName]/Y
    }
    remove_group {
        set taken [lmap name [dict keys $listed] {
            if {![regexp {^spare_g(\d+)_} $name -> group]} continue
            set group
        }]
        set groups [lmap group [lsort [dict keys [group_boxes]]] {
            if {$group in $taken} continue
            set group
        }]
        set group [lindex $groups [expr {[llength $groups] / 2}]]
        foreach inst [spare_insts] {
            if {[string match spare_g${group}_* [$inst getName]]} {
                if {[kind_of [$inst getMaster]] eq "sdfh"} {
                    plant_unstitch $inst
                }
                plant_destroy $inst
            }
        }
        plant_note g$group
    }
    dont_touch {
        set inst [lindex [lmap each [spare_insts] {
            if {[is_used $each]} continue
            set each
        }] 0]
        $inst setDoNotTouch 0
        plant_note [$inst getName]
    }
    d_high {
        set flop [first_spare sdfh]
        plant_connect [$flop findITerm D] [tie_net tiehi]
        plant_note [$flop getName]/D
    }
    clock_tie {
        set flop [first_spare sdfh]
        plant_connect [$flop findITerm CLK] [tie_net tielo]
        plant_note [$flop getName]/CLK
    }
    clock_gated - clock_axil {
        set flop [first_spare sdfh]
        set wrong ""
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set net [pin_net $inst CLK]
            lassign [trace_to_port $net] port inversions stop
            if {$plant eq "clock_axil" && $port eq "axil_clk"} {
                set wrong $net
            } elseif {$plant eq "clock_gated" && $stop ne "" && [string match ICG* [[$stop getMaster] getName]]
                      && [lindex [trace_to_port [pin_net $stop CLK]] 0] eq "clk"} {
                set wrong $net
            }
            if {$wrong ne ""} break
        }
        if {$wrong eq ""} {
            error "spare-report: plant $plant finds no clock net to use"
        }
        plant_connect [$flop findITerm CLK] $wrong
        plant_note [$flop getName]/CLK
    }
    se_tie {
        set flop [first_spare sdfh]
        plant_connect [$flop findITerm SE] [tie_net tielo]
        plant_note [$flop getName]/SE
    }
    chain_drop {
        set flop [first_spare sdfh]
        plant_unstitch $flop
        plant_note [$flop getName]
    }
    chain_join {
        set tail [[$block findBTerm "scan_out\[0\]"] getNet]
        set head [[$block findBTerm "scan_in\[1\]"] getNet]
        foreach iterm [$head getITerms] {
            if {[$iterm isInputSignal]} {
                plant_connect $iterm $tail
            }
        }
        plant_note "chain 1"
    }
    distance {
        set boxes [group_boxes 1]
        set core [$block getCoreArea]
        set step [expr {int(2 * $dbu)}]
        set far {-1 0 0}
        for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
            for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
                set distance [lindex [nearest_group $x $y $boxes] 0]
                if {$distance > [lindex $far 0]} {
                    set far [list $distance $x $y]
                }
            }
        }
        foreach inst [$block getInsts] {
            if {[is_logic $inst]} break
        }
        lassign $far distance x y
        set box [$inst getBBox]
        $inst setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
        plant_note [$inst getName]
    }
    channel {
        set boxes [group_boxes]
        set moved {}
        set target ""
        foreach bank [lsort -integer [dict keys $channels]] {
            set inside [dict keys [dict filter $boxes script {group box} {
                centre_in $box [dict get $channels $bank]
            }]]
            if {[llength $inside] > 0} {
                set moved [lrange $inside 1 end]
                set target $bank
                break
            }
        }
        if {$target eq ""} {
            error "spare-report: plant channel finds no group in a channel"
        }
        foreach group $moved {
            set shift [expr {[lindex [dict get $channels $target] 1] - [lindex [dict get $boxes $group] 3] - int(10 * $dbu)}]
            foreach inst [spare_insts] {
                if {[string match spare_g${group}_* [$inst getName]]} {
                    lassign [$inst getLocation] x y
                    $inst setLocation $x [expr {$y + $shift}]
                }
            }
        }
        plant_note "bank $target"
    }
    unlisted {
        # Drop the first used spare from the list, or wire a free gate where none is used
        set taken [lmap inst [spare_insts] {
            if {![is_used $inst]} continue
            set inst
        }]
        if {[llength $taken]} {
            set spare [lindex $taken 0]
            dict unset listed [$spare getName]
        } else {
            set spare [first_spare {inv buf nand2 nor2 and2 or2 ao22 ao21 oa21 xor2}]
            set input [lindex [lmap iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }] 0]
            plant_connect $input [nearest_logic_net $spare]
            set output [$spare findITerm Y]
            if {[$output getNet] eq "NULL"} {
                plant_connect $output [odb::dbNet_create $block spare_plant_unlisted]
            }
            [odb::dbBTerm_create [$output getNet] spare_plant_port] setIoType OUTPUT
            $spare setDoNotTouch 0
        }
        plant_note [$spare getName]
    }
    tie_net {
        set names [lsort [lmap net [$block getNets] {
            if {![regexp {^spare_g\d+_(lo|hi)$} [$net getName]]} continue
            $net getName
        }]]
        if {[llength $names] == 0} {
            error "spare-report: plant tie_net finds no tie net"
        }
        [$block findNet [lindex $names 0]] setDoNotTouch 0
        plant_note [lindex $names 0]
    }
    used_tied {
        set gate [first_spare {inv buf nand2 nor2 and2 or2 ao22 ao21 oa21 xor2}]
        plant_list $gate
        $gate setDoNotTouch 0
        plant_note [$gate getName]
    }
    used_flop {
        set flop [first_spare sdfh]
        plant_list $flop
        $flop setDoNotTouch 0
        [odb::dbBTerm_create [pin_net $flop QN] spare_plant_port] setIoType OUTPUT
        plant_note [$flop getName]/D
    }
    list_kind {
        set gate [first_spare {inv buf nand2 nor2 and2 or2 ao22 ao21 oa21 xor2}]
        set other [first_spare [lsearch -all -inline -not -exact {inv buf nand2 nor2} [kind_of [$gate getMaster]]]]
        plant_list $gate [[$other getMaster] getName]
        plant_note [$gate getName]
    }
    moved_used {
        set gates {inv buf nand2 nor2 and2 or2 ao22 ao21 oa21 xor2}
        set used_gates [lmap inst [spare_insts] {
            if {![is_used $inst] || [kind_of [$inst getMaster]] ni $gates} continue
            set inst
        }]

        # Pick a used gate of a group that keeps a free gate and lies in no channel
        # Where nothing is used, a free gate is listed in its place.
        set boxes [group_boxes 1]
        set gate ""
        foreach inst [concat $used_gates [spares_of_kind $gates]] {
            regexp {^spare_g(\d+)_} [$inst getName] -> home
            if {![dict exists $boxes $home]} continue
            if {[dict size [dict filter $channels script {bank channel} {centre_in [dict get $boxes $home] $channel}]]} continue
            set gate $inst
            break
        }
        if {$gate ne "" && ![is_used $gate]} {
            plant_list $gate
            $gate setDoNotTouch 0
            set boxes [group_boxes 1]
        }
        if {$gate eq "" || ![dict exists $boxes $home]} {
            error "spare-report: plant moved_used finds no gate to move"
        }
        set taken [lsort -unique [lmap name [dict keys $listed] {
            if {![regexp {^spare_g(\d+)_} $name -> group]} continue
            set group
        }]]

        # Find the centre of every logic cell
        set cells {}
        foreach inst [$block getInsts] {
            if {![is_logic $inst]} continue
            set box [$inst getBBox]
            lappend cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }

        # Open a hole around the logic cell nearest a far group
        # The groups within reach of that cell lose their free gates, so none
        # of them may hold a used spare or stand in a channel. The groups
        # farthest from the gate's own group are tried first.
        lassign [dict get $boxes $home] x0 y0 x1 y1
        set home_x [expr {($x0 + $x1) / 2}]
        set home_y [expr {($y0 + $y1) / 2}]
        set order [lsort -integer -decreasing -index 1 [lmap {group box} $boxes {
            lassign $box x0 y0 x1 y1
            list $group [expr {abs(($x0 + $x1) / 2 - $home_x) + abs(($y0 + $y1) / 2 - $home_y)}]
        }]]
        set target ""
        foreach item $order {
            lassign [dict get $boxes [lindex $item 0]] x0 y0 x1 y1
            set hole_x [expr {($x0 + $x1) / 2}]
            set hole_y [expr {($y0 + $y1) / 2}]
            set best ""
            foreach cell $cells {
                lassign $cell inst x y
                set distance [expr {abs($x - $hole_x) + abs($y - $hole_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $inst $x $y]
                }
            }
            lassign $best distance inst x y
            set emptied [dict keys [dict filter $boxes script {group box} {
                expr {[lindex [nearest_group $x $y [dict create $group $box]] 0] <= $distance_limit * $dbu}
            }]]
            set blocked [lmap group $emptied {
                set box [dict get $boxes $group]
                if {$group ni $taken && ![dict size [dict filter $channels script {bank channel} {centre_in $box $channel}]]} continue
                set group
            }]
            if {[llength $emptied] && ![llength $blocked]} {
                set target [list $inst $x $y $emptied]
                break
            }
        }
        if {$target eq ""} {
            error "spare-report: plant moved_used finds no hole to open"
        }
        lassign $target inst x y emptied

        # Remove the free gates of the hole and move the used gate into it
        # Only a box that counted the used gate would then reach the hole.
        foreach spare [spares_of_kind $gates] {
            regexp {^spare_g(\d+)_} [$spare getName] -> group
            if {$group ni $emptied} continue
            set nets [lmap iterm [$spare getITerms] {
                if {[$iterm getNet] eq "NULL"} continue
                list [$iterm getNet] [[$iterm getNet] isDoNotTouch]
            }]
            plant_destroy $spare
            foreach pair $nets {
                [lindex $pair 0] setDoNotTouch [lindex $pair 1]
            }
        }
        set box [$gate getBBox]
        lassign [$gate getLocation] from_x from_y
        $gate setLocation [expr {$x - [$box dx] / 2}] [expr {$y - [$box dy] / 2}]
        puts "spare-report: moved_used moves [$gate getName] from [um $from_x] [um $from_y] to [um $x] [um $y], removes the free gates of g[join $emptied {, g}]"
        plant_note [$inst getName]
    }
    none {
        foreach inst [spare_insts] {
            plant_destroy $inst
        }
        plant_note "every spare cell"
    }
    default {
        error "spare-report: unknown plant $plant"
    }
}

# Find the spares and their groups by name and master
set spares [spare_insts]
if {[llength $spares] == 0} {
    puts "spare-report: FAIL, no spare cells (spare_*) in $db_file"
    exit 1
}
set kind_count [dict create]
set group_kinds [dict create]
set indices [dict create]
set flops {}
set free_flops {}
set free_gates {}
set free_gates_of [dict create]
set used_spares {}
set used_count [dict create]
foreach inst $spares {
    set name [$inst getName]
    set kind [kind_of [$inst getMaster]]
    if {![regexp {^spare_g(\d\d)_([a-z0-9]+)_(\d+)$} $name -> group name_kind index]} {
        violation names "$name does not read spare_gNN_KIND_I"
        continue
    }
    if {$kind eq ""} {
        violation names "$name is a [[$inst getMaster] getName], which is no spare kind"
        continue
    }
    if {$name_kind ne $kind} {
        violation names "$name is a [[$inst getMaster] getName], a $kind"
    }
    dict incr kind_count $kind
    set counts [expr {[dict exists $group_kinds $group] ? [dict get $group_kinds $group] : {}}]
    dict incr counts $kind
    dict set group_kinds $group $counts
    dict lappend indices "$group $kind" $index
    if {[is_used $inst]} {
        lappend used_spares $inst
        dict incr used_count $kind
        if {$kind eq "sdfh"} {
            lappend flops $inst
        }
        continue
    }
    switch $kind {
        sdfh {
            lappend flops $inst
            lappend free_flops $inst
        }
        tielo - tiehi {}
        default {
            lappend free_gates $inst
            dict incr free_gates_of $group
        }
    }
}
dict for {key list} $indices {
    lassign $key group kind
    set expected {}
    for {set index 0} {$index < [llength $list]} {incr index} {
        lappend expected $index
    }
    if {[lsort -integer $list] ne $expected} {
        violation names "group g$group numbers its $kind cells [join [lsort -integer $list] {, }], not from 0 on"
    }
}
set kinds [lsort [dict keys $kind_count]]
puts "spare-report: [llength $spares] spare cells of [llength $kinds] kinds in [dict size $group_kinds] groups"
verdict names "[llength $spares] cells named spare_gNN_KIND_I"

# Check that the groups run from 00 without a gap
set numbers [lsort -integer [lmap group [dict keys $group_kinds] {scan $group %d}]]
set last [lindex $numbers end]
for {set number 0} {$number <= $last} {incr number} {
    if {$number ni $numbers} {
        violation groups "group g[format %02d $number] missing, the groups run from g00 to g[format %02d $last]"
    }
}
set mixes [dict create]
dict for {group counts} $group_kinds {
    dict lappend mixes [lmap kind $kinds {expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}}] $group
}
set common [lindex [lsort -decreasing -integer -index 1 [lmap {mix members} $mixes {list $mix [llength $members]}]] 0 0]
verdict groups "[dict size $group_kinds] groups, g00 to g[format %02d $last], [llength [dict get $mixes $common]] of them with the common mix"

# Check each line of the list against the spares
# A timing round may size or Vt-swap a used gate, so a line matches the
# database by kind and not by cell.
dict for {name entry} $listed {
    set inst [$block findInst $name]
    set line [dict get $entry line]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        violation used_list "$name (line $line) is no spare cell of the database"
        continue
    }
    set master [[$inst getMaster] getName]
    set kind [kind_of [$inst getMaster]]
    set listed_kind [family [dict get $entry master]]
    set is [expr {$kind eq "" ? "no spare kind" : "a $kind"}]
    set as [expr {$listed_kind eq "" ? "no spare kind" : "a $listed_kind"}]
    if {$kind eq "" || $listed_kind ne $kind} {
        violation used_list "$name (line $line) is listed as a [dict get $entry master], $as, but is a $master, $is"
    } elseif {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} $name -> name_kind] || $name_kind ne $kind} {
        violation used_list "$name (line $line) is a $master, $is, which its name does not give"
    }
    if {[is_tie [$inst getMaster]]} {
        violation used_list "$name (line $line) is a tie cell, which must stay to tie its group"
    }
}
verdict used_list "[dict size $listed] entries, [llength $used_spares] used spares"

# Check that every free gate input is tied and every free gate output unloaded
set inputs 0
set outputs 0
foreach inst $free_gates {
    foreach iterm [$inst getITerms] {
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            incr inputs
            if {$net eq "NULL"} {
                violation tied "$pin has no net"
                continue
            }
            set driver [driver_of $net]
            if {$driver eq "" || ![is_tie [[$driver getInst] getMaster]]} {
                set source [expr {$driver eq "" ? "nothing" : "[[$driver getInst] getName] ([master_name $driver])"}]
                violation tied "$pin on net [$net getName] is driven by $source, not a tie cell"
            }
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
            if {$net eq "NULL"} continue
            set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$others > 0} {
                violation unloaded "$pin drives net [$net getName] with $others other pins or ports"
            }
        }
    }
}
verdict tied "$inputs inputs of [llength $free_gates] free gates"
verdict unloaded "$outputs outputs of [llength $free_gates] free gates"

# Check that each used spare is off dont_touch and wired into the logic
# A used gate needs one input off the ties and a load on its output. A used
# flop needs D off the ties and a load on QN besides its scan chain.
foreach inst $used_spares {
    set name [$inst getName]
    if {[$inst isDoNotTouch]} {
        violation used "$name is still dont_touch"
    }
    if {[kind_of [$inst getMaster]] eq "sdfh"} {
        set net [pin_net $inst D]
        set source [source_kind $net]
        if {$source eq "none"} {
            violation used "$name/D is not driven"
        } elseif {$source eq "tie"} {
            set driver [driver_of $net]
            violation used "$name/D is still driven by [[$driver getInst] getName] ([master_name $driver])"
        }
        if {[data_loads [pin_net $inst QN]] == 0} {
            violation used "$name/QN drives nothing but the scan chain"
        }
        continue
    }
    set logic_inputs 0
    foreach iterm [$inst getITerms] {
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set source [source_kind $net]
            if {$source eq "none"} {
                violation used "$pin is not driven"
            } elseif {$source eq "logic"} {
                incr logic_inputs
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                violation used "$pin drives no load"
            }
        }
    }
    if {$logic_inputs == 0} {
        violation used "$name has every input on a tie"
    }
}
verdict used "[llength $used_spares] used spares off dont_touch, each with an input off the ties and a load"

# Check that no free spare is wired into the logic
# Such a spare was taken without a line in the list.
foreach inst [concat $free_gates $free_flops] {
    set name [$inst getName]
    set signs {}
    if {[kind_of [$inst getMaster]] eq "sdfh"} {
        if {[source_kind [pin_net $inst D]] eq "logic"} {
            lappend signs "D on net [[pin_net $inst D] getName]"
        }
        if {[data_loads [pin_net $inst QN]] > 0} {
            lappend signs "QN loaded besides the scan chain"
        }
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [source_kind $net] eq "logic"} {
                lappend signs "[[$iterm getMTerm] getName] on net [$net getName]"
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend signs "[[$iterm getMTerm] getName] loaded on net [$net getName]"
            }
        }
    }
    if {[llength $signs]} {
        set touch [expr {[$inst isDoNotTouch] ? "still dont_touch" : "dont_touch cleared"}]
        violation unlisted "$name is in no line of the list, yet has [join $signs {, }] ($touch)"
    }
}
verdict unlisted "[expr {[llength $free_gates] + [llength $free_flops]}] free gates and flops wired to no logic"

# Check the D of each free flop and the clock and scan enable of every flop
foreach flop $free_flops {
    set name [$flop getName]
    set net [pin_net $flop D]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq ""} {
        violation flop_d "$name/D is not driven"
    } elseif {[[[$driver getInst] getMaster] getType] ne "CORE_TIELOW" && ![string match TIELO* [master_name $driver]]} {
        violation flop_d "$name/D is driven by [[$driver getInst] getName] ([master_name $driver]), not a TIELO"
    }
}
foreach flop $flops {
    set name [$flop getName]
    set net [pin_net $flop CLK]
    lassign [trace_to_port $net] port inversions stop note
    set where [expr {$net eq "NULL" ? "$name/CLK" : "$name/CLK on net [$net getName]"}]
    if {$port eq ""} {
        violation flop_clock "$where stops at $note, not at clk"
    } elseif {$port ne "clk"} {
        violation flop_clock "$where comes from $port, not clk"
    } elseif {$inversions > 0} {
        violation flop_clock "$where passes $inversions inverters on the way from clk"
    }

    set net [pin_net $flop SE]
    lassign [trace_to_port $net] port inversions stop note
    set where [expr {$net eq "NULL" ? "$name/SE" : "$name/SE on net [$net getName]"}]
    if {$port eq ""} {
        violation flop_scan_enable "$where stops at $note, not at scan_en"
    } elseif {$port ne "scan_en"} {
        violation flop_scan_enable "$where comes from $port, not scan_en"
    } elseif {$inversions % 2} {
        violation flop_scan_enable "$where is scan_en inverted ($inversions inverters)"
    }
}
verdict flop_d "[llength $free_flops] free flops with D on a TIELO"
verdict flop_clock "[llength $flops] flops clocked from clk through buffers alone"

# Compare with the scan enable of the other flops
set other_enables [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [trace_to_port [pin_net $inst SE]] port inversions
    dict incr other_enables [expr {$port eq "scan_en" && $inversions % 2 == 0 ? "scan_en" : "other"}]
}
set other_on [expr {[dict exists $other_enables scan_en] ? [dict get $other_enables scan_en] : 0}]
set other_off [expr {[dict exists $other_enables other] ? [dict get $other_enables other] : 0}]
verdict flop_scan_enable "[llength $flops] flops on scan_en through buffers and inverter pairs (of the other flops $other_on are and $other_off are not)"

# Trace every chain back from its scan_out port, QN to SI
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set seen [dict create]
    while 1 {
        if {$net eq "NULL"} {
            violation chain "chain $chain breaks at a pin without a net"
            break
        }
        set ports [lmap port [$net getBTerms] {
            if {![string match scan_in* [$port getName]]} continue
            $port getName
        }]
        if {[llength $ports] > 0} {
            if {"scan_in\[$chain\]" ni $ports} {
                violation chain "chain $chain ends at [lindex $ports 0], not scan_in\[$chain\]"
            }
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            violation chain "chain $chain breaks at net [$net getName], which has no driver"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[dict exists $seen [$inst getName]]} {
                violation chain "chain $chain loops at [$inst getName]"
                break
            }
            dict set seen [$inst getName] 1
            if {![dict exists $chain_of [$inst getName]]} {
                dict set chain_of [$inst getName] $chain
            }
            incr length
            set net [pin_net $inst SI]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [pin_net $inst A]
        } else {
            violation chain "chain $chain passes through [$inst getName] ($master)"
            break
        }
    }
    dict set chain_length $chain $length
}
if {[dict size $chain_length] == 0} {
    violation chain "no scan_out ports"
}
set spare_chains [dict create]
foreach flop $flops {
    if {[dict exists $chain_of [$flop getName]]} {
        dict incr spare_chains [dict get $chain_of [$flop getName]]
    } else {
        violation chain "[$flop getName] is in no chain"
    }
}
dict for {chain length} $chain_length {
    if {$length > $chain_limit} {
        violation chain_limit "chain $chain holds $length flops, over the limit of $chain_limit"
    }
}
set longest [tcl::mathfunc::max 0 {*}[dict values $chain_length]]
verdict chain "[llength $flops] flops in [dict size $spare_chains] of [dict size $chain_length] chains"
verdict chain_limit "longest chain $longest flops, limit $chain_limit"

# Check dont_touch on every free spare and tie
foreach inst $spares {
    if {![is_used $inst] && ![$inst isDoNotTouch]} {
        violation dont_touch "[$inst getName] is not dont_touch"
    }
}
verdict dont_touch "[expr {[llength $spares] - [llength $used_spares]}] free spares and ties"

# Check that each group keeps its two tie nets, dont_touch and tied
set tie_nets 0
foreach net [$block getNets] {
    if {![regexp {^spare_g\d+_(lo|hi)$} [$net getName] -> level]} continue
    incr tie_nets
    set name [$net getName]
    if {![$net isDoNotTouch]} {
        violation tie_nets "$name is not dont_touch"
    }
    set tie [expr {$level eq "lo" ? "TIELO" : "TIEHI"}]
    set driver [driver_of $net]
    if {$driver eq ""} {
        violation tie_nets "$name has no driver"
    } elseif {![string match $tie* [master_name $driver]]} {
        violation tie_nets "$name is driven by [[$driver getInst] getName] ([master_name $driver]), not a $tie"
    }
}
foreach group [lsort [dict keys $group_kinds]] {
    foreach level {lo hi} {
        if {[$block findNet spare_g${group}_$level] eq "NULL"} {
            violation tie_nets "spare_g${group}_$level is missing"
        }
    }
}
verdict tie_nets "$tie_nets nets spare_gNN_lo and spare_gNN_hi"

# Measure the distance from every logic cell to the nearest group with a free gate
set boxes [group_boxes]
set free_boxes [group_boxes 1]
set logic 0
set worst {-1 "" ""}
set far {}
if {[dict size $free_boxes] == 0} {
    violation distance "no group keeps a free gate"
}
foreach inst [$block getInsts] {
    if {![is_logic $inst] || [dict size $free_boxes] == 0} continue
    incr logic
    set box [$inst getBBox]
    lassign [nearest_group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $free_boxes] distance group
    if {$distance > [lindex $worst 0]} {
        set worst [list $distance [$inst getName] $group]
    }
    if {$distance > $distance_limit * $dbu} {
        lappend far [list $distance [$inst getName] $group]
    }
}
foreach item [lsort -decreasing -integer -index 0 $far] {
    lassign $item distance cell group
    violation distance "[um $distance] um from $cell to group g$group, over $distance_limit um"
}
verdict distance "largest [um [lindex $worst 0]] um from [lindex $worst 1] to group g[lindex $worst 2], limit $distance_limit um, over $logic logic cells and [dict size $free_boxes] of [dict size $boxes] groups with a free gate"

# Count the groups in each bank channel
foreach problem $channel_problems {
    violation channel $problem
}
set channel_members [dict create]
dict for {bank channel} $channels {
    set members {}
    dict for {group box} $boxes {
        if {[centre_in $box $channel]} {
            lappend members g$group
        }
    }
    dict set channel_members $bank $members
    if {[llength $members] < $channel_groups} {
        violation channel "the channel of bank $bank holds [llength $members] groups ([join $members {, }]), fewer than $channel_groups"
    }
}
verdict channel "[dict size $channels] channels with [join [lmap {bank members} $channel_members {llength $members}] {, }] groups"

# Write the report
set out [open $report_file w]
puts $out "Spare cells of $db_file"
puts $out [expr {$used_file eq "" ? "No list of used spares" : "Used spares listed in $used_file"}]
if {$plant ne ""} {
    puts $out "Planted fault: $plant"
}
puts $out ""
puts $out "Count by kind"
set masters_of [dict create]
foreach kind $kinds {
    dict set masters_of $kind [join [lsort -unique [lmap inst $spares {
        if {[kind_of [$inst getMaster]] ne $kind} continue
        [$inst getMaster] getName
    }]] ,]
}

# Widen the master column where a timing round left several cells of a kind
set width [tcl::mathfunc::max 22 {*}[lmap masters [dict values $masters_of] {string length $masters}]]
set row "%-8s %-${width}s %6s %6s %6s"
puts $out [format $row kind master cells used free]
set free_summary {}
foreach kind $kinds {
    set used [expr {[dict exists $used_count $kind] ? [dict get $used_count $kind] : 0}]
    set free [expr {[dict get $kind_count $kind] - $used}]
    puts $out [format $row $kind [dict get $masters_of $kind] [dict get $kind_count $kind] $used $free]
    if {$kind ni {tielo tiehi}} {
        lappend free_summary "$kind $free"
    }
}
puts $out [format $row total "" [llength $spares] [llength $used_spares] [expr {[llength $spares] - [llength $used_spares]}]]
puts $out "[dict size $group_kinds] groups, [llength $kinds] kinds"
puts $out ""
puts "spare-report: free by kind: [join $free_summary {, }]"

puts $out "Count by group (box of the free gates and ties, in um)"
puts $out "[format %-6s group][join [lmap kind $kinds {format %6s $kind}] {}] [format %6s cells] [format %6s free]  box"
foreach group [lsort [dict keys $group_kinds]] {
    set counts [dict get $group_kinds $group]
    set total 0
    set row [format %-6s g$group]
    foreach kind $kinds {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        append row [format %6d $count]
        incr total $count
    }
    set free [expr {[dict exists $free_gates_of $group] ? [dict get $free_gates_of $group] : 0}]
    set place ""
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        set place "[um $x0] [um $y0] [um $x1] [um $y1]"
    }
    puts $out "$row [format %6d $total] [format %6d $free]  $place"
}
if {[dict size $mixes] > 1} {
    dict for {mix members} $mixes {
        if {$mix ne $common} {
            puts $out "Mix other than the common one: g[join $members {, g}]"
        }
    }
}
set spent [lmap group [lsort [dict keys $group_kinds]] {
    if {[dict exists $free_boxes $group]} continue
    string cat g $group
}]
if {[llength $spent]} {
    puts $out "Groups without a free gate, left out of the distance check: [join $spent {, }]"
}
puts $out "The free column counts gates, without the flop and the ties."
puts $out ""

puts $out "Used spares"
if {[llength $used_spares] == 0} {
    puts $out "none"
} else {
    puts $out [format "%-24s %-22s %-20s %s" cell master function dont_touch]
    foreach inst $used_spares {
        set entry [dict get $listed [$inst getName]]
        puts $out [format "%-24s %-22s %-20s %s" [$inst getName] [[$inst getMaster] getName] [dict get $entry function] \
            [expr {[$inst isDoNotTouch] ? "set" : "cleared"}]]
    }
}
puts $out ""

puts $out "Scan chains"
puts $out [format "%-6s %6s %6s" chain flops spares]
foreach chain [lsort -integer [dict keys $chain_length]] {
    set count [expr {[dict exists $spare_chains $chain] ? [dict get $spare_chains $chain] : 0}]
    puts $out [format "%-6s %6d %6d" $chain [dict get $chain_length $chain] $count]
}
puts $out ""

puts $out "Bank channels (um)"
puts $out [format "%-5s %-30s %s" bank channel groups]
dict for {bank channel} $channels {
    lassign $channel x0 y0 x1 y1
    puts $out [format "%-5s %-30s %s" $bank "[um $x0] [um $y0] [um $x1] [um $y1]" [join [dict get $channel_members $bank] {, }]]
}
puts $out ""

puts $out "Checks"
puts $out [format "%-17s %-6s %10s  %s" check result violations note]
foreach result $results {
    puts $out [format "%-17s %-6s %10d  %s" {*}$result]
}
set failed [lmap result $results {
    if {[lindex $result 1] eq "PASS"} continue
    lindex $result 0
}]
set total [tcl::mathop::+ 0 {*}[lmap result $results {lindex $result 2}]]
if {$total > 0} {
    puts $out ""
    puts $out "Violations"
    dict for {check details} $violations {
        foreach detail $details {
            puts $out "$check: $detail"
        }
    }
}
puts $out ""
if {[llength $failed]} {
    set verdict "FAIL, $total violations ([join $failed {, }])"
} else {
    set verdict "PASS, [llength $spares] spare cells in [dict size $group_kinds] groups, [llength $used_spares] of them used"
}
puts $out "Result: $verdict"
close $out
puts "spare-report: wrote $report_file"
puts "spare-report: $verdict"
if {[llength $failed]} {
    exit 1
}
