# Metal-only change of revision 1.3: logic on the spare cells

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(ECO_OUTPUT)
set ::eco_new_nets {}
set ::eco_touched_nets {}

# Read the 820 MHz bin of release 1.2
eco_read_design
set block [ord::get_db_block]
eco_write_cells $work/base_cells.tsv
set nets_before [llength [$block getNets]]

# Find the registers that change
set ack_error [register u_csr.ack_error]
set read3 [register "u_csr.ack_rdata\[3\]"]
set read12 [register "u_csr.ack_rdata\[12\]"]
set read13 [register "u_csr.ack_rdata\[13\]"]
set reset_copy [register "u_csr.reset_stage\[1\]"]

# Find the nets that the new logic reads
# Revision 1.1 raised ID bit 12 with an AO21 of access and the decode of
# 0x000 ahead of ack_rdata[12]. The decode of 0x000 is the AND of the common
# zero bits and of the inverted bits 5, 3 and 2, each of which selects the
# write or the read address by req_write.
proc gate_of {net master} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match $master* [master_of $driver]]} {
        error "metal: [$net getName] is not driven by $master"
    }
    return [$driver getInst]
}
set id_gate [gate_of [pin_net $read12 D] AO21]
set access [pin_net $id_gate A1]
set select_0 [pin_net $id_gate A2]
set read12_old [pin_net $id_gate B]
set decode_0 [gate_of $select_0 AND2]
set common [pin_net $decode_0 A]
set zeros [gate_of [pin_net $decode_0 B] AND3]
set address_n5 [pin_net $zeros A]
set address_n3 [pin_net $zeros B]
set address_n2 [pin_net $zeros C]
set request_write [pin_net [gate_of $address_n5 AO22] A1]
set error_old [pin_net $ack_error D]
set read3_old [pin_net $read3 D]
set read13_old [pin_net $read13 D]
set core_reset_n [pin_net $reset_copy QN]
set strobe0_n [pin_net [register "u_axil_regs.w_strb\[0\]"] QN]
set data2_n [pin_net [register "u_axil_regs.w_data\[2\]"] QN]
foreach name {access select_0 read12_old common address_n5 address_n3 address_n2 request_write
              error_old read3_old read13_old core_reset_n strobe0_n data2_n} {
    puts "metal: $name is [[set $name] getName]"
}

# Rank the spare groups by distance from the registers unit
set unit [mean_center [lmap inst [$block getInsts] {
    if {![string match u_csr.* [$inst getName]]} continue
    set inst
}]]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] && $kind ni {tielo tiehi}} {
        dict lappend groups $group $inst
    }
}
set ranked [lsort -real -index 1 [lmap group [dict keys $groups] {
    lassign [mean_center [lmap inst [dict get $groups $group] {
        if {[string match *_sdfh_* [$inst getName]]} continue
        set inst
    }]] x y
    list $group [expr {hypot($x - [lindex $unit 0], $y - [lindex $unit 1])}]
}]]
puts "metal: nearest groups [join [lmap pair [lrange $ranked 0 3] {
    format {g%s at %.1f um} [lindex $pair 0] [expr {[lindex $pair 1] / [$block getDbUnitsPerMicron]}]
}] {, }]"

# Take a free spare of a kind from the nearest group that has one
set ::used {}
proc take {kind function} {
    foreach pair $::ranked {
        foreach inst [dict get $::groups [lindex $pair 0]] {
            if {[regexp "_${kind}_\\d+\$" [$inst getName]] && [lsearch -exact -index 0 $::used [$inst getName]] < 0} {
                $inst setDoNotTouch 0
                lappend ::used [list [$inst getName] [[$inst getMaster] getName] $function]
                return $inst
            }
        }
    }
    error "metal: no free spare of kind $kind"
}

# Move a spare's input from its tie to a logic net
# The tie net keeps dont_touch for the free spares on it, and the database
# refuses to disconnect a pin from a dont_touch net, so it is cleared around
# the disconnect only.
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

# Tell whether a net's wiring stays on M1 to M4
# A new load on a net that reaches M5 would have the router rewire all of
# it, and so change masks above M4.
set ::held_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9 Pad}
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

