# Top global route trial

source [file dirname [info script]]/read.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally, keeping a quarter of every layer's tracks for the detailed router
set_global_routing_layer_adjustment M2-M7 0.25
set start [clock seconds]
global_route -guide_file $::env(RESULTS_DIR)/groute.guide \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion
puts "groute: global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {fanout cap}

# Find the spine between the tile rows
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_bottom {}
set spine_top {}
set tiles_left {}
set tiles_right {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sfu_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        lappend spine_bottom [$box yMax]
    } else {
        lappend spine_top [$box yMin]
    }
    lappend tiles_left [$box xMin]
    lappend tiles_right [$box xMax]
}
set spine_bottom [tcl::mathfunc::max {*}$spine_bottom]
set spine_top [tcl::mathfunc::min {*}$spine_top]
set mouths [dict create west [tcl::mathfunc::min {*}$tiles_left] east [tcl::mathfunc::max {*}$tiles_right]]
puts [format "groute: spine %.2f um wide, from x %.2f to %.2f um" [expr {double($spine_top - $spine_bottom) / $dbu}] \
    [expr {double([dict get $mouths west]) / $dbu}] [expr {double([dict get $mouths east]) / $dbu}]]

# Count the horizontal tracks across the spine
set horizontal {M2 M4 M6}
set track_total 0
foreach layer_name $horizontal {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks 0
    foreach y [$grid getGridY] {
        if {$y > $spine_bottom && $y < $spine_top} {
            incr tracks
        }
    }
    dict set track_count $layer_name $tracks
    incr track_total $tracks
}
puts "groute: horizontal tracks across the spine: [join [lmap {layer count} $track_count {string cat $layer " " $count}] {, }], $track_total in all"

# Count the nets whose route guides cross each spine mouth
# A net counts on a layer when one of its guides on that layer lies in the spine and spans the mouth's x. Each net
# is also sorted by the tile port group that it reaches (p1, p2, row, coef, part, y), or as the top's own.
foreach {mouth x} $mouths {
    set crossing [dict create]
    set all_layers [dict create]
    set groups [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set crosses 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer_name [[$guide getLayer] getName]
            if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top} {
                dict set crossing $layer_name [$net getName] 1
                set crosses 1
            }
        }
        if {!$crosses} {
            continue
        }
        dict set all_layers [$net getName] 1
        set group top
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sfu_tile"} {
                set group [lindex [split [[$iterm getMTerm] getName] _] 0]
                break
            }
        }
        dict incr groups $group
    }
    set counts [lmap layer_name {M2 M3 M4 M5 M6 M7} {
        string cat $layer_name " " [expr {[dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0}]
    }]
    puts "groute: $mouth mouth: [dict size $all_layers] nets cross it ([join $counts {, }])"
    puts "groute: $mouth mouth by tile port group: [join [lmap {group count} [lsort -stride 2 -index 0 $groups] {string cat $group " " $count}] {, }]"
}

# Sort the congested gcell edges by region
set regions [dict create spine 0 west 0 east 0 tiles 0]
set report [open $::env(REPORTS_DIR)/congestion.rpt]
while {[gets $report line] >= 0} {
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
        continue
    }
    set x [expr {($x1 + $x2) / 2 * $dbu}]
    set y [expr {($y1 + $y2) / 2 * $dbu}]
    if {$x < [dict get $mouths west]} {
        dict incr regions west
    } elseif {$x > [dict get $mouths east]} {
        dict incr regions east
    } elseif {$y > $spine_bottom && $y < $spine_top} {
        dict incr regions spine
    } else {
        dict incr regions tiles
    }
}
close $report
puts "groute: congested gcell edges by region: [join [lmap {region count} $regions {string cat $region " " $count}] {, }]"

# Save the routed trial
write_db $::env(RESULTS_DIR)/groute.odb
puts "groute: done"
