# Top spare groups

source [file dirname [info script]]/../common/spares.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set group_count $::env(TOP_SPARE_GROUPS)

# Collect the top's standard cells with their centres and areas
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [$box xCenter] [$box yCenter] [expr {double([$master getWidth]) * [$master getHeight]}]]
}

# Find the regions from the tiles
# The tiles stand in two rows on either side of the spine. Cells west or east of them are at the ends, cells above
# or below them are in the strips, and every other cell is in the spine or a channel between tiles.
set tile_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sfu_tile"} continue
    $inst getBBox
}]
set west [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]]
set south [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMin}]]
set north [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]
proc region_of {x y} {
    global west east south north
    if {$x < $west} {
        return west
    } elseif {$x > $east} {
        return east
    } elseif {$y > $north} {
        return north
    } elseif {$y < $south} {
        return south
    }
    return spine
}
set region_area [dict create west 0.0 east 0.0 north 0.0 south 0.0 spine 0.0]
foreach cell $cells {
    lassign $cell name x y area
    set region [region_of $x $y]
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}

# Bin the cell centres on a 1 um grid
# Distances are measured to the bins, which keeps the searches below short and moves no cell by more than 1 um.
set points {}
set seen [dict create]
foreach cell $cells {
    set key [list [expr {$dbu * int([lindex $cell 1] / $dbu)}] [expr {$dbu * int([lindex $cell 2] / $dbu)}]]
    if {![dict exists $seen $key]} {
        dict set seen $key 1
        lappend points [list [expr {[lindex $key 0] + $dbu / 2}] [expr {[lindex $key 1] + $dbu / 2}]]
    }
}

# Count the SRAMs' clock pins where the level asks for it
# The clock tree puts a leaf buffer of its own beside each SRAM's clock pin, after the groups stand, and on ECO 3's
# grade top the gamma store's stood 26.5 um from the nearest group.
if {[info exists ::env(TOP_SPARES_LATE)]} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "sfu_tile"} {
            continue
        }
        set box [[$inst findITerm clk] getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
    }
}

# Give each point's distance to the nearest of some places
proc nearest_distances {points places} {
    lmap point $points {
        lassign $point x y
        set nearest Inf
        foreach place $places {
            set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
        }
        set nearest
    }
}

# Give the index of the largest value of a list, among the points that a region holds if one is named
proc farthest {points distances {region ""}} {
    set best -1
    set best_distance -1
    set index 0
    foreach point $points distance $distances {
        if {$distance > $best_distance && ($region eq "" || [region_of {*}$point] eq $region)} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Move each free place to the middle of the points nearest to it
# The middle that bounds the distance to every point of a cluster is the centre of its box in the diagonal
# coordinates x + y and x - y.
proc centre_clusters {points fixed moving} {
    set places [concat $fixed $moving]
    set count [llength $fixed]
    set bounds [dict create]
    foreach point $points {
        lassign $point x y
        set best 0
        set nearest Inf
        set index 0
        foreach place $places {
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $index
            }
            incr index
        }
        if {$best < $count} {
            continue
        }
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        if {[dict exists $bounds $best]} {
            lassign [dict get $bounds $best] u0 u1 v0 v1
            dict set bounds $best [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
        } else {
            dict set bounds $best [list $u $u $v $v]
        }
    }
    set index $count
    lmap place $moving {
        if {[dict exists $bounds $index]} {
            lassign [dict get $bounds $index] u0 u1 v0 v1
            set place [list [expr {round(($u0 + $u1 + $v0 + $v1) / 4.0)}] [expr {round(($u0 + $u1 - $v0 - $v1) / 4.0)}]]
        }
        incr index
        set place
    }
}

# Put a group at the middle of each control unit
# Control fixes are the most common, so each control unit gets a group of its own at the median place of its cells,
# found by hierarchy. The median stands among the cells even for a unit that spreads along the spine, whose mean can
# fall on a tile.
set units {
    "register file" {u_regfile.* u_status_sync.*}
    feeder {u_feeder.*}
    collector {u_collector.*}
    loader {u_coef_loader.*}
    "reduction root" {u_reduction.root_*}
    "Newton unit" {u_scalar.u_newton.*}
}
set spans [spare_free_spans]
set groups {}
set fixed {}
foreach {unit patterns} $units {
    set xs {}
    set ys {}
    foreach cell $cells {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $cell 0]]} {
                lappend xs [lindex $cell 1]
                lappend ys [lindex $cell 2]
                break
            }
        }
    }
    if {![llength $xs]} {
        error "spares: no placed cell of the $unit matches $patterns"
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set entry [spare_make_group spans [llength $groups] $x $y]
    lappend groups $entry
    lassign $entry group group_x group_y
    lappend fixed [list [expr {round($group_x * $dbu)}] [expr {round($group_y * $dbu)}]]
    puts [format "spares: %s, %d cells, median (%.2f, %.2f) um, group %s %.2f um away" $unit [llength $xs] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group \
        [expr {abs($group_x - $x / double($dbu)) + abs($group_y - $y / double($dbu))}]]
}