# List a net and its copies behind buffers and inverters, with the inversions
proc copies {net {inversions 0} {depth 0}} {
    set found [list [list $net $inversions]]
    if {$depth > 8} {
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

# Find the copy of a signal that a new load may read
# It is the nearest copy of the same polarity whose wiring stays on M1 to
# M4, or failing that the nearest of the other polarity behind a spare
# inverter.
set ::taps 0
proc tap {net place} {
    if {[string match eco13_* [$net getName]]} {
        return $net
    }
    lassign $place x y
    set best [dict create]
    foreach entry [copies $net] {
        lassign $entry copy inversions
        if {![stays_low $copy]} continue
        set driver [driver_of $copy]
        if {$driver eq ""} continue
        lassign [center [$driver getInst]] dx dy
        set parity [expr {$inversions % 2}]
        set distance [expr {hypot($dx - $x, $dy - $y)}]
        if {![dict exists $best $parity] || $distance < [lindex [dict get $best $parity] 1]} {
            dict set best $parity [list $copy $distance]
        }
    }
    if {[dict exists $best 0]} {
        set copy [lindex [dict get $best 0] 0]
        if {$copy ne $net} {
            puts "metal: [$net getName] read as its copy [$copy getName]"
        }
        return $copy
    }
    if {[dict exists $best 1]} {
        set copy [lindex [dict get $best 1] 0]
        set inverter [take inv copy]
        set output [eco_net eco13_tap[incr ::taps]]
        [$inverter findITerm Y] connect $output
        feed $inverter A $copy
        puts "metal: [$net getName] read as [$copy getName] through [$inverter getName]"
        return $output
    }
    error "metal: no copy of [$net getName] stays on M1 to M4"
}

# Build one gate on a spare: kind, function, output net, inputs
proc gate {kind function output inputs} {
    set inst [take $kind $function]
    set net [eco_net eco13_$output]
    [$inst findITerm Y] connect $net
    foreach {pin input} $inputs {
        feed $inst $pin [tap $input [center $inst]]
    }
    return $net
}

# Decode the low addresses and tell a write to a read-only register
# The address nets are inverted, so low_block holds for 0x000 to 0x00C, and
# CTRL and SEED are the two of these with bit 2 set.
set low_block [gate and2 decode low_block [list A $common B $address_n5]]
set low_block_n [gate nand2 decode low_block_n [list A $common B $address_n5]]
set read_only_write [gate oa21 refuse read_only_write [list A1 $address_n2 A2 $low_block_n B $request_write]]

# Answer SLVERR on a read-only write
# ack_error loads only on access, so the new term is ANDed with it.
set error_next [gate ao21 refuse error_next [list A1 $access A2 $read_only_write B $error_old]]

# Take the spare flip-flop for WRITE_ERROR
# It keeps the clock, scan input and scan enable that release 1.2 gave it,
# and its QN, which also feeds the next flop of its chain, is WRITE_ERROR
# inverted.
set flop [take sdfh write_error]
write_list $work/register_names.txt [list "[$flop getName] u_csr.write_error"]
set write_error_n [pin_net $flop QN]
if {$write_error_n eq "NULL"} {
    error "metal: [$flop getName] has no QN net"
}
set write_error [gate inv write_error write_error [list A $write_error_n]]

# Set WRITE_ERROR on every write that is answered SLVERR
set write_access [gate and2 write_error write_access [list A $access B $request_write]]
set error_set [gate ao22 write_error error_set \
    [list A1 $write_access A2 $error_old B1 $access B2 $read_only_write]]

# Clear it on a CTRL write of CLEAR_ERROR with strobe 0, or a core reset
set ctrl_or_seed [gate nor2 decode ctrl_or_seed [list A $address_n2 B $low_block_n]]
set ctrl_n [gate nand2 decode ctrl_n [list A $ctrl_or_seed B $address_n3]]
set clear_data [gate nor2 clear_error clear_data [list A $strobe0_n B $data2_n]]
set clear_write_n [gate nand2 clear_error clear_write_n [list A $write_access B $clear_data]]
set error_hold [gate oa21 write_error error_hold [list A1 $ctrl_n A2 $clear_write_n B $write_error]]
set error_flop_next [gate ao22 write_error error_flop_next \
    [list A1 $core_reset_n A2 $error_set B1 $core_reset_n B2 $error_hold]]
feed $flop D $error_flop_next

# Read WRITE_ERROR as STATUS bit 3
set status_n [gate nand2 decode status_n [list A $low_block B $address_n2]]
set error_bit_n [gate or2 status error_bit_n [list A $address_n3 B $write_error_n]]
set status_error [gate nor2 status status_error [list A $status_n B $error_bit_n]]
set read3_next [gate ao21 status read3_next [list A1 $access A2 $status_error B $read3_old]]
rewire [$read3 findITerm D] $read3_next

# Move the ID bit from 12 to 13
# The AO21 of revision 1.1 now raises bit 13, and bit 12 takes its old next
# state back.
set id_next [pin_net $id_gate Y]
rewire [$read12 findITerm D] $read12_old
rewire [$id_gate findITerm B] $read13_old
rewire [$read13 findITerm D] $id_next
rewire [$ack_error findITerm D] $error_next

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

# Write the edited layout, the changed nets, the spares taken and the
# registers whose next state changed
write_list $work/endpoints.txt [lmap inst [list $ack_error $read3 $read12 $read13 $flop] {
    string map {\\ ""} [$inst getName]
}]
set changed [lsort -unique [concat $::eco_new_nets $::eco_touched_nets]]
write_list $work/changed_nets.txt $changed
set out [open $work/used_spares.txt w]
puts $out "# spare kind function"
foreach entry [lsort -index 0 $::used] {
    puts $out [join $entry " "]
}
close $out
eco_write_results
puts "metal: [llength $::used] spares taken, [llength $::eco_new_nets] nets made, [llength $changed] nets to route"
puts "metal: nets [llength [$block getNets]] after, $nets_before before"
