# Core outline from the synthesized area

# The core is sized so that cells and macros fill 52% of it at the floorplan,
# with a width of 1.4 times the height:
#
#   area   = standard cells + macros, each flip-flop at the area of its scan twin
#   core   = area / 0.52
#   width  = sqrt(1.4 * core),  height = width / 1.4
#
# The row of banks along the north edge must also fit. Each bank takes two
# fakeram_256x128 (16.72 um wide) with a 2 um keep-out on their outer sides,
# and a channel between them of at least 6 um (its own two keep-outs and 2 um
# of rows), so the width never drops below NUM_BANKS * (2 * 16.72 + 2 * 2 + 6)
# um. With about 7,000 um2 of cells and 11,800 um2 of macros at NUM_BANKS = 4,
# the core comes to about 225 x 160 um.

set utilization 0.52
set aspect 1.4

# Leave eight rows between the core and the die edge for the pins
set margin 2.16

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set fakerams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $name -> size suffix]} {
        set twin [$db findMaster SDFHx$size$suffix]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$name eq "fakeram_256x128"} {
            incr fakerams
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set banks [expr {$fakerams / 2}]

# Derive the core from the area and the bank row
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($aspect * $core_area)}]
set row_width [expr {$banks * (2 * 16.72 + 2 * 2.0 + 6.0)}]
if {$width < $row_width} {
    puts "floorplan: widened from [format %.1f $width] um to fit the bank row"
    set width $row_width
}
set height [expr {$width / $aspect}]

# Snap to whole sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Hand the outline to the floorplan step
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d banks)" $cell_area $macro_area $banks]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% filled" $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
