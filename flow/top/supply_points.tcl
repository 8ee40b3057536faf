# Bump feed points for static IR drop

source [file dirname [info script]]/read.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# Place bumps along each rail's M9 straps
# VDD and VSS bumps each stand on a 50 um pitch, and the rows of one rail are offset by half a pitch from the
# other's, so the two form a checkerboard. Each 16 um pad feeds the strap under it at points 2 um apart.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0
set bump_rows [expr {int(floor(($die_height - $bump_pitch / 2 - 20.0) / $bump_pitch)) + 1}]
set bump_bottom [expr {($die_height - ($bump_rows - 1) * $bump_pitch - $bump_pitch / 2) / 2}]

set lines {}
foreach net_name {VDD VSS} row_offset [list 0.0 [expr {$bump_pitch / 2}]] {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $straps]} {
        error "supply_points: $net_name has no M9 strap"
    }
    set points {}
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        for {set row 0} {$row < $bump_rows} {incr row} {
            set centre [expr {$bump_bottom + $row_offset + $row * $bump_pitch}]
            for {set y [expr {$centre - $pad_size / 2 + $point_step / 2}]} {$y < $centre + $pad_size / 2} \
                {set y [expr {$y + $point_step}]} {
                if {$y > $bottom && $y < $top} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts "supply_points: $net_name has [llength $straps] M9 straps and [llength $points] feed points"
    lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

# Write the list for the sign-off configuration
set path $::env(RESULTS_DIR)/supply_points.toml
set file [open $path w]
puts $file [join $lines "\n"]
close $file
puts "supply_points: wrote $path"
