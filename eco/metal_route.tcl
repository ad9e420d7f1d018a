# Metal-only routing of the changed nets

# The 1.3 change routes on M2 to M4, and a change may name other layers
set top_layer [expr {[info exists ::env(METAL_TOP_LAYER)] ? $::env(METAL_TOP_LAYER) : "M4"}]
set bottom_layer [expr {[info exists ::env(METAL_BOTTOM_LAYER)] ? $::env(METAL_BOTTOM_LAYER) : "M2"}]
set work $::env(METAL_WORK)
file mkdir $work

# List the layers of a net's wiring, vias' layers included
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set layers [dict create]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            foreach box [[shape_via $shape] getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

# List the pins of a net that its wiring leaves apart from the rest
# Wire segments, vias and pin shapes are joined where they overlap or share
# an edge on one layer, and the pins outside the largest group of joined pins
# are returned. A net of one pin has nothing to join.
proc net_opens {net} {
    set nodes {}
    set labels {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                lappend nodes [lmap box [[shape_via $shape] getBoxes] {
                    list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
                }]
            } else {
                lappend nodes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]]
            }
            lappend labels ""
        }
    }
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend nodes $boxes
        lappend labels "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend nodes $boxes
        lappend labels "PIN [$bterm getName]"
    }

    # Join the nodes that touch
    # Nodes are sorted into 2 um squares of each layer, so that only those
    # in one square are compared.
    set count [llength $nodes]
    set parent {}
    for {set index 0} {$index < $count} {incr index} {
        lappend parent $index
    }
    set grid 2000
    set squares [dict create]
    for {set index 0} {$index < $count} {incr index} {
        foreach box [lindex $nodes $index] {
            lassign $box layer x0 y0 x1 y1
            for {set x [expr {$x0 / $grid}]} {$x <= $x1 / $grid} {incr x} {
                for {set y [expr {$y0 / $grid}]} {$y <= $y1 / $grid} {incr y} {
                    dict lappend squares $layer,$x,$y $index
                }
            }
        }
    }
    dict for {square members} $squares {
        set members [lsort -integer -unique $members]
        set size [llength $members]
        for {set i 0} {$i < $size} {incr i} {
            set first [lindex $members $i]
            for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                set second [lindex $members $j]
                set root_first [find_root $parent $first]
                set root_second [find_root $parent $second]
                if {$root_first == $root_second} continue
                if {[nodes_touch [lindex $nodes $first] [lindex $nodes $second]]} {
                    lset parent $root_second $root_first
                }
            }
        }
    }

    # Keep the pins outside the largest group
    set groups [dict create]
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $labels $index] ne ""} {
            dict lappend groups [find_root $parent $index] [lindex $labels $index]
        }
    }
    set largest ""
    dict for {root pins} $groups {
        if {$largest eq "" || [llength $pins] > [llength [dict get $groups $largest]]} {
            set largest $root
        }
    }
    set opens {}
    dict for {root pins} $groups {
        if {$root != $largest} {
            lappend opens {*}$pins
        }
    }
    return $opens
}

proc find_root {parent index} {
    while {[lindex $parent $index] != $index} {
        set index [lindex $parent $index]
    }
    return $index
}

proc nodes_touch {first second} {
    foreach a $first {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$layer ne $other} continue
            set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$overlap_x >= 0 && $overlap_y >= 0 && $overlap_x + $overlap_y > 0} {
                return 1
            }
        }
    }
    return 0
}

