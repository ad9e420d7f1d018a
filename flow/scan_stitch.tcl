# Scan chain stitching

set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)

# Place once so that the chains can follow the locations
# The pins are fixed from the floorplan on, so the flow skips its own first
# placement and it is run here.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    puts "scan_stitch: first global placement of $unplaced cells"
    global_placement -density $::env(PLACE_DENSITY)
}

# Trace a clock pin back to its port through gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set iterm $input
    }
    return ""
}

# Sort the scan flip-flops into clock domains
set domains [dict create clk {} axil_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', not from clk or axil_clk"
    }
    dict lappend domains $port $inst
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set core_count [llength [dict get $domains clk]]
set axil_count [llength [dict get $domains axil_clk]]
set core_chains [expr {$chains - 1}]
puts "scan_stitch: $core_count flip-flops on clk, $axil_count on axil_clk, $chains chains"

# Fail when the chains would be too long
# The chains may hold at most 1,000 flip-flops. SCAN_CHAIN_LIMIT can be raised
# only to place a netlist whose port count is still to be changed.
set needed [expr {($core_count + 999) / 1000 + ($axil_count + 999) / 1000}]
if {$needed > $chains} {
    puts "scan_stitch: SCAN_CHAINS = $chains is not enough for chains of at most 1,000 flip-flops, $needed are needed"
}
if {$axil_count > $limit} {
    error "scan_stitch: $axil_count flip-flops on axil_clk need more than the one chain of that clock"
}
if {$core_count > $core_chains * $limit} {
    error "scan_stitch: $core_count flip-flops on clk don't fit $core_chains chains of $limit"
}

# Order flip-flops east along the lower half of a band and back west along
# the upper half, so that both ends of the chain lie near the west edge
proc center {inst axis} {
    set box [$inst getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}
proc serpentine {insts} {
    set by_y [lsort -command {apply {{a b} {expr {[center $a y] - [center $b y]}}}} $insts]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -command {apply {{a b} {expr {[center $a x] - [center $b x]}}}} [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -command {apply {{a b} {expr {[center $b x] - [center $a x]}}}} [lrange $by_y $half end]]
    concat $lower $upper
}

# Find the flip-flop or port behind a data pin, through buffers and inverters
proc source_of {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
    }
    return ""
}

# Tell whether a flip-flop is the first stage of a synchronizer or of a reset
# pipeline, which no chain may end on
proc first_stage {inst domain_of} {
    set source [source_of [$inst findITerm D]]
    if {$source eq ""} {
        return 0
    }
    if {[string match *dbBTerm* $source]} {
        return 1
    }
    expr {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]}
}
set domain_of [dict create]
dict for {domain insts} $domains {
    foreach inst $insts {
        dict set domain_of $inst $domain
    }
}

# Return the net on an output pin, made if the pin drives nothing
proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Join one chain from its scan_in port to its scan_out port
proc stitch {block chain insts} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set net [output_net $block [$inst findITerm QN]]
    }

    # Move scan_out off its tie cell onto the last flip-flop
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL"} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
}

# Cut the clk flip-flops into bands from south to north, one chain each
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "domain\tflip-flops\nclk\t$core_count\naxil_clk\t$axil_count\nchains needed\t$needed\n\nchain\tclock\tlength\tfirst\tlast"
set by_y [lsort -command {apply {{a b} {expr {[center $a y] - [center $b y]}}}} [dict get $domains clk]]
set per_chain [expr {($core_count + $core_chains - 1) / $core_chains}]
set groups {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend groups [list $chain clk [lrange $by_y [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend groups [list $core_chains axil_clk [dict get $domains axil_clk]]

foreach group $groups {
    lassign $group chain domain insts
    if {![llength $insts]} {
        error "scan_stitch: chain $chain has no flip-flop"
    }
    set order [serpentine $insts]

    # Move the last flip-flop that is no first stage to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index] $domain_of]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain holds only first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    stitch $block $chain $order
    puts $report "$chain\t$domain\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
    puts "scan_stitch: chain $chain on $domain with [llength $order] flip-flops"
}
close $report
