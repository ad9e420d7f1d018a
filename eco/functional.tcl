# Functional ECO of revision 1.1: logic, placement and routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

set work $::env(ECO_OUTPUT)
set banks 4
set distance_low 59
set distance_bits 4
set repeater_cell $::env(ECO_REPEATER)
set scan_master $::env(ECO_SCAN_FLOP)
set ::eco_new_cells {}
set ::eco_new_nets {}
set ::eco_touched_nets {}

# Read the routed 1.0 database and list its cells
eco_read_design
set block [ord::get_db_block]
set repeater_spacing [ord::microns_to_dbu $::env(ECO_REPEATER_SPACING)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
eco_write_cells $work/base_cells.tsv
set spacers_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend spacers_before [$inst getName]
    }
}
global_route -start_incremental

# Spread the cells of one group around its anchor
# Neighbouring cells start a site pitch and a row apart, so that the fill
# taken out around each leaves room for all.
proc spot {anchor index} {
    lassign $anchor x y
    set pitch [ord::microns_to_dbu 1.2]
    set column [expr {$index % 6 - 3}]
    set row [expr {$index / 6 - 1}]
    list [expr {$x + $column * $pitch}] [expr {$y + $row * $::row_height}]
}

# Find the counters' inputs from the banks
# The clock gate of the OCCUPANCY counter (index 5) is enabled by the OR of
# bank_stored and of the sync clear, that of DISPLACEMENTS (index 4) by the
# OR of bank_displaced and the same clear. The inputs are taken at the
# registers unit's end of the wires.
proc counter_inputs {counter} {
    set gate [lindex [lmap inst [[ord::get_db_block] getInsts] {
        if {[string first [db_name u_csr.g_counter\[$counter\].u_gate.] [$inst getName]] != 0 ||
            ![string match ICG* [[$inst getMaster] getName]]} continue
        set inst
    }] 0]
    set enable [driver_of [pin_net $gate ENA]]
    if {![string match OR* [master_of $enable]]} {
        error "functional: the enable of counter $counter comes from [master_of $enable], not an OR"
    }
    set inputs [dict create]
    foreach iterm [[$enable getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        lassign [logic_source $net] source inversions
        set bank ""
        if {$source ne ""} {
            regexp {^u_bank\\\[(\d+)\\\]\.} [[$source getInst] getName] -> bank
        }
        if {$bank eq ""} {
            if {[dict exists $inputs clear]} {
                error "functional: the enable of counter $counter has two inputs from outside the banks"
            }
            dict set inputs clear $net
        } else {
            dict set inputs $bank $net
        }
    }
    return $inputs
}
set stored [counter_inputs 5]
set displaced [counter_inputs 4]
if {[[dict get $stored clear] getName] ne [[dict get $displaced clear] getName]} {
    error "functional: the counters' enables have different clears"
}
set clear [dict get $stored clear]
for {set bank 0} {$bank < $banks} {incr bank} {
    if {![dict exists $stored $bank] || ![dict exists $displaced $bank]} {
        error "functional: bank $bank has no stored or displaced input at the counters"
    }
}
puts "functional: clear [$clear getName], stored and displaced of $banks banks found at the counters"
foreach bank [dict keys $stored] {
    if {$bank ne "clear"} {
        lappend counter_gates [[lindex [input_loads [dict get $stored $bank]] 0] getInst]
    }
}
set anchor [mean_center $counter_gates]

# Find access, the enable of the acknowledge registers
# It is the one signal that reaches the next-state logic of every ack_rdata
# bit in true polarity, through buffers or inverter pairs alone.
proc next_state_sources {flop} {
    set sources {}
    foreach iterm [[[lindex [logic_source [pin_net $flop D]] 0] getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [logic_source [$iterm getNet]] driver inversions
        if {$driver ne "" && $inversions % 2 == 0} {
            lappend sources [[$driver getInst] getName]
        }
    }
    lsort -unique $sources
}
set common [next_state_sources [register "u_csr.ack_rdata\[0\]"]]
for {set bit 1} {$bit < 32} {incr bit} {
    set sources [next_state_sources [register "u_csr.ack_rdata\[$bit\]"]]
    set common [lmap name $common {
        if {$name ni $sources} continue
        set name
    }]
}
if {[llength $common] != 1} {
    error "functional: [llength $common] candidates for access: $common"
}
set access [[[$block findInst [lindex $common 0]] findITerm Y] getNet]
puts "functional: access [$access getName]"

# Find the address registers of the AXI4-Lite side
# req_addr is the write address while req_write is set, else the read
# address. Synthesis merged its low bits into the decode, so the ECO selects
# its own copy from the registers.
set request [register u_axil_regs.req_write]
set address_registers {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address_registers [register "u_axil_regs.aw_addr\[$bit\]"] [register "u_axil_regs.ar_addr\[$bit\]"]
}
set decode_anchor [mean_center $address_registers]

# Build MAX_DISTANCE's registers
# They are scan flip-flops named as synthesis named them, clocked from the
# nearest leaf of the clk tree that no clock gate drives.
set flops {}
set flop_anchor [spot $anchor 0]
set neighbours [lsort -real -index 1 [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    list $inst [expr {hypot($x - [lindex $flop_anchor 0], $y - [lindex $flop_anchor 1])}]
}]]
set clock_net ""
foreach pair $neighbours {
    set net [pin_net [lindex $pair 0] CLK]
    set driver [driver_of $net]
    if {$driver ne "" && [is_buffer [master_of $driver]] && [clock_root $net] eq {clk 0}} {
        set clock_net $net
        break
    }
}
if {$clock_net eq ""} {
    error "functional: no ungated clk leaf found"
}
puts "functional: new registers on [$clock_net getName]"
for {set bit 0} {$bit < $distance_bits} {incr bit} {
    set name [db_name "u_csr.max_distance\[$bit\]"]\$_SDFFE_PP0P_
    lappend flops [eco_cell $scan_master $name [spot $flop_anchor [expr {$bit + 1}]] [list CLK $clock_net]]
}

# Take each register's value in true polarity
# The flip-flops hold the value and give its complement on QN.
set index 10
for {set bit 0} {$bit < $distance_bits} {incr bit} {
    set flop [lindex $flops $bit]
    set inverted [eco_net eco11_max_distance_n$bit]
    [$flop findITerm QN] connect $inverted
    set value($bit) [eco_net eco11_max_distance$bit]
    eco_cell INVx1_ASAP7_75t_R eco11_max_distance_inv$bit [spot $anchor [incr index]] [list A $inverted Y $value($bit)]
}

# Take the distance of each bank's decide entry beside its register
# One inverter per bit gives the true value and the only new load on the
# decide register's output, which the write multiplexer and the ring read.
for {set bank 0} {$bank < $banks} {incr bank} {
    for {set bit 0} {$bit < $distance_bits} {incr bit} {
        set flop [register "u_bank\[$bank\].u_core.decide_entry\[[expr {$distance_low + $bit}]\]"]
        set distance($bank,$bit) [eco_net eco11_bank${bank}_distance$bit]
        set net [pin_net $flop QN]
        eco_cell INVx2_ASAP7_75t_L eco11_bank${bank}_distance_inv$bit [center $flop] \
            [list A $net Y $distance($bank,$bit)]
        lappend ::eco_touched_nets [$net getName]
    }
}

# Tell which banks took a slot
# took is bank_stored | bank_displaced, whose wires already reach the
# counters.
for {set bank 0} {$bank < $banks} {incr bank} {
    set took($bank) [eco_net eco11_took$bank]
    eco_cell OR2x2_ASAP7_75t_R eco11_took_or$bank [spot $anchor [incr index]] \
        [list A [dict get $stored $bank] B [dict get $displaced $bank] Y $took($bank)]
    lappend ::eco_touched_nets [[dict get $stored $bank] getName] [[dict get $displaced $bank] getName]
}

# Find the largest distance, bit by bit from the top
# A bank's distance is a candidate while the bank took a slot and its bits
# so far equal the largest; the register's own value is always one. Each
# bit is the OR of the candidates' bits, and a candidate whose bit is 0
# drops out when that OR is 1.
# The chain of the four bits runs after a long wire from the far banks, so
# its cells are LVT.
proc max_cell {master name connections} {
    global anchor index
    eco_cell [string map {_75t_R _75t_L} $master] $name [spot $anchor [incr index]] $connections
}
for {set bank 0} {$bank < $banks} {incr bank} {
    set alive($bank) $took($bank)
}
set alive(own) ""
for {set bit [expr {$distance_bits - 1}]} {$bit >= 0} {incr bit -1} {
    set pair0 [eco_net eco11_bit${bit}_banks01]
    set pair1 [eco_net eco11_bit${bit}_banks23]
    max_cell AO22x1_ASAP7_75t_R eco11_bit${bit}_ao01 [list A1 $alive(0) A2 $distance(0,$bit) B1 $alive(1) B2 $distance(1,$bit) Y $pair0]
    max_cell AO22x1_ASAP7_75t_R eco11_bit${bit}_ao23 [list A1 $alive(2) A2 $distance(2,$bit) B1 $alive(3) B2 $distance(3,$bit) Y $pair1]
    set largest_n($bit) [eco_net eco11_largest_n$bit]
    if {$alive(own) eq ""} {
        max_cell NOR3x2_ASAP7_75t_R eco11_bit${bit}_nor [list A $pair0 B $pair1 C $value($bit) Y $largest_n($bit)]
    } else {
        set with_own [eco_net eco11_bit${bit}_own]
        max_cell AO21x1_ASAP7_75t_R eco11_bit${bit}_ao_own [list A1 $alive(own) A2 $value($bit) B $pair0 Y $with_own]
        max_cell NOR2x2_ASAP7_75t_R eco11_bit${bit}_nor [list A $with_own B $pair1 Y $largest_n($bit)]
    }
    if {$bit == 0} {
        break
    }
    for {set bank 0} {$bank < $banks} {incr bank} {
        set next [eco_net eco11_bit${bit}_alive$bank]
        max_cell OA21x2_ASAP7_75t_R eco11_bit${bit}_oa$bank [list A1 $distance($bank,$bit) A2 $largest_n($bit) B $alive($bank) Y $next]
        set alive($bank) $next
    }
    set next [eco_net eco11_bit${bit}_alive_own]
    if {$alive(own) eq ""} {
        max_cell OR2x2_ASAP7_75t_R eco11_bit${bit}_or_own [list A $value($bit) B $largest_n($bit) Y $next]
    } else {
        max_cell OA21x2_ASAP7_75t_R eco11_bit${bit}_oa_own [list A1 $value($bit) A2 $largest_n($bit) B $alive(own) Y $next]
    }
    set alive(own) $next
}

# Load the largest distance, or zero on the sync clear of the counters
for {set bit 0} {$bit < $distance_bits} {incr bit} {
    set next [eco_net eco11_max_distance_next$bit]
    max_cell NOR2x1_ASAP7_75t_R eco11_clear$bit [list A $largest_n($bit) B $clear Y $next]
    [[lindex $flops $bit] findITerm D] connect $next
}
lappend ::eco_touched_nets [$clear getName]

# Select req_addr, inverted, and decode 0x02C and 0x000
set index 0
proc decode_cell {master name connections} {
    global decode_anchor index
    eco_cell $master $name [spot $decode_anchor [incr index]] $connections
}
set write [eco_net eco11_request_write]
decode_cell INVx1_ASAP7_75t_R eco11_request_write_inv [list A [pin_net $request QN] Y $write]
lappend ::eco_touched_nets [[pin_net $request QN] getName]
set address_n {}
foreach {write_register read_register} $address_registers {
    set bit [llength $address_n]
    set net [eco_net eco11_address_n$bit]
    decode_cell AO22x1_ASAP7_75t_R eco11_address_select$bit \
        [list A1 $write A2 [pin_net $write_register QN] B1 [pin_net $request QN] B2 [pin_net $read_register QN] Y $net]
    lappend address_n $net
    lappend ::eco_touched_nets [[pin_net $write_register QN] getName] [[pin_net $read_register QN] getName]
}
lassign [lreverse $address_n] a11 a10 a9 a8 a7 a6 a5 a4 a3 a2 a1 a0
foreach name {high middle low ones zeros common select_2c select_0} {
    set decoded($name) [eco_net eco11_address_$name]
}
decode_cell AND3x1_ASAP7_75t_R eco11_decode_high [list A $a11 B $a10 C $a9 Y $decoded(high)]
decode_cell AND3x1_ASAP7_75t_R eco11_decode_middle [list A $a8 B $a7 C $a6 Y $decoded(middle)]
decode_cell AND3x1_ASAP7_75t_R eco11_decode_low [list A $a4 B $a1 C $a0 Y $decoded(low)]
decode_cell AND3x1_ASAP7_75t_R eco11_decode_common [list A $decoded(high) B $decoded(middle) C $decoded(low) Y $decoded(common)]
decode_cell NOR3x1_ASAP7_75t_R eco11_decode_ones [list A $a5 B $a3 C $a2 Y $decoded(ones)]
decode_cell AND3x1_ASAP7_75t_R eco11_decode_zeros [list A $a5 B $a3 C $a2 Y $decoded(zeros)]
decode_cell AND2x2_ASAP7_75t_R eco11_decode_2c [list A $decoded(common) B $decoded(ones) Y $decoded(select_2c)]
decode_cell AND2x2_ASAP7_75t_R eco11_decode_0 [list A $decoded(common) B $decoded(zeros) Y $decoded(select_0)]

# Change the next state of a register
# The new gate takes the old next state on its pin B, so that only the
# register's D pin moves.
proc next_state_gate {flop master name connections} {
    set old [pin_net $flop D]
    set new [eco_net ${name}_next]
    eco_cell $master $name [center $flop] [list {*}$connections B $old Y $new]
    rewire [$flop findITerm D] $new
}

# Read MAX_DISTANCE at 0x02C into ack_rdata[3:0]
# A register loads only on access, so the term is ANDed with access.
set read_2c [eco_net eco11_read_2c]
decode_cell AND2x2_ASAP7_75t_R eco11_read_2c_and [list A $access B $decoded(select_2c) Y $read_2c]
for {set bit 0} {$bit < $distance_bits} {incr bit} {
    next_state_gate [register "u_csr.ack_rdata\[$bit\]"] AO21x1_ASAP7_75t_R eco11_read_data$bit \
        [list A1 $read_2c A2 $value($bit)]
}

# Raise ID bit 12, MINOR = 1
next_state_gate [register "u_csr.ack_rdata\[12\]"] AO21x1_ASAP7_75t_R eco11_read_data12 \
    [list A1 $access A2 $decoded(select_0)]

# Answer OKAY at 0x02C
set read_2c_n [eco_net eco11_read_2c_n]
decode_cell NAND2x1_ASAP7_75t_R eco11_read_2c_nand [list A $access B $decoded(select_2c) Y $read_2c_n]
next_state_gate [register u_csr.ack_error] AND2x2_ASAP7_75t_R eco11_access_error [list A $read_2c_n]
lappend ::eco_touched_nets [$access getName]

# Stitch the new registers into the nearest chain on clk
# The chains are traced back from their scan_out ports, QN to SI, so that
# the one that is cut and its length are known.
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
            error "functional: chain $chain breaks at [$net getName]"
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
set limit $::env(SCAN_CHAIN_LIMIT)
set next_flop ""
foreach pair $neighbours {
    set inst [lindex $pair 0]
    if {![dict exists $chain_of [$inst getName]]} continue
    set chain [dict get $chain_of [$inst getName]]
    if {[lindex [clock_root [pin_net $inst CLK]] 0] ne "clk"} continue
    if {[dict get $chain_length $chain] + $distance_bits > $limit} continue
    set next_flop $inst
    break
}
if {$next_flop eq ""} {
    error "functional: no chain on clk has room for $distance_bits flip-flops"
}
set chain [dict get $chain_of [$next_flop getName]]
puts "functional: new registers go ahead of [$next_flop getName] on chain $chain of [dict get $chain_length $chain]"

# Cut the link into that flip-flop
# The old link's net, with any hold buffer on it, now ends at the first new
# register, so the buffer still pads a link from the same launching flop.
set scan_enable [pin_net $next_flop SE]
set link [pin_net $next_flop SI]
foreach flop $flops {
    [$flop findITerm SI] connect $link
    [$flop findITerm SE] connect $scan_enable
    set link [pin_net $flop QN]
}
rewire [$next_flop findITerm SI] $link
lappend ::eco_touched_nets [$scan_enable getName] [$clock_net getName]
write_list $work/scan_link.txt [list [$next_flop getName] $chain [expr {[dict get $chain_length $chain] + $distance_bits}]]

# Repeat the distances from each bank to the registers unit
# The wires run down the channel beside the decide registers and then west
# along the row of the counters, with a repeater at each spacing.
for {set bank 0} {$bank < $banks} {incr bank} {
    for {set bit 0} {$bit < $distance_bits} {incr bit} {
        set net $distance($bank,$bit)
        lassign [center [[driver_of $net] getInst]] x0 y0
        lassign [mean_center [lmap iterm [input_loads $net] {$iterm getInst}]] x1 y1
        set vertical [expr {abs($y1 - $y0)}]
        set length [expr {$vertical + abs($x1 - $x0)}]
        set count [expr {int($length / $repeater_spacing)}]
        for {set step 1} {$step <= $count} {incr step} {
            set along [expr {$length * $step / ($count + 1)}]
            if {$along <= $vertical} {
                set x $x0
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
            } else {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $vertical)}]
                set y $y1
            }
            set y [expr {$y + $bit * $row_height}]
            set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells */$repeater_cell] 0] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco11_bank${bank}_repeater${bit}_$step -net_name eco11_bank${bank}_distance${bit}_$step]
            set buffer [$block findInst [get_full_name $buffer]]
            lappend ::eco_new_cells [$buffer getName]
            set net [pin_net $buffer Y]
            lappend ::eco_new_nets [$net getName]
        }
    }
}
puts "functional: [llength $::eco_new_cells] cells added"

# Place the new cells with every other cell held
eco_place $::eco_new_cells
set spacers_after [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set spacers_after [$inst getName] 1
    }
}
set fill_removed [llength [lmap name $spacers_before {
    if {[dict exists $spacers_after $name]} continue
    set name
}]]
puts "functional: $fill_removed fill and decap cells of the 1.0 database taken out"

# Route the nets that were made or changed
set nets [lsort -unique [concat $::eco_new_nets $::eco_touched_nets [nets_of_cells $::eco_new_cells]]]
eco_route $nets
eco_check_routes

# Save the step for the hold repair
write_list $work/cells_added.txt $::eco_new_cells
write_list $work/nets_routed.txt $nets
write_list $work/base_spacers.txt $spacers_before
write_db $work/functional.odb
puts "functional: wrote $work/functional.odb"