# Check the changed nets: opens, layers, rule violations and antennas
# The rule check covers the whole layout, and the violations that name a
# changed net count as faults. Antenna violations are reported and left,
# because a metal-only change may add no diode. Returns the count of opens,
# wires above the top layer and violations.
proc check_changed {changed folder} {
    global tech top_layer
    file mkdir $folder
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set faults 0
    dict for {name net} $changed {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set opens [net_opens $net]
        set layers [wire_layers $net]
        if {[llength $opens]} {
            incr faults
            puts "metal: OPEN $name, [llength $opens] of $pins pins apart: [join $opens {, }]"
        } else {
            puts "metal: joined $name, [expr {$pins == 1 ? "1 pin" : "$pins pins"}], on [expr {[llength $layers] ? [join $layers { }] : {no wire}}]"
        }
        foreach layer $layers {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                incr faults
                puts "metal: ABOVE $name has wire on $layer"
            }
        }
    }

    # Count the violations that name a changed net
    drt::check_drc -output_file $folder/drc.rpt
    set in [open $folder/drc.rpt]
    set sources [regexp -all -inline -line {^\s*srcs:(.*)$} [read $in]]
    close $in
    set violations 0
    foreach {line names} $sources {
        foreach source $names {
            if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
                incr violations
                break
            }
        }
    }
    puts "metal: [expr {[llength $sources] / 2}] rule violations in the layout, $violations of them on changed nets"
    incr faults $violations

    # Check the antenna rules
    set antennas 0
    dict for {name net} $changed {
        set file $folder/antenna_[regsub -all {[^A-Za-z0-9_.]} $name _].rpt
        if {[check_antennas -net $name -report_file $file] > 0} {
            incr antennas
            puts "metal: ANTENNA $name breaks the antenna rules, see $file"
        }
    }
    set rules [llength [lmap layer [$tech getLayers] {
        if {![$layer hasDefaultAntennaRule]} continue
        set layer
    }]]
    puts "metal: $antennas changed nets break the antenna rules, of which $rules layers have any"
    return $faults
}

# Count the other nets whose wiring leaves a pin apart
# Such a net had a pin moved without being listed as changed.
proc other_opens {changed} {
    set checked 0
    set opens 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
        incr checked
        set apart [net_opens $net]
        if {[llength $apart]} {
            incr opens
            if {$opens <= 20} {
                set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
                puts "metal: OPEN [$net getName], not a changed net, [llength $apart] of $pins pins apart:\
                    [join [lrange $apart 0 4] {, }]"
            }
        }
    }
    puts "metal: $checked other nets checked, $opens with pins apart"
    return $opens
}

# Run the router's own check of the wiring, if the make include names one
# It is no OpenROAD command, so its name comes with the tool settings. It
# returns the count of opens, dead ends and other faults.
proc router_wiring_check {} {
    if {![info exists ::env(METAL_WIRING_CHECK)] || $::env(METAL_WIRING_CHECK) eq ""} {
        puts "metal: SKIPPED the router's own wiring check, none is named"
        return 0
    }
    set faults [eval $::env(METAL_WIRING_CHECK)]
    puts "metal: the router's own wiring check found $faults faults"
    return $faults
}

# Read the libraries
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set tech [ord::get_db_tech]

# Read the changed nets of a layout
proc read_changed {block} {
    set changed [dict create]
    set in [open $::env(METAL_CHANGED_NETS)]
    while {[gets $in line] >= 0} {
        set name [string trim $line]
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal: changed net $name is not in the layout"
        }
        if {[$net isSpecial]} {
            error "metal: changed net $name is a special net"
        }
        dict set changed $name $net
    }
    close $in
    if {[dict size $changed] == 0} {
        error "metal: no changed nets in $::env(METAL_CHANGED_NETS)"
    }
    return $changed
}

# Check a routed layout alone when asked
# Here every net is regular again, so the rule check also sees the held
# wires as the router's own.
if {[info exists ::env(METAL_CHECK_ONLY)]} {
    read_def $::env(METAL_ROUTED_DEF)
    set changed [read_changed [ord::get_db_block]]
    puts "metal: checking [dict size $changed] changed nets of $::env(METAL_ROUTED_DEF)"
    set faults [expr {[check_changed $changed $work/check] + [other_opens $changed] + [router_wiring_check]}]
    if {$faults > 0} {
        error "metal: $faults faults in $::env(METAL_ROUTED_DEF)"
    }
    puts "metal: the changed nets of $::env(METAL_ROUTED_DEF) pass"
    exit
}

# Read the edited layout
read_def $::env(METAL_EDITED_DEF)
set block [ord::get_db_block]
set changed [read_changed $block]
puts "metal: [dict size $changed] changed nets in $::env(METAL_EDITED_DEF)"

# Check that every net with a moved pin is listed
if {[other_opens $changed] > 0} {
    error "metal: nets outside the list have pins that their wiring misses"
}

