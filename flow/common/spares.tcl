# Spare cells

# Cells of a group, by row
# Each pair is the cell's name in the group and its library cell. Every fourth group adds a clock gate to the first
# row. Only x1 and x2 cells and the x4f buffer are used, because the xp cells are barred for their pin access.
set spare_rows {
    {inv INVx1 inv INVx1 nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 aoi22 AOI22x1 tielo TIELOx1 oai22 OAI22x1}
    {xor2 XOR2x2 ao22 AO22x1 buf BUFx4f flop SDFHx1 tiehi TIEHIx1}
}
set spare_gate {icg ICGx1}
set spare_flavour _ASAP7_75t_L

# Give the rows of a group's cells as lists of {instance name, library cell}
proc spare_cells {number} {
    global spare_rows spare_gate spare_flavour
    set group [format g%02d $number]
    set rows {}
    foreach row $spare_rows {
        if {![llength $rows] && $number % 4 == 3} {
            lappend row {*}$spare_gate
        }
        set cells {}
        set count [dict create]
        foreach {kind cell} $row {
            dict incr count $kind
            lappend cells [list spare_${group}_${kind}_[dict get $count $kind] $cell$spare_flavour]
        }
        lappend rows $cells
    }
    return $rows
}

# Give the area of a group in um2
proc spare_group_area {number} {
    set db [ord::get_db]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach row [spare_cells $number] {
        foreach entry $row {
            set master [$db findMaster [lindex $entry 1]]
            if {$master eq "NULL"} {
                error "spares: no library cell [lindex $entry 1]"
            }
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        }
    }
    return $area
}

# Give the width of each row of a group in database units
proc spare_row_widths {number} {
    set db [ord::get_db]
    set widths {}
    foreach row [spare_cells $number] {
        set width 0
        foreach entry $row {
            incr width [[$db findMaster [lindex $entry 1]] getWidth]
        }
        lappend widths $width
    }
    return $widths
}

# Collect the rows by height and the fixed shapes in them
# A fixed cell, a macro with its halo or a placement blockage takes its span out of every row that it crosses. The
# placed cells of the global placement are not obstacles, because legalization moves them around the spares.
proc spare_free_spans {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [$box yMax]]
    }
    set shapes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lappend shapes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        } else {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [[$blockage getBBox] getBox]
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base [tcl::mathfunc::min {*}[dict keys $rows]]
    set cuts_by_row [dict create]
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set first [expr {max(0, ($y0 - $base) / $row_height)}]
        set last [expr {($y1 - $base + $row_height - 1) / $row_height - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend cuts_by_row [expr {$base + $index * $row_height}] [list $x0 $x1]
        }
    }
    set spans [dict create]
    dict for {y segments} $rows {
        set free {}
        set row_cuts [expr {[dict exists $cuts_by_row $y] ? [dict get $cuts_by_row $y] : {}}]
        foreach segment $segments {
            lassign $segment low high orient spacing top
            set cuts {}
            foreach cut $row_cuts {
                lassign $cut x0 x1
                if {$x0 < $high && $x1 > $low} {
                    lappend cuts $cut
                }
            }
            set start $low
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut x0 x1
                if {$x0 > $start} {
                    lappend free [list $start $x0 $orient $spacing $low]
                }
                set start [expr {max($start, $x1)}]
            }
            if {$start < $high} {
                lappend free [list $start $high $orient $spacing $low]
            }
        }
        dict set spans $y $free
    }
    return $spans
}

