# Metal-only change of revision 1.5: stream outputs low in core reset

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(ECO_OUTPUT)
set ::eco_new_nets {}
set ::eco_touched_nets {}

# Read the bin that the change starts from
eco_read_design
set block [ord::get_db_block]
eco_write_cells $work/base_cells.tsv
set nets_before [llength [$block getNets]]

# Read the spares that earlier changes took
set ::used_before {}
foreach line [read_list $::env(ECO_USED_BEFORE)] {
    if {$line eq "" || [string match #* $line]} continue
    lappend ::used_before [lindex $line 0]
}
puts "metal: [llength $::used_before] spares already in use"

# Find the core reset
# The register's QN is the core reset inverted, which the new gates read.
set reset_register [register "u_csr.reset_stage\[1\]"]
set core_reset_n [pin_net $reset_register QN]
puts "metal: core reset inverted is [$core_reset_n getName]"

# Tell a free spare that can be taken
# A free spare is not on a used list, has no load on its output and has
# every input on a tie net of its group. It is taken only where each tie net
# stays on the layers that the change may route, since a tie net that loses
# a pin is routed again.
proc is_free {inst} {
    if {[$inst getName] in $::used_before || [lsearch -exact -index 0 $::used [$inst getName]] >= 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [input_loads $net]] + [llength [$net getBTerms]] > 0} {
                return 0
            }
        } elseif {$net eq "NULL" || ![regexp {^spare_g\d+_(lo|hi)$} [$net getName]] || ![stays_low $net]} {
            return 0
        }
    }
    return 1
}

# Take the free spare of a kind nearest to a place
set ::used {}
proc take {kind function place} {
    lassign $place x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_g\\d+_${kind}_\\d+\$" [$inst getName]] || ![is_free $inst]} continue
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal: no free spare of kind $kind"
    }
    $best setDoNotTouch 0
    lappend ::used [list [$best getName] [[$best getMaster] getName] $function]
    puts [format "metal: %s took %s, %.1f um away" $function [$best getName] \
        [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $best
}

# Move a spare's input from its tie to a logic net
# The database refuses to disconnect a pin from a dont_touch net, so the
# tie net's dont_touch is cleared around the disconnect only.
proc feed {inst pin net} {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
        if {![regexp {^spare_g\d+_(lo|hi)$} [$tie getName]]} {
            error "metal: [$inst getName]/$pin is on [$tie getName], not a tie"
        }
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        lappend ::eco_touched_nets [$tie getName]
    }
    $iterm connect $net
    lappend ::eco_touched_nets [$net getName]
}

# Tell whether a net's wiring stays on the layers that the change may route
# A new load on a net that reaches above them would have the router lay all
# of it again, and so change masks that the change must leave. The 820 MHz
# bin keeps M5 and up, and the 1 GHz bin, whose layers up to M7 are its own,
# keeps V7 and up.
set ::low_top [expr {[info exists ::env(ECO_LOW_TOP)] ? $::env(ECO_LOW_TOP) : "M4"}]
set stack {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}
if {[lsearch -exact $stack $::low_top] < 1} {
    error "metal: $::low_top is no routing layer of the stack"
}
set ::held_layers [lrange $stack [expr {[lsearch -exact $stack $::low_top] + 1}] end]
puts "metal: new loads only on nets that stay on M1 to $::low_top"
proc stays_low {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 1
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in $::held_layers} {
                return 0
            }
        }
    }
    return 1
}