# Spread groups until every cell has one within reach
# The point furthest from every group gets the next one, and the free groups are then centred on their clusters,
# until every point is within the design reach. It is kept under the 25 um limit, because each group takes the free
# place nearest to its point and legalization still moves the cells.
set design_reach [expr {$::env(TOP_SPARE_REACH) * $dbu}]
set moving {}
while {[llength $fixed] + [llength $moving] < $group_count} {
    set distances [nearest_distances $points [concat $fixed $moving]]
    set worst [farthest $points $distances]
    if {[lindex $distances $worst] <= $design_reach} {
        break
    }
    lappend moving [lindex $points $worst]
    for {set round 0} {$round < 4} {incr round} {
        set moving [centre_clusters $points $fixed $moving]
    }
}
set reach_groups [expr {[llength $fixed] + [llength $moving]}]
puts [format "spares: %d groups bring every cell within %.1f um" $reach_groups [expr {$design_reach / double($dbu)}]]

# Give the rest to the regions by cell area
# Each further group goes to the region whose share of groups falls furthest below its share of the cell area,
# at its point furthest from every group.
set total_area 0.0
dict for {region area} $region_area {
    set total_area [expr {$total_area + $area}]
}
while {[llength $fixed] + [llength $moving] < $group_count} {
    set counts [dict create]
    foreach place [concat $fixed $moving] {
        dict incr counts [region_of {*}$place]
    }
    set neediest ""
    dict for {region area} $region_area {
        set have [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
        set deficit [expr {$group_count * $area / $total_area - $have}]
        if {$area > 0 && ($neediest eq "" || $deficit > $best_deficit)} {
            set neediest $region
            set best_deficit $deficit
        }
    }
    set worst [farthest $points [nearest_distances $points [concat $fixed $moving]] $neediest]
    lappend moving [lindex $points $worst]
}

# Make the groups and report them by region
foreach place $moving {
    lappend groups [spare_make_group spans [llength $groups] {*}$place]
}
set counts [dict create]
foreach entry $groups {
    dict incr counts [region_of [expr {[lindex $entry 1] * $dbu}] [expr {[lindex $entry 2] * $dbu}]]
}
dict for {region area} $region_area {
    puts [format "spares: %s, %.1f%% of the cell area, %d groups" $region [expr {100 * $area / $total_area}] \
        [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]]
}
set places [lmap entry $groups {list [expr {round([lindex $entry 1] * $dbu)}] [expr {round([lindex $entry 2] * $dbu)}]}]
set distances [nearest_distances $points $places]
set worst [farthest $points $distances]
puts [format "spares: reach %.2f um at (%.2f, %.2f) um" [expr {[lindex $distances $worst] / double($dbu)}] \
    {*}[lmap value [lindex $points $worst] {expr {$value / double($dbu)}}]]
set spare_reach_groups $reach_groups
set spare_groups $groups
spare_report $groups

# Join the spares' supply pins
add_global_connection -net VDD -inst_pattern {spare_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {spare_.*} -pin_pattern {^VSS$} -ground
global_connect

# Give the top's utilization in percent: cells and SRAMs over the core less the tiles
proc top_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set free [expr {double([$core dx]) * [$core dy]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master getName] eq "sfu_tile"} {
            set free [expr {$free - $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
            set used [expr {$used + $area}]
        }
    }
    return [expr {100 * $used / $free}]
}

# Take out the last groups while the utilization is over a limit
# Only the groups past those that bring every cell within reach are taken, last made first.
proc trim_spare_groups {limit} {
    global spare_groups spare_reach_groups
    set block [ord::get_db_block]
    while {[top_utilization] > $limit && [llength $spare_groups] > $spare_reach_groups} {
        set number [expr {[llength $spare_groups] - 1}]
        # Clear the hold that keeps repair off the group's cells and tie nets before taking them out
        set group [format g%02d $number]
        set nets [lmap name [list spare_${group}_low spare_${group}_high] {$block findNet $name}]
        foreach net $nets {
            $net setDoNotTouch 0
        }
        foreach row [spare_cells $number] {
            foreach entry $row {
                set inst [$block findInst [lindex $entry 0]]
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        set spare_groups [lrange $spare_groups 0 end-1]
        puts [format "spares: took out group %s, utilization %.2f%%" $group [top_utilization]]
    }
    puts [format "spares: %d groups stand, utilization %.2f%% against %.1f%%" [llength $spare_groups] [top_utilization] $limit]
}
