# Functional constraints of one revision

set period $::env(CLK_PERIOD)
set revision $::env(REVISION)

set source [open $::env(SOURCE_SDC)]
set lines [split [read $source] \n]
close $source

# Find where the source chooses its period
# It takes CLK_PERIOD_PS when set and falls back to 820 MHz, in one if block
# that closes on a line of its own.
set first [lsearch -all -glob $lines {if {\[info exists ::CLK_PERIOD_PS\]} \{}]
if {[llength $first] != 1} {
    error "views: $::env(SOURCE_SDC) chooses its period in [llength $first] places, not one"
}
set last [lsearch -exact -start $first $lines "\}"]
if {$last < 0} {
    error "views: the period choice of $::env(SOURCE_SDC) has no closing line"
}
if {[string match "#*" [lindex $lines $first-1]]} {
    incr first -1
}

# Write the period out
# Integration then reads the copy in any session, with or without the setting.
set lines [lreplace $lines $first $last "# Core clock period (ps) of the $revision MHz revision" "set clk_period $period"]
set text [join $lines \n]
if {[string first CLK_PERIOD_PS $text] >= 0} {
    error "views: the copy of $::env(SOURCE_SDC) still names CLK_PERIOD_PS"
}

set copy [open $::env(SDC_FILE) w]
puts -nonewline $copy $text
close $copy
puts "views: $::env(SDC_FILE) at $period ps for the $revision MHz revision"
