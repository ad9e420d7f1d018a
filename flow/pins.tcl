# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the south edge order from the interface description
set interface [file normalize [file join [file dirname [info script]] .. doc interface.rst]]
set stream [open $interface]
set lines [split [read $stream] "\n"]
close $stream
set start [lsearch -exact $lines "South edge order"]
if {$start < 0} {
    error "pins: no South edge order section in $interface"
}
set south_ports {}
set rules 0
foreach line [lrange $lines $start end] {
    if {[regexp {^=+( +=+)+\s*$} $line]} {
        incr rules
        if {$rules == 3} {
            break
        }
    } elseif {$rules == 2 && [regexp {^\s*(\d+)\s+(\w+)\s+(\d+)\s*$} $line -> order port width]} {
        lappend south_ports [list $port $width]
    }
}
if {![llength $south_ports]} {
    error "pins: the South edge order table of $interface has no rows"
}

# List the bits of a port, LSB first
proc port_bits {block port width} {
    if {$width == 1 && [$block findBTerm $port] ne "NULL"} {
        return [list $port]
    }
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$port\[$bit\]"
    }
    foreach bit $bits {
        if {[$block findBTerm $bit] eq "NULL"} {
            error "pins: $bit is not a port of the design"
        }
    }
    return $bits
}

# Return the tracks of a layer in one direction, in um
proc tracks {block layer axis} {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set dbu [$block getDbUnitsPerMicron]
    set result {}
    foreach track [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        lappend result [expr {double($track) / $dbu}]
    }
    return $result
}

# Spread pins evenly from low to high, each on the nearest free track
proc spread {pins low high track_list} {
    set count [llength $pins]
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0}]
    set places {}
    set last -1
    foreach pin $pins {
        set want [expr {$low + [llength $places] * $step}]
        set index [lsearch -sorted -real -bisect $track_list $want]
        if {$index <= $last} {
            set index [expr {$last + 1}]
        }
        lappend places [lindex $track_list $index]
        set last $index
    }
    return $places
}

set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Place the south edge, west to east
set south {}
foreach entry $south_ports {
    lassign $entry port width
    lappend south {*}[port_bits $block $port $width]
}
set south_x [spread $south [expr {$core_lx + 1.0}] [expr {$core_ux - 1.0}] [tracks $block M5 x]]
foreach pin $south x $south_x {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
}
puts "pins: [llength $south] on the south edge from [lindex $south 0] to [lindex $south end]"

# Collect the west edge, south to north
set axil {}
foreach {port width} {s_axil_awvalid 1 s_axil_awready 1 s_axil_awaddr 12 s_axil_awprot 3
    s_axil_wvalid 1 s_axil_wready 1 s_axil_wdata 32 s_axil_wstrb 4
    s_axil_bvalid 1 s_axil_bready 1 s_axil_bresp 2
    s_axil_arvalid 1 s_axil_arready 1 s_axil_araddr 12 s_axil_arprot 3
    s_axil_rvalid 1 s_axil_rready 1 s_axil_rdata 32 s_axil_rresp 2} {
    lappend axil {*}[port_bits $block $port $width]
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set last_chain [expr {$chains - 1}]
set control [list "scan_in\[$last_chain\]" "scan_out\[$last_chain\]" axil_rst_n axil_clk clk rst_n scan_en]
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend control "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Pack the AXI4-Lite bus into the south end next to the registers unit
set west_y [tracks $block M4 y]
set axil_top [expr {$core_ly + 1.0 + 0.48 * ([llength $axil] - 1)}]
set axil_y [spread $axil [expr {$core_ly + 1.0}] $axil_top $west_y]
set control_y [spread $control [expr {$axil_top + 2.0}] [expr {$core_uy - 1.0}] $west_y]
foreach pin [concat $axil $control] y [concat $axil_y $control_y] {
    place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
}
puts "pins: [expr {[llength $axil] + [llength $control]}] on the west edge"

# Fail on a port left without a place
set placed [concat $south $axil $control]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "pins: [$bterm getName] has no place on the south or west edge"
    }
}
