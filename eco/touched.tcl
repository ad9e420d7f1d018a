# Cells touched by the ECO rounds

lassign $argv out_file percent
set rounds [lrange $argv 2 end]

proc read_cells {file} {
    set cells [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        dict set cells [lindex $fields 0] [lrange $fields 1 end]
    }
    close $in
    return $cells
}

# Compare two lists of counted cells
# A cell that was resized and moved counts under both, as in the sign-off's
# frozen check, so the share can only come out high.
proc compare {before after} {
    set added 0
    set resized 0
    set moved 0
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        if {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
            incr resized
        }
        if {[lrange [dict get $before $name] 1 end] ne [lrange $place 1 end]} {
            incr moved
        }
    }
    set removed 0
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    list $added $resized $moved $removed
}

set base_dir [lindex $rounds 0]
set base [read_cells $base_dir/cells.tsv]
set counted [dict size $base]
set limit [expr {$counted * $percent / 100}]

set out [open $out_file w]
puts $out "Cells touched by the ECO, of the $counted counted standard cells of the 820 MHz database"
puts $out "(taps, fill and decap left out). The limit of $percent% is $limit cells."
puts $out ""
set format "%-20s %7s %8s %7s %8s %8s  %s"
puts $out [format $format round added resized moved removed share note]

# List each round against the one before
set before $base
foreach dir $rounds {
    set after [read_cells $dir/cells.tsv]
    set note ""
    if {[file exists $dir/skipped.txt]} {
        set in [open $dir/skipped.txt]
        set note "not run, [string trim [read $in]]"
        close $in
    }
    lassign [compare $before $after] added resized moved removed
    set share [expr {100.0 * ($added + $resized + $moved) / $counted}]
    puts $out [format $format [file tail $dir] $added $resized $moved $removed [format %.2f%% $share] $note]
    set before $after
}

# Add up all rounds against the 820 MHz database
lassign [compare $base $before] added resized moved removed
set touched [expr {$added + $resized + $moved}]
puts $out [format $format total $added $resized $moved $removed [format %.2f%% [expr {100.0 * $touched / $counted}]] \
    "$touched of at most $limit"]
close $out

if {$touched > $limit} {
    puts stderr "eco: $touched cells touched, over the limit of $limit"
    exit 1
}
