# Verdict of one sign-off slack item

package require json

lassign $argv report_file name

set in [open $report_file]
set report [json::json2dict [read $in]]
close $in

# Print the item's verdict and text
# A report without the item means the check did not run in full, so the
# caller stops there.
if {[dict exists $report checks slack items]} {
    foreach item [dict get $report checks slack items] {
        if {[dict get $item name] eq $name} {
            puts "[dict get $item status] [dict get $item text]"
            exit 0
        }
    }
}
puts stderr "eco: $report_file has no slack item $name"
exit 1
