# 1 GHz round: database of the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] functional_query.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty $lib
}
read_def $::env(METAL_ROUTED_DEF)
set block [ord::get_db_block]
puts "speed: read $::env(METAL_ROUTED_DEF)"

# Join every cell's supply pins to VDD and VSS
# The fill and decap that a round puts back come without these joins, and a
# DEF then lists each joined cell in place of every cell.
set joined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
        set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        if {$net eq "NULL"} {
            error "speed: no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        $iterm connect $net
        $iterm setSpecial
        incr joined
    }
}
puts "speed: $joined supply pins joined"

# Keep the free spares and their tie nets out of later repair
# A DEF carries no dont_touch, so it is set again by name after each splice.
set used [dict create]
foreach line [read_list $::env(SPEED_USED_SPARES)] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    dict set used [lindex $line 0] [lindex $line 2]
}
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
set tie_nets 0
foreach net [$block getNets] {
    if {[regexp {^spare_g\d+_(lo|hi)$} [$net getName]]} {
        $net setDoNotTouch 1
        incr tie_nets
    }
}
puts "speed: $kept free spare cells and ties and $tie_nets tie nets marked dont_touch, [dict size $used] spares in use"

# Write the round's results and the used spares with their present cells
eco_write_results
set out [open $::env(ECO_OUTPUT)/used_spares.txt w]
puts $out "# spare kind function"
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "speed: used spare $name is missing"
    }
    puts $out "$name [[$inst getMaster] getName] [dict get $used $name]"
}
close $out

# Count the changes since the 820 MHz bin of release 1.3
set base [eco_read_cells $::env(ECO_BASE_CELLS)]
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    if {![eco_counted [$inst getMaster]]} continue
    set name [$inst getName]
    if {![dict exists $base $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $base $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        dict incr counts resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        dict incr counts moved
    }
}
dict for {name place} $base {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
set touched [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]}]
puts "speed: since the start [join [lmap {kind count} $counts {list $count $kind}] {, }], $touched touched of [dict size $base]"
