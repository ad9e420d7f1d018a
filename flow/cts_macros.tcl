# Macro clock pins before the tree

set block [ord::get_db_block]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
    error "cts: no net clk"
}

# Take the macros off clk
# The tree builder would give them a tree of their own, clocked well ahead of
# the registers. They are hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend ::macro_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    }
}
if {[dict size $::macro_clock_pins] == 0} {
    error "cts: no macro clock pin on clk"
}
dict for {inst_name pin_names} $::macro_clock_pins {
    foreach pin_name $pin_names {
        [[$block findInst $inst_name] findITerm $pin_name] disconnect
    }
}
puts "cts: [dict size $::macro_clock_pins] macros taken off clk"
