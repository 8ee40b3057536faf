# Top placement

source [file dirname [info script]]/read.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Apply the router's own settings for placement
step_settings place

# Hold the row broadcast registers at the middle of the tile pins that they drive
# Each of these registers drives one pin of every tile, and the pins line both sides of the spine. Left free, the
# placer keeps the registers at the west end beside the scalar unit, about 190 um from the far tiles' pins, while
# from the middle no pin is more than about 110 um away. The box spans the spine's height and is four times as
# wide as the registers' area needs.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_flops {}
set row_area 0.0
foreach inst [$block getInsts] {
    if {[string match {u_row_register.tile_row_*} [$inst getName]]} {
        lappend row_flops $inst
        set master [$inst getMaster]
        set row_area [expr {$row_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set pin_x 0.0
set pin_count 0
set spine_bottom {}
set spine_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sfu_tile"} {
        continue
    }
    if {[$inst getOrient] eq "MX"} {
        lappend spine_bottom [[$inst getBBox] yMax]
    } else {
        lappend spine_top [[$inst getBBox] yMin]
    }
    foreach iterm [$inst getITerms] {
        if {[string match row_* [[$iterm getMTerm] getName]]} {
            set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
            incr pin_count
        }
    }
}
if {![llength $row_flops] || !$pin_count} {
    error "place: found [llength $row_flops] row broadcast registers and $pin_count tile row pins"
}
set middle_x [expr {$pin_x / $pin_count}]
set box_bottom [tcl::mathfunc::max {*}$spine_bottom]
set box_top [tcl::mathfunc::min {*}$spine_top]
set box_width [expr {4 * $row_area / (double($box_top - $box_bottom) / $dbu) * $dbu}]
set region [odb::dbRegion_create $block row_register]
odb::dbBox_create $region [expr {round($middle_x - $box_width / 2)}] $box_bottom \
    [expr {round($middle_x + $box_width / 2)}] $box_top
set group [odb::dbGroup_create $region row_register]
foreach inst $row_flops {
    $group addInst $inst
}
puts [format "place: %d row broadcast registers (%.1f um2) held in x %.2f to %.2f um, y %.2f to %.2f um" \
    [llength $row_flops] $row_area [expr {($middle_x - $box_width / 2) / $dbu}] \
    [expr {($middle_x + $box_width / 2) / $dbu}] [expr {double($box_bottom) / $dbu}] [expr {double($box_top) / $dbu}]]

# Buffer the ports
# Every port that switches gets a buffer of its own. The clocks, scan_en under case analysis and the tied scan
# outputs are left out, and the top's own scan ports get theirs at stitching.
buffer_ports -inputs -outputs

# Place the top's cells around the fixed tiles and SRAMs
# The placer is kept from repairing while the cells are still spread. Its early repairs took the top to 31,900
# cells, over its ceiling of 30,000, and left 175 ps of setup missed after repair_timing, against 24,200 cells and
# 56 ps to spare without them.
# Where the level asks for it, the placer makes no room for wires of its own accord. On ECO 3's netlists its route
# estimate swelled cells for three more rounds, which added 10% of wire length and left the reduction and the scalar
# unit 15 to 75 ps short after repair, while the tops route without violation without it.
set start [clock seconds]
set placement_options {}

# Start the registers from the places of an earlier layout where the level names one
# ECO 5's tops, placed from nothing, came out arranged otherwise than ECO 4's: the scalar unit went north and the
# register file into the west gap, and the reduction's paths missed setup by 23 to 58 ps at sign-off, where ECO 4's
# top kept 29 ps. Each register and clock gate that keeps its name and kind of cell from that layout, which repair may
# have resized, starts where it stood, and the placer goes on from there, putting the other cells among them.
if {[info exists ::env(TOP_PLACE_SEED)]} {
    set seed_places [dict create]
    set seed_file [open $::env(TOP_PLACE_SEED)]
    set in_components 0
    while {[gets $seed_file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$in_components
                  && [regexp {^\s*- (\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \)} $line -> name master x y]} {
            dict set seed_places $name [list $master $x $y]
        }
    }
    close $seed_file
    set seeded 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$inst isFixed]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $seed_places $name]
            && [string range [lindex [dict get $seed_places $name] 0] 0 3] eq [string range [$master getName] 0 3]} {
            lassign [dict get $seed_places $name] seed_master x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr seeded
        }
    }
    if {$seeded < 1000} {
        error "place: only $seeded registers found in $::env(TOP_PLACE_SEED)"
    }
    puts "place: $seeded registers start from $::env(TOP_PLACE_SEED)"
    lappend placement_options -incremental
}
if {[info exists ::env(TOP_PLACE_SKIP_ROUTABILITY)]} {
    lappend placement_options -skip_routability
}
global_placement -timing_driven -density 0.65 -keep_resize_below_overflow 0 {*}$placement_options
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Legalize ahead of repair where the grade asks for it
# The global placer leaves some hundreds of cells over the tiles and SRAMs, and repair sized and buffered them where
# they stood. Legalization then moved them 20 um on average into the spine or the strips, and the paths through them
# lost what repair had won. From legal places repair sees the wires that the layout will have.
if {[info exists ::env(TOP_LEGALIZE_BEFORE_REPAIR)]} {
    detailed_placement
    puts "place: legalized ahead of repair"
}

