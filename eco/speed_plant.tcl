# Plants for the edit check of the 1 GHz rounds

source [file join [file dirname [info script]] speed_edit.tcl]

eco_read_design
set block [ord::get_db_block]
set plant $::env(SPEED_PLANT)
puts "speed-selftest: plant $plant"

# Make one fault that the check must name
switch $plant {
    register {
        set inst [$block findInst spare_g22_sdfh_0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
        set nets {}
    }
    scan_link {
        set nets {spare_g22_scan}
    }
    clock_net {
        set net [[[$block findInst spare_g22_sdfh_0] findITerm CLK] getNet]
        set nets [list [$net getName]]
    }
    free_spare {
        set inst [$block findInst spare_g00_nand2_0]
        $inst setDoNotTouch 0
        replace_cell [get_cells spare_g00_nand2_0] [lindex [get_lib_cells */NAND2x1_ASAP7_75t_L] 0]
        set nets {}
    }
    hold_buffer {
        set name [lindex [lmap inst [$block getInsts] {
            if {![regexp {^hold\d+$} [$inst getName]]} continue
            $inst getName
        }] 0]
        replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
        set nets {}
    }
    none {
        set nets {}
    }
    default {
        error "speed-selftest: no plant $plant"
    }
}
speed_check $nets
puts "speed-selftest: the check passed the $plant plant"