# Find the free place nearest a point for a group, as {x, lower row, upper row}
# Both rows start at the same site, and the group sits where the distance from its centre to the point is least.
proc spare_find_place {spans number x y} {
    lassign [spare_row_widths $number] first second
    set width [expr {max($first, $second)}]
    set best {}
    set best_cost {}
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    foreach lower [lsort -integer [dict keys $spans]] {
        set upper [expr {$lower + $row_height}]
        if {![dict exists $spans $upper]} {
            continue
        }
        set dy [expr {abs($upper - $y)}]
        if {$best_cost ne "" && $dy >= $best_cost} {
            continue
        }
        foreach low_span [dict get $spans $lower] {
            foreach high_span [dict get $spans $upper] {
                lassign $low_span a0 a1 - spacing origin
                lassign $high_span b0 b1
                set x0 [expr {max($a0, $b0)}]
                set x1 [expr {min($a1, $b1)}]
                set x0 [expr {$origin + int(ceil(double($x0 - $origin) / $spacing)) * $spacing}]
                if {$x0 + $width > $x1} {
                    continue
                }
                set want [expr {$x - $width / 2}]
                set want [expr {$origin + int(round(double($want - $origin) / $spacing)) * $spacing}]
                set start [expr {min(max($want, $x0), $x1 - $width)}]
                set start [expr {$origin + int(floor(double($start - $origin) / $spacing)) * $spacing}]
                if {$start < $x0} {
                    continue
                }
                set cost [expr {abs($start + $width / 2 - $x) + $dy}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $start $lower $upper $width]
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place for group $number near ($x, $y)"
    }
    return $best
}

# Take a placed group's span out of the free spans
proc spare_take {spans x0 x1 y} {
    set free {}
    foreach span [dict get $spans $y] {
        lassign $span low high orient spacing origin
        if {$x1 <= $low || $x0 >= $high} {
            lappend free $span
            continue
        }
        if {$x0 > $low} {
            lappend free [list $low $x0 $orient $spacing $origin]
        }
        if {$x1 < $high} {
            lappend free [list $x1 $high $orient $spacing $origin]
        }
    }
    dict set spans $y $free
    return $spans
}

# Make a group at the free place nearest a point, tie its inputs and fix it
# The NAND inputs are tied high and every other input low, so that each gate is held in a known state. The flop's
# clock, data, scan input and scan enable are low, and so are the clock gate's clock and enables, so that neither
# is a sink of the clock tree nor a member of a chain. Outputs are left without a net. The gates, the ties and the
# tie nets are kept from repair and resizing. The flop and the clock gate are not, because the clock tree builder
# stops on a kept flop.
proc spare_make_group {spans_name number x y} {
    upvar $spans_name spans
    set block [ord::get_db_block]
    set db [ord::get_db]
    set group [format g%02d $number]
    lassign [spare_find_place $spans $number $x $y] start lower upper width
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    set insts {}
    foreach row [spare_cells $number] row_y [list $lower $upper] {
        set orient [lindex [lindex [dict get $spans $row_y] 0] 2]
        foreach span [dict get $spans $row_y] {
            if {[lindex $span 0] <= $start && [lindex $span 1] >= $start + $width} {
                set orient [lindex $span 2]
            }
        }
        set cell_x $start
        foreach entry $row {
            lassign $entry name cell
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            lappend insts $inst
        }
        set spans [spare_take $spans $start [expr {$start + $width}] $row_y]
    }
    foreach inst $insts {
        set name [$inst getName]
        if {[string match *_tielo_* $name]} {
            [$inst findITerm L] connect $low
        } elseif {[string match *_tiehi_* $name]} {
            [$inst findITerm H] connect $high
        }
    }
    foreach inst $insts {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            $iterm connect [expr {[string match *_nand2_* $name] ? $high : $low}]
        }
        if {![string match *_flop_* $name] && ![string match *_icg_* $name]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list $group [expr {double($start + $width / 2) / $unit}] [expr {double($upper) / $unit}]]
}

# Report the spare groups and their area
proc spare_report {groups} {
    set area 0.0
    foreach entry $groups {
        lassign $entry group x y
        puts [format "spares: group %s at (%.2f, %.2f) um" $group $x $y]
        set area [expr {$area + [spare_group_area [scan $group g%d]]}]
    }
    puts [format "spares: %d groups, %.1f um2" [llength $groups] $area]
}
