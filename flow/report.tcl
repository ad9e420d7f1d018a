# Placement report

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT_FILE) w]
puts "report: timing, units, utilization and thresholds into $::env(REPORT_FILE)"

# Name the unit of an instance from its path
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_[a-z_]+(\[\d+\])?)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(TAP|PHY)_} $name]} {
        return taps
    }
    if {[regexp {^(input|output|place|rebuffer|split|wire|max_cap|max_length|hold|clkbuf|load_slew)\d+} $name]} {
        return layout
    }
    return hjt_slice
}

# Setup timing at the slow corner
with_output_to_variable summary {report_worst_slack -max -digits 1}
with_output_to_variable total {report_tns -digits 1}
puts $out "Setup at the slow corner, ideal clocks, before the clock tree"
puts $out "[string trim $summary]\n[string trim $total]\n"

# Group the endpoints by unit
with_output_to_variable ends {report_checks -path_delay max -group_path_count 100000 -format end}
set worst [dict create]
set failing [dict create]
foreach line [split $ends "\n"] {
    if {![regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> pin required actual slack]} {
        continue
    }
    set cell [lindex [split $pin /] 0]
    set unit [expr {[string first / $pin] < 0 ? "ports" : [unit_of $cell]}]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
        dict set worst $unit [list $pin $slack]
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}
puts $out "Worst setup endpoint by unit (ps)"
puts $out [format "%-16s %9s %8s  %s" unit slack failing endpoint]
foreach entry [lsort -real -index 1 [lmap {unit value} $worst {list $unit [lindex $value 1] [lindex $value 0]}]] {
    lassign $entry unit slack pin
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $out [format "%-16s %9.1f %8d  %s" $unit $slack $count $pin]
}
puts $out ""

# Show the worst path of the three worst units
foreach entry [lrange [lsort -real -index 1 [lmap {unit value} $worst {list $unit [lindex $value 1] [lindex $value 0]}]] 0 2] {
    lassign $entry unit slack pin
    with_output_to_variable path {report_checks -path_delay max -to [get_pins $pin] -fields {slew cap fanout} -digits 1}
    puts $out "Worst path into $unit\n$path"
}

# Count cells and area by unit
set cells [dict create]
set core_cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set unit [unit_of [$inst getName]]
    dict update cells $unit entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
        set entry [list [incr count] [expr {$sum + $area}]]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr core_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
puts $out "Cells by unit"
puts $out [format "%-16s %8s %12s" unit cells "area (um2)"]
dict for {unit entry} [lsort -stride 2 -index 0 $cells] {
    puts $out [format "%-16s %8d %12.1f" $unit {*}$entry]
}
puts $out ""

# Utilization and threshold share
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out [format "Core %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $out [format "Standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $out [format "Utilization %.1f%% (standard cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set share [expr {100.0 * $slvt_cells / $core_cells}]
puts $out [format "SLVT %d of %d standard cells, %.1f%% (at most 32%%)" $slvt_cells $core_cells $share]
close $out
if {$share > 32.0} {
    error [format "report: the SLVT share of %.1f%% is over 32%%" $share]
}
