# Routed timing report

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ROUTED_ODB)
read_spef -corner slow $::env(ROUTED_SPEF)
read_spef -corner fast $::env(ROUTED_SPEF)
set ::clock_tree_built 1
source $::env(FUNC_SDC)

set out [open $::env(REPORT_FILE) w]
puts "report: routed timing and clock trees into $::env(REPORT_FILE)"

# Read the slacks of one corner and side from an endpoint report
proc endpoint_slacks {corner side args} {
    with_output_to_variable ends {report_checks -scene $corner -path_delay $side -format end {*}$args}
    set slacks {}
    foreach line [split $ends "\n"] {
        if {[regexp {^\S+(?:\s+\(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            lappend slacks $slack
        }
    }
    return $slacks
}

# Worst and total negative slack at each corner
puts $out "Functional mode, extracted wires, propagated clocks (ps)"
puts $out [format "%-6s %-6s %9s %10s %9s" corner check wns tns failing]
set faults 0
foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
        set worst [endpoint_slacks $corner $side -group_path_count 1]
        if {[llength $worst] == 0} {
            error "report: no $check paths found at the $corner corner"
        }
        set failing [endpoint_slacks $corner $side -group_path_count 1000000 -slack_max 0]
        set wns [tcl::mathfunc::min {*}$worst]
        set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
        puts $out [format "%-6s %-6s %9.1f %10.1f %9d" $corner $check $wns $tns [llength $failing]]
        incr faults [llength $failing]
    }
}
puts $out ""

# Insertion delay of each tree
# Latencies are midway between early and late at each register clock pin, as
# the port budgets count them. Macros and clock gates are left out.
puts $out "Clock latency at the registers (ps)"
puts $out [format "%-9s %-6s %9s %9s %9s %9s" clock corner min mean max spread]
foreach clock {clk axil_clk} {
    set found [::clock_arrival::sinks $clock]
    foreach corner {slow fast} {
        set latencies [dict values [dict get $found $corner]]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        dict set means $corner $clock $mean
        puts $out [format "%-9s %-6s %9.1f %9.1f %9.1f %9.1f" $clock $corner $low $mean $high [expr {$high - $low}]]
    }
}
foreach corner {slow fast} {
    puts $out [format "Mean clk latency less mean axil_clk latency at the %s corner: %.1f ps" $corner \
        [expr {[dict get $means $corner clk] - [dict get $means $corner axil_clk]}]]
}
puts $out ""

# Clock arrival at each macro
puts $out "Clock latency at the macro clock pins, midway as above (ps)"
puts $out [format "%-40s %-6s %9s %9s" macro pin slow fast]
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro]] {
    set parts [split [get_full_name $pin] /]
    set pin_name [lindex $parts end]
    if {$pin_name ni {clk rclk wclk}} {
        continue
    }
    set row {}
    foreach corner {slow fast} {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "report: no rising clk arrival at [get_full_name $pin]"
        }
        lappend row [expr {($early + $late) / 2.0}]
    }
    puts $out [format "%-40s %-6s %9.1f %9.1f" [join [lrange $parts 0 end-1] /] $pin_name {*}$row]
}
puts $out ""

# Spread and skew of each tree
foreach corner {slow fast} {
    with_output_to_variable latency {report_clock_latency -scenes $corner}
    with_output_to_variable skew {report_clock_skew -setup -scenes $corner}
    puts $out "Clock latency and setup skew at the $corner corner\n$latency\n$skew"
}
close $out
puts "report: $faults failing endpoints"
