# Top placement

source [file dirname [info script]]/read.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave out the cures against switching neighbours
# Repairs would otherwise buffer every net into a tile and every wire that may cross the tiles on M6 or M7 against
# crosstalk, which no limit asks for. At global route that took 50,000 buffers. The setting is kept in the
# database for the later stages.
set_signoff_parts -noise_cures 0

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
set start [clock seconds]
global_placement -timing_driven -density 0.65 -keep_resize_below_overflow 0
puts "place: global placement took [expr {[clock seconds] - $start}] s"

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

# Legalize, then report timing on the legal placement
detailed_placement
check_placement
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
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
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
