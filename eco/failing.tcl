# Failing classes of a sign-off timing run

package require json

lassign $argv report_file
set checks [lrange $argv 1 end]

set in [open $report_file]
set report [json::json2dict [read $in]]
close $in

# Sort every failing item into the class of the round that mends it
# A check without a verdict, or one that failed with no failing item, means
# that it could not run, so the ECO stops there.
set classes {}
foreach check $checks {
    if {![dict exists $report checks $check status]} {
        puts stderr "eco: $report_file has no verdict for $check"
        exit 1
    }
    set status [dict get $report checks $check status]
    if {$status eq "pass"} {
        continue
    }
    set failed [lmap item [dict get $report checks $check items] {
        if {[dict get $item status] ne "fail"} continue
        dict get $item name
    }]
    if {$status ne "fail" || [llength $failed] == 0} {
        puts stderr "eco: $check ended as $status with no failing item in $report_file"
        exit 1
    }
    foreach item $failed {
        puts stderr "eco: failing $check $item"
        if {$check ne "slack"} {
            lappend classes $check
        } elseif {[regexp {hold|removal} $item]} {
            lappend classes hold
        } elseif {[regexp {setup|recovery} $item]} {
            lappend classes setup
        } else {
            lappend classes slack:$item
        }
    }
}
if {[llength $classes] > 0} {
    puts [lsort -unique $classes]
}
