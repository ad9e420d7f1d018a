# Queries and edits of the functional ECO

# Escape a name of the RTL as the database writes it
proc db_name {rtl_name} {
    string map {[ \\[ ] \\]} $rtl_name
}

# Find the register that synthesis made of one bit of the RTL
proc register {rtl_name} {
    set prefix "[db_name $rtl_name]\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "functional: [llength $found] registers named $rtl_name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc is_buffer {master} {
    regexp {^(BUF|HB)} $master
}

proc is_inverter {master} {
    regexp {^INV} $master
}

# Follow a net back through buffers and inverters to the cell that makes it
# Returns that driver pin and the count of inversions on the way.
proc logic_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set master [master_of $driver]
        if {![is_buffer $master] && ![is_inverter $master]} {
            return [list $driver $inversions]
        }
        if {[is_inverter $master]} {
            incr inversions
        }
        set net [pin_net [$driver getInst] A]
    }
    error "functional: buffer chain too deep at [$net getName]"
}

# Collect the logic cells that a net reaches through buffers and inverters
# Each entry is an input pin and the inversions on the way to it.
proc logic_loads {net {inversions 0}} {
    set found {}
    foreach iterm [input_loads $net] {
        set master [master_of $iterm]
        if {[is_buffer $master] || [is_inverter $master]} {
            set output [[$iterm getInst] findITerm Y]
            set next [$output getNet]
            if {$next ne "NULL"} {
                lappend found {*}[logic_loads $next [expr {$inversions + [is_inverter $master]}]]
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    return $found
}

# Trace a clock pin back through the tree to its port
# Returns the port and whether a clock gate lies on the way.
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated 1
            set net [pin_net $inst CLK]
        } else {
            set net [pin_net $inst A]
        }
    }
    return [list "" $gated]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Make a net and a cell of the ECO
# Each new cell starts at the place it is given and is legalized later.
proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "functional: a cell is named $name, which some readers refuse for a net"
    }
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "functional: net $name exists"
    }
    lappend ::eco_new_nets $name
    return $net
}

proc eco_cell {master_name name place connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional: no cell $master_name"
    }
    if {[$block findNet $name] ne "NULL"} {
        error "functional: a net is named $name, which some readers refuse for a cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "functional: instance $name exists"
    }
    lassign $place x y
    set site [[lindex [$block getRows] 0] getSite]
    $inst setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_new_cells $name
    return $inst
}

# Move one input pin onto another net and note both nets for routing
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco_touched_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco_touched_nets [$net getName]
}

# Nets on every pin of the given cells
proc nets_of_cells {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}

proc write_list {file items} {
    set out [open $file w]
    foreach item $items {
        puts $out $item
    }
    close $out
}

proc read_list {file} {
    set in [open $file]
    set items [split [string trim [read $in]] \n]
    close $in
    return $items
}
