# Top floorplan

source [file dirname [info script]]/read.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Return the one macro whose name matches the pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Collect the tiles by their lane number
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sfu_tile"} {
        regexp {(\d+)} [$inst getName] -> lane
        dict set tiles $lane $inst
    }
}
if {[dict size $tiles] != 8} {
    error "floorplan: expected 8 instances of sfu_tile, found [dict size $tiles]"
}

# Find the SRAMs by their wrapper instance
set rowbuf0 [find_macro {^u_rowbuf0\y}]
set rowbuf1 [find_macro {^u_rowbuf1\y}]
set rowbuf2 [find_macro {^u_rowbuf2\y}]
set coef [find_macro {^u_coef\y}]
set gamma [find_macro {^u_gamma\y}]
set beta [find_macro {^u_beta\y}]

# Read the sizes from the LEFs
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set ram_width [microns [[$rowbuf0 getMaster] getWidth]]
set ram_height [microns [[$rowbuf0 getMaster] getHeight]]
set coef_height [microns [[$coef getMaster] getHeight]]
puts [format "floorplan: tile %.3f x %.3f um, fakeram_256x128 %.3f x %.3f um, fakeram7_128x64 height %.3f um" \
    $tile_width $tile_height $ram_width $ram_height $coef_height]

# Measure the top's own cells and the SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "sfu_tile"} {
        continue
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: top cells %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]

# Stack the two tile rows around the spine
# The stack is whole rows, so the spine takes what is left under its 12 um limit.
set tile_gap 2.0
set spine_limit 12.0
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set spine_rows [expr {int(floor(($spine_limit - 2 * ($tile_rows * $row_height - $tile_height)) / $row_height + 1e-6))}]
set stack_rows [expr {2 * $tile_rows + $spine_rows}]
set spine_width [expr {$stack_rows * $row_height - 2 * $tile_height}]
set tiles_width [expr {4 * $tile_width + 3 * $tile_gap}]

# Size the core from the top's utilization
# Utilization is the top's cells and SRAMs over the core less the tile outlines.
set utilization 0.54
set core_area [expr {($cell_area + $sram_area) / $utilization + 8 * $tile_width * $tile_height}]

# Set the core height for a 3:2 outline
# The core is never lower than the tile stack or the west column of two SRAMs. Any height above the stack is
# shared by a strip of the top's rows north of the north tile row and one south of the south row, so the spine
# keeps its width.
set aspect 1.5
set column_rows [expr {int(ceil(2 * $ram_height / $row_height - 1e-6))}]
set aspect_rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set strip_rows [expr {int(ceil((max($column_rows, $aspect_rows) - $stack_rows) / 2.0))}]
set strip_rows [expr {max($strip_rows, 0)}]

# Hold the released outline
# Release 1.0.1 took strips of 29 rows and 5,039 sites from its netlist, as here and below. Later netlists keep that
# outline, so that the die and the bump feed points stay as released, unless one needs more area than the margin
# allows, which stops the flow. The margin is 1% unless TOP_OUTLINE_MARGIN gives another percentage.
set released_strip_rows 29
set released_sites 5039
set released_area [expr {$released_sites * $site_width * ($stack_rows + 2 * $released_strip_rows) * $row_height}]
set outline_margin 1.0
if {[info exists ::env(TOP_OUTLINE_MARGIN)]} {
    set outline_margin $::env(TOP_OUTLINE_MARGIN)
}
if {$core_area > (1.0 + $outline_margin / 100.0) * $released_area} {
    error [format "floorplan: the netlist needs a core of %.0f um2, over %.1f%% more than the released %.0f um2" \
        $core_area $outline_margin $released_area]
}
puts [format "floorplan: the netlist needs a core of %.0f um2, %.2f%% of the released %.0f um2" \
    $core_area [expr {100.0 * $core_area / $released_area}] $released_area]
puts [format "floorplan: strips of %d rows by the netlist, %d held as released" $strip_rows $released_strip_rows]
set strip_rows $released_strip_rows
set core_height [expr {($stack_rows + 2 * $strip_rows) * $row_height}]
set strip_height [expr {$strip_rows * $row_height}]
set width_for_area [expr {$core_area / $core_height}]
puts [format "floorplan: tile stack %d rows, strips of %d rows north and south" $stack_rows $strip_rows]