# Place the spare groups where the grade asks for them
# They go in once the cells have places, so that the groups stand where the cells are and the reach is measured
# from cells outside the tiles and SRAMs. The last legalization then moves the cells that they cover.
if {[info exists ::env(TOP_SPARE_GROUPS)] && ![info exists ::env(TOP_SPARES_LATE)]} {
    source [file dirname [info script]]/spares.tcl
}

# Report timing by placement wire estimates, before and after buffering the long wires
estimate_parasitics -placement
puts "place: before repair_design"
report_worst_slack -max -digits 1
repair_design
estimate_parasitics -placement
puts "place: after repair_design"
report_worst_slack -max -digits 1

# Repair setup on the same estimates
repair_timing -setup
estimate_parasitics -placement
puts "place: after repair_timing"
report_worst_slack -max -digits 1

# Place the spare groups after repair where the level asks for it
# Repair adds some thousand buffers, and on ECO 3's grade top one that drives the gamma and beta stores' write data
# stood 29 um from the nearest group, which was placed before it. After repair the reach counts them.
if {[info exists ::env(TOP_SPARE_GROUPS)] && [info exists ::env(TOP_SPARES_LATE)]} {
    source [file dirname [info script]]/spares.tcl
}

# Legalize, then report timing on the legal placement
detailed_placement
check_placement
if {[info exists ::env(TOP_SPARE_GROUPS)]} {
    trim_spare_groups $::env(TOP_SPARE_UTILIZATION)
}
puts "place: detailed placement is legal"
estimate_parasitics -placement
puts "place: after detailed_placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {fanout cap}

# Report the paths into the tiles by name
# The arrival at the tile pin plus the tile's own path from that pin gives the path across both levels.
foreach {label from to} [list \
    "row broadcast" [get_pins {u_row_register.*/CLK}] [get_pins {u_tile*/row_*}] \
    "advance" [get_pins {u_advance.advance*/CLK}] [get_pins {u_tile*/advance}]] {
    set path [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
    puts [format "place: path %s, slack %.1f ps, arrival at the tile pin %.1f ps, %s to %s" $label \
        [expr {1e12 * [$path slack]}] [expr {1e12 * [$path data_arrival_time]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -from $from -to $to -digits 1 -fields {fanout cap}
}

# Measure utilization as the floorplan defines it
# Top cells and SRAMs over the core less the tile outlines; the figure with tiles and taps is given beside it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
set tile_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "sfu_tile"} {
        set tile_area [expr {$tile_area + $area}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
puts [format "place: core %.1f um2, tiles %.1f um2, SRAMs %.1f um2, top cells %.1f um2, taps %.1f um2" \
    $core_area $tile_area $sram_area $cell_area $tap_area]
puts [format "place: top utilization %.1f%% (cells and SRAMs over the core less the tiles)" \
    [expr {100 * ($cell_area + $sram_area) / ($core_area - $tile_area)}]]
puts [format "place: %d top cells, %d of them SLVT (%.1f%%)" $cell_count $slvt_count \
    [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
puts [format "place: core utilization %.1f%% (cells, taps, SRAMs and tiles over the core)" \
    [expr {100 * ($cell_area + $tap_area + $sram_area + $tile_area) / $core_area}]]

# Save the placement for the route trial and the picture
write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