# Note the old wiring of the changed nets above the top layer
# It is taken off with the rest, so those masks change too.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
dict for {name net} $changed {
    foreach layer [wire_layers $net] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            puts "metal: WARNING old wiring of $name on $layer is taken off"
        }
    }
}

# Hold every other net as special wiring
# The router leaves special nets and their wires as they are, while it may
# move the wires of regular nets to make way. Each shape keeps its exact box,
# and vias keep their definition and origin.
set block_vias [lmap via [$block getVias] {$via getName}]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set box [odb::dbSBox_create $swire [shape_via $shape] $x $y NONE]
            } else {
                set box [odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE]
            }
            if {$box eq "NULL"} {
                error "metal: a shape of [$net getName] could not be held"
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal: $held nets held as special wiring, $shapes shapes"

# Take off the old wiring of the changed nets
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Route the changed nets on the lower layers
# The make include adds the router's own options that keep it from curing
# antennas with new cells. The count of cells is checked after all the same.
set cells [llength [$block getInsts]]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -verbose
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1 {*}[expr {[info exists ::env(METAL_ROUTE_ARGS)] ? $::env(METAL_ROUTE_ARGS) : ""}]
if {[llength [$block getInsts]] != $cells} {
    error "metal: routing changed the cell count from $cells to [llength [$block getInsts]]"
}
set in [open $work/route_drc.rpt]
set route_violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "metal: $route_violations violations left by the router"

# Check the routed nets
set faults [expr {[check_changed $changed $work/route] + $route_violations + [router_wiring_check]}]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] && [$shape getVia] ne "NULL" && [[$shape getVia] getName] ni $block_vias} {
            puts "metal: NEW VIA [[$shape getVia] getName] on $name"
            incr faults
        }
    }
}
write_def $work/metal_scratch.def
if {$faults > 0} {
    error "metal: $faults faults on the routed nets, see $work/metal_scratch.def"
}

# Read the NETS entries of the named nets
proc net_entries {file names} {
    set in [open $file]
    fconfigure $in -translation binary
    set entries [dict create]
    set section ""
    set name ""
    while {[gets $in line] >= 0} {
        if {$section eq ""} {
            if {[string match "NETS *" $line]} {
                set section NETS
            }
            continue
        }
        if {$line eq "END NETS"} break
        if {$name eq "" && [regexp {^\s*-\s+(\S+)} $line -> candidate] && [dict exists $names $candidate]} {
            set name $candidate
            set text ""
        }
        if {$name ne ""} {
            append text $line \n
            if {[regexp {;\s*$} $line]} {
                dict set entries $name $text
                set name ""
            }
        }
    }
    close $in
    return $entries
}

# Splice the routed entries into the edited layout
# Every line outside the changed nets' entries is copied as it stands.
set routed [net_entries $work/metal_scratch.def $changed]
dict for {name net} $changed {
    if {![dict exists $routed $name]} {
        error "metal: $name is not among the nets of $work/metal_scratch.def"
    }
}
set in [open $::env(METAL_EDITED_DEF)]
set out [open $::env(METAL_ROUTED_DEF) w]
fconfigure $in -translation binary
fconfigure $out -translation binary
set section ""
set skipping 0
set spliced 0
while {[gets $in line] >= 0} {
    if {$section eq "" && [string match "NETS *" $line]} {
        set section NETS
    } elseif {$section eq "NETS" && $line eq "END NETS"} {
        set section done
    }
    if {$section eq "NETS" && !$skipping && [regexp {^\s*-\s+(\S+)} $line -> name] && [dict exists $routed $name]} {
        puts -nonewline $out [dict get $routed $name]
        dict unset routed $name
        incr spliced
        set skipping 1
    }
    if {$skipping} {
        if {[regexp {;\s*$} $line]} {
            set skipping 0
        }
        continue
    }
    puts $out $line
}
close $in
close $out
if {$spliced != [dict size $changed]} {
    error "metal: $spliced of [dict size $changed] changed nets found in $::env(METAL_EDITED_DEF)"
}
puts "metal: $spliced nets spliced into $::env(METAL_ROUTED_DEF)"