# Size the end regions from the macro columns
# The west region holds two columns (rowbuf0 and rowbuf1 against the edge, rowbuf2 and coef inside them) with a
# channel between them for the outer column's pins; each region ends in a channel for the pins of its inner column.
# The west region also holds a logic area between its pin channel and the tiles, where the placer puts the scalar
# unit, which reads its seeds from coef, with the register file, feeder and replay. Without it the scalar unit was
# drawn out along the spine beside the reduction, and the placed top missed the clock by 186 ps with 33,600 cells.
# The area takes the width that the utilization leaves, and never less than the minimum below.
set column_channel 4.0
set pin_channel 5.0
set logic_width 5.0
set west_width [expr {2 * $ram_width + $column_channel + $pin_channel + $logic_width}]
set east_width [expr {$ram_width + $pin_channel}]
set width_for_macros [expr {$west_width + $tiles_width + $east_width}]

# Take the larger width and share the rest between the end regions
set core_sites [expr {int(ceil(max($width_for_area, $width_for_macros) / $site_width - 1e-6))}]
puts "floorplan: $core_sites sites by the netlist, $released_sites held as released"
set core_sites $released_sites

set core_width [expr {$core_sites * $site_width}]
set spare [expr {$core_width - $width_for_macros}]
set west_width [expr {$west_width + $spare / 2}]
set east_width [expr {$core_width - $tiles_width - $west_width}]
puts [format "floorplan: core %.3f x %.3f um (aspect %.3f), width for area %.2f um, for macros %.2f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $width_for_area $width_for_macros]
puts [format "floorplan: west region %.2f um, tiles %.2f um, east region %.2f um, spine %.2f um" \
    $west_width $tiles_width $east_width $spine_width]

# Make the die
# The margin is a whole number of rows and of M4 tracks, so that macros flush with the core keep their pins on track.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Route signals on M2 to M7 only
# M8 and M9 carry the supply mesh alone, and M1 is left to the cells' pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Place the west column against the edge
place_macro -macro_name [$rowbuf0 getName] -orientation MY \
    -location [list $core_left [expr {$core_top - $ram_height}]]
place_macro -macro_name [$rowbuf1 getName] -orientation MY \
    -location [list $core_left $core_bottom]

# Place the inner west column
set inner_column [expr {$core_left + $ram_width + $column_channel}]
place_macro -macro_name [$rowbuf2 getName] -orientation MY \
    -location [list $inner_column [expr {$core_top - $ram_height}]]
place_macro -macro_name [$coef getName] -orientation MY \
    -location [list $inner_column $core_bottom]

# Place the tiles, north row R0 and south row MX, pins towards the spine
set tiles_left [expr {$core_left + $west_width}]
dict for {lane tile} $tiles {
    set column [expr {$lane % 4}]
    set x [expr {$tiles_left + $column * ($tile_width + $tile_gap)}]
    if {$lane < 4} {
        place_macro -macro_name [$tile getName] -orientation R0 \
            -location [list $x [expr {$core_top - $strip_height - $tile_height}]]
    } else {
        place_macro -macro_name [$tile getName] -orientation MX -location [list $x [expr {$core_bottom + $strip_height}]]
    }
}

# Place the east column against the edge
set east_column [expr {$core_right - $ram_width}]
place_macro -macro_name [$gamma getName] -orientation R0 \
    -location [list $east_column [expr {$core_top - $ram_height}]]
place_macro -macro_name [$beta getName] -orientation R0 \
    -location [list $east_column $core_bottom]
foreach inst [concat [list $rowbuf0 $rowbuf1 $rowbuf2 $coef $gamma $beta] [dict values $tiles]] {
    $inst setPlacementStatus FIRM
}

# Keep the pin channels free of cells
# The placer fills them otherwise, and the SRAMs' pins then cannot escape. Soft blockages still take repair buffers.
# The spine is left open on purpose: with its lane sections blocked, or with the shared units held at its middle,
# global routing overflowed it, because the lanes and the sums then crowd into fewer gcells.
proc soft_blockage {left bottom right top} {
    set blockage [odb::dbBlockage_create $::block \
        [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
        [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]]
    $blockage setSoft
}
set west_channel [expr {$inner_column + $ram_width}]
soft_blockage [expr {$core_left + $ram_width}] [expr {$core_top - $ram_height}] $inner_column $core_top
soft_blockage [expr {$core_left + $ram_width}] $core_bottom $inner_column [expr {$core_bottom + $ram_height}]
set west_channel_end [expr {$west_channel + $pin_channel}]
soft_blockage $west_channel [expr {$core_top - $ram_height}] $west_channel_end $core_top
soft_blockage $west_channel $core_bottom $west_channel_end [expr {$core_bottom + $ram_height}]
soft_blockage [expr {$east_column - $pin_channel}] [expr {$core_top - $ram_height}] $east_column $core_top
soft_blockage [expr {$east_column - $pin_channel}] $core_bottom $east_column [expr {$core_bottom + $ram_height}]

# Cut the rows around macros and tiles, then place the taps
# The halo keeps cells off the macro and tile edges, and row pieces too short to hold a tap are dropped.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 5.4

# Place a row of pins along an edge, in order, at a fixed step
proc place_edge_pins {names edge layer start step} {
    set position $start
    foreach name $names {
        switch $edge {
            west { set location [list 0.0 $position] }
            east { set location [list $::die_width $position] }
            north { set location [list $position $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# List a bus from its highest bit down
proc bus_bits {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place the west pins, lanes in tile order from north to south, clk at the spine
# Lanes 0 to 3 feed the north row and 4 to 7 the south row, and clk enters at the spine's height.
set west_pins [list in_credit in_valid in_last in_type\[1\] in_type\[0\]]
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend west_pins clk
    }
    set west_pins [concat $west_pins [bus_bits in_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]]
}
set edge_step 0.192
set spine_centre [expr {($core_bottom + $core_top) / 2}]
set clk_index [lsearch -exact $west_pins clk]
place_edge_pins [lreverse $west_pins] west M4 \
    [expr {$spine_centre - ([llength $west_pins] - 1 - $clk_index) * $edge_step}] $edge_step

# Place the east pins in the same lane order
set east_pins [list out_credit out_valid out_last]
for {set lane 0} {$lane < 8} {incr lane} {
    set east_pins [concat $east_pins [bus_bits out_data [expr {16 * $lane + 15}] [expr {16 * $lane}]]]
}
place_edge_pins [lreverse $east_pins] east M4 \
    [expr {$spine_centre - [llength $east_pins] * $edge_step / 2}] $edge_step

# Place the register port and resets over the west region
set north_step 0.256
set cfg_pins [concat [list rst_n rst_cfg_n clk_cfg cfg_req cfg_write] [bus_bits cfg_addr 7 0] \
    [bus_bits cfg_wdata 31 0] [list cfg_ack cfg_error] [bus_bits cfg_rdata 31 0]]
place_edge_pins $cfg_pins north M7 \
    [expr {$core_left + ($west_width - [llength $cfg_pins] * $north_step) / 2}] $north_step

# Count the scan chains of a tile and of the whole top
# Tile k takes chains k times its own count up; the top's own chains come last.
set tile_chains [llength [lsearch -all -glob [lmap term [$tile_master getMTerms] {$term getName}] {scan_in\[*}]]
set all_chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
puts "floorplan: $all_chains scan chains, $tile_chains in each tile"

# Place each tile column's scan pins over it
for {set column 0} {$column < 4} {incr column} {
    set scan_pins {}
    foreach lane [list $column [expr {$column + 4}]] {
        set first [expr {$tile_chains * $lane}]
        set last [expr {$first + $tile_chains - 1}]
        set scan_pins [concat $scan_pins [bus_bits scan_in $last $first] [bus_bits scan_out $last $first]]
    }
    set centre [expr {$tiles_left + $column * ($tile_width + $tile_gap) + $tile_width / 2}]
    place_edge_pins $scan_pins north M7 [expr {$centre - [llength $scan_pins] * $north_step / 2}] $north_step
}

# Place scan_en and the top's own chains at the middle, where scan_en fans out to every tile
set middle [expr {$tiles_left + $tiles_width / 2}]
set top_first [expr {8 * $tile_chains}]
set top_scan_pins [concat [bus_bits scan_in [expr {$all_chains - 1}] $top_first] [list scan_en] \
    [bus_bits scan_out [expr {$all_chains - 1}] $top_first]]
place_edge_pins $top_scan_pins north M7 [expr {$middle - [llength $top_scan_pins] * $north_step / 2}] $north_step

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Save the floorplan
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
puts "floorplan: done"