# List a net and its copies behind buffers and inverters, with the
# inversions and the buffer stages on the way
proc copies {net {inversions 0} {depth 0}} {
    set found [list [list $net $inversions $depth]]
    if {$depth > 12} {
        return $found
    }
    foreach iterm [input_loads $net] {
        set master [master_of $iterm]
        if {[is_buffer $master] || [is_inverter $master]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[copies [$output getNet] [expr {$inversions + [is_inverter $master]}] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Find the copy of the inverted core reset that a new gate reads
# Each stage of the reset tree adds 60 to 100 ps at SS, far more than
# 100 um of new wire, so the copy is the one nearest the register, by its
# stages, among those of that polarity that stay on the layers that the
# change may route and have a pin within reach of the gate. The nearest pin
# breaks a tie, since a new pin joins the wire there.
set ::tap_reach [expr {[info exists ::env(ECO_TAP_REACH_UM)] ? $::env(ECO_TAP_REACH_UM) : 100}]
proc reset_tap {place} {
    lassign $place x y
    set reach [expr {$::tap_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best ""
    foreach entry [copies $::core_reset_n] {
        lassign $entry copy inversions depth
        if {$inversions % 2 || ![stays_low $copy]} continue
        set nearest ""
        foreach iterm [$copy getITerms] {
            lassign [center [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set key [list [expr {$nearest <= $reach ? $depth : 1000 + $depth}] $nearest]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $copy
            set best_key $key
        }
    }
    if {$best eq ""} {
        error "metal: no copy of the inverted core reset stays on M1 to $::low_top"
    }
    puts [format "metal: core reset inverted read as %s, %d stages from the register, with a pin %.1f um away" \
        [$best getName] [expr {[lindex $best_key 0] % 1000}] \
        [expr {[lindex $best_key 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $best
}

# Hold each output low while the core is in reset
# The output buffer that drove the port now drives one input of a spare
# AND2, whose other input is the inverted core reset. A spare buffer beside
# the AND2 drives the port, since the sign-off wants a buffer between logic
# and every port. The port's net keeps its pin and the output buffer's input
# net keeps its wiring, so no scan link and no other load of the register
# moves.
set outputs {build_ready probe_ready match_valid}
foreach port $outputs {
    set net [[$block findBTerm $port] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [master_of $driver]] || [llength [input_loads $net]] > 0} {
        error "metal: $port is not driven by a buffer alone"
    }
    set buffer [$driver getInst]
    set gate [take and2 $port [center $buffer]]
    set repeater [take buf $port [center $gate]]
    set held [eco_net eco15_${port}_held]
    set gated [eco_net eco15_${port}_gated]
    $driver disconnect
    $driver connect $held
    lappend ::eco_touched_nets [$net getName]
    feed $gate A $held
    feed $gate B [reset_tap [center $gate]]
    [$gate findITerm Y] connect $gated
    feed $repeater A $gated
    [$repeater findITerm Y] connect $net
    puts "metal: $port driven by [$repeater getName] and [$gate getName] from [$buffer getName]"
}

# Name the renamed registers as the revision 1.5 RTL names them
# The proof pairs registers by the names of synthesis, and revision 1.5
# renames the registers behind the three outputs.
set names [lmap line [read_list $::env(ECO_NAMES_BEFORE)] {
    if {$line eq "" || [string match #* $line]} continue
    set line
}]
foreach {rtl_old rtl_new} {u_build_in.in_ready u_build_in.ready_held u_probe_in.in_ready u_probe_in.ready_held
                           u_out_buffer.match_valid u_out_buffer.output_valid} {
    lappend names "[string map {\\ ""} [[register $rtl_old] getName]] $rtl_new"
}
write_list $work/register_names.txt $names

# Check that no cell was added, removed or moved
set base [eco_read_cells $work/base_cells.tsv]
eco_write_cells $work/cells.tsv
set after [eco_read_cells $work/cells.tsv]
if {[dict size $base] != [dict size $after]} {
    error "metal: [dict size $base] cells before and [dict size $after] after"
}
dict for {name place} $after {
    if {![dict exists $base $name] || [dict get $base $name] ne $place} {
        error "metal: $name was added, resized or moved"
    }
}

# Write the edited layout, the changed nets, the spares in use and the
# ends whose paths changed
write_list $work/endpoints.txt $outputs
set changed [lsort -unique [concat $::eco_new_nets $::eco_touched_nets]]
write_list $work/changed_nets.txt $changed
set out [open $work/used_spares.txt w]
foreach line [read_list $::env(ECO_USED_BEFORE)] {
    if {$line ne ""} {
        puts $out $line
    }
}
foreach entry [lsort -index 0 $::used] {
    puts $out [join $entry " "]
}
close $out
eco_write_results
puts "metal: [llength $::used] spares taken, [llength $::eco_new_nets] nets made, [llength $changed] nets to route"
puts "metal: nets [llength [$block getNets]] after, $nets_before before"
