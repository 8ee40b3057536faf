# Bump feed points for static IR drop

source [file dirname [info script]]/read.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# Feed each rail's M9 straps under its pads
# Each 16 um pad feeds the straps under it at points 2 um apart along them.
set die_width [expr {double([$die dx]) / $dbu}]
source [file dirname [info script]]/bumps.tcl
set point_step 2.0

set lines {}
foreach net_name {VDD VSS} {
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
            set centre [expr {$bump_bottom + $row * $bump_pitch}]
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

# Write the list for the sign-off configuration, which includes it
set path $::env(RESULTS_DIR)/supply_points.toml
set file [open $path w]
puts $file "# Bump feed points for static IR drop, generated from the floorplan by flow/top/supply_points.tcl"
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "supply_points: wrote $path"
