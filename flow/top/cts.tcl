# Top clock tree

source [file dirname [info script]]/read.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, and the trunk and the tile tree run on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Make a placed clock buffer that drives a new net
proc clock_buffer {name cell input x y} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Find the tiles' clock pins and the middle of the spine
set tile_pins {}
set spine_bottom {}
set spine_top {}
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
    lappend tile_pins [$inst findITerm clk]
}
set spine_y [expr {([tcl::mathfunc::max {*}$spine_bottom] + [tcl::mathfunc::min {*}$spine_top]) / 2.0 / $dbu}]
set pin_columns [lsort -real -unique [lmap iterm $tile_pins {expr {[[$iterm getBBox] xCenter] / double($dbu)}}]]
if {[llength $pin_columns] != 4 || [llength $tile_pins] != 8} {
    error "cts: expected eight tile clock pins in four columns, found [llength $tile_pins] in [llength $pin_columns]"
}
set middle_x [expr {([lindex $pin_columns 1] + [lindex $pin_columns 2]) / 2}]
puts [format "cts: spine middle at (%.2f, %.2f) um, tile clock pins at x %s um" $middle_x $spine_y $pin_columns]

# Take the SRAMs off the clock for now
# The tree builder would put them on a macro tree of their own, clocked well ahead of the registers, so they are
# hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sfu_tile"} {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] ne $clock_net} {
            error "cts: [$inst getName]/clk is not on the clock port's net"
        }
        $iterm disconnect
        lappend srams $inst
    }
}

# Take the tiles off the clock for now
foreach iterm $tile_pins {
    $iterm disconnect
}

# Build the register trees
# The tree builder balances the clock gates' branches against the rest only when it builds the whole clock, so it
# builds the trees of both clocks from their ports, and the tile tree is added by hand afterwards. CTS_ARGS bounds the
# skew by the port registers' allowance from the mean clock arrival.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
set register_roots [lmap iterm [$clock_net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]

# Run the trunk from the west edge to the middle of the spine
# Buffers stand about 45 um apart along the spine's centre line.
set trunk_cell BUFx12f_ASAP7_75t_L
set steps [expr {int(ceil($middle_x / 45.0))}]
set trunk_net $clock_net
set hand_cells {}
for {set step 1} {$step < $steps} {incr step} {
    set trunk_net [clock_buffer clock_trunk_$step $trunk_cell $trunk_net [expr {$step * $middle_x / $steps}] $spine_y]
    lappend hand_cells clock_trunk_$step
}
set root_net [clock_buffer clock_root $trunk_cell $trunk_net $middle_x $spine_y]
lappend hand_cells clock_root

# Build the tile tree
# Each half of the tile row has a buffer midway between its two columns on the spine's centre line, which drives
# the four clock pins of that half, so every tile pin is reached over the same length.
set tile_nets {}
foreach half {0 1} {
    set x [expr {([lindex $pin_columns [expr {2 * $half}]] + [lindex $pin_columns [expr {2 * $half + 1}]]) / 2}]
    set net [clock_buffer clock_tiles_$half $trunk_cell $root_net $x $spine_y]
    lappend hand_cells clock_tiles_$half
    foreach iterm $tile_pins {
        set pin_x [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
        if {abs($pin_x - $x) < 30.0} {
            $iterm connect $net
        }
    }
    lappend tile_nets $net
}
foreach iterm $tile_pins {
    if {[$iterm getNet] eq "NULL"} {
        error "cts: [[$iterm getInst] getName]/clk is on no tile branch"
    }
}

# Tell whether a clock net is reached from the clock port through buffers alone
proc ungated {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Hang each SRAM on the register tree
# Its clock pin gets a leaf buffer of its own beside it, fed from the net that feeds the nearest ungated leaf
# buffer of clk, so it stands as deep in the tree as the registers.
# Spare flops are left out by name, because their clock pins are tied low and stand on no leaf.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
        dict set leaves [$net getName] [$driver getInst]
    }
}
# Where the level asks for it, an SRAM whose nearest ungated leaf buffer stands over 60 um away hangs instead on the
# input net of the nearest clock gate on an ungated net, through one more buffer. On ECO 5's tops the nearest leaf
# stood 119 um from the beta store and 91 um from the gamma store, all the registers near them being behind clock
# gates, and the beta store's clock pin was the latest sink of the flat timing at 430.2 ps, against ECO 4's latest
# of 377.4 ps. Taken from a gate's input with no more, the store stood earliest of all, since a gate and its leaf
# buffer come between that net and the gate's registers; the extra buffer stands for them.
set gates [dict create]
if {[info exists ::env(TOP_SRAM_CLOCK_GATES)]} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && $net ne $clock_net && [ungated $net]} {
            dict set gates [$inst getName] $inst
        }
    }
}

# Find the nearest of a set of cells to a box, by Manhattan distance
proc nearest_cell {cells box} {
    set best ""
    set best_distance 0
    dict for {name cell} $cells {
        lassign [$cell getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

foreach sram $srams {
    set pin_box [[$sram findITerm clk] getBBox]
    lassign [nearest_cell $leaves $pin_box] best best_distance
    set parent [[[dict get $leaves $best] findITerm A] getNet]
    if {[dict size $gates] && $best_distance > 60.0 * $dbu} {
        lassign [nearest_cell $gates $pin_box] best best_distance
        set parent [clock_buffer clock_[string map {. _} [$sram getName]]_delay BUFx4_ASAP7_75t_L \
            [[[dict get $gates $best] findITerm CLK] getNet] \
            [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
    }
    set name clock_[string map {. _} [$sram getName]]
    set net [clock_buffer $name BUFx12_ASAP7_75t_L $parent \
        [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
    [$sram findITerm clk] connect $net
    puts [format "cts: %s/clk on a leaf buffer of its own beside %s, %.1f um away" [$sram getName] $best \
        [expr {$best_distance / double($dbu)}]]
}

# Stitch each chain again along the clock tree
# The tiles' chains come first on the scan ports, and the chain record is written here.
source [file dirname [info script]]/../common/chains.tcl
set tile_chains [llength [lsearch -all -glob [lmap term [[$db findMaster sfu_tile] getMTerms] {$term getName}] {scan_in\[*}]]
set first_port [expr {[llength $tile_pins] * $tile_chains}]
set header "# chain position instance; chain N is on scan_in\[$first_port+N\] and scan_out\[$first_port+N\]; each stage inverts (QN to SI); ordered by clock leaf"
set removed [restitch_chains_by_leaf $::env(RESULTS_DIR)/scan_chains_place.txt $::env(RESULTS_DIR)/scan_chains.txt \
    $header $first_port]
puts "cts: $removed stale scan buffers removed"

# Read the constraints again behind the tree
# The port budgets count from the mean clock arrival of the built tree, and reading the constraints creates the
# clocks anew, so they are set propagated once more.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the top's registers to the tiles
# The tiles' registers see the arrival at their clock pin plus the tile's own insertion delay. The earlier side gets
# buffers at the root of its branch until the two means are within one buffer's delay. Each buffer stands at the
# middle of the pins that it drives, so that it adds its own delay and no wire.
proc clock_means {} {
    return [list [tile_register_arrival slow] [mean_clock_arrival clk slow]]
}
lassign [clock_means] tile_mean register_mean
puts [format "cts: mean clock arrival at the slow corner, %.1f ps in the tiles (%.1f ps inside), %.1f ps at the top's registers" \
    $tile_mean [tile_insertion_delay slow] $register_mean]
set delay_cell BUFx4_ASAP7_75t_L
set branch_loads [dict create tiles {clock_trunk_1/A} registers $register_roots]
set first_branch ""
for {set round 1} {$round <= 12 && abs($tile_mean - $register_mean) > 12.0} {incr round} {
    set branch [expr {$tile_mean < $register_mean ? "tiles" : "registers"}]
    if {$first_branch eq ""} {
        set first_branch $branch
    } elseif {$branch ne $first_branch} {
        break
    }
    set loads [get_pins [dict get $branch_loads $branch]]
    set load_x 0.0
    set load_y 0.0
    foreach pin $loads {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set load_x [expr {$load_x + [$box xCenter] / double($dbu)}]
        set load_y [expr {$load_y + [$box yCenter] / double($dbu)}]
    }
    set load_x [expr {$load_x / [llength $loads]}]
    set load_y [expr {$load_y / [llength $loads]}]
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins $loads -location [list $load_x $load_y] \
        -buffer_name clock_delay_${branch}_$round -net_name clock_delay_${branch}_${round}_out]
    set name [expr {[catch {$inst getName} found] ? [get_full_name $inst] : $found}]
    set gap [expr {abs($tile_mean - $register_mean)}]
    estimate_parasitics -placement
    lassign [clock_means] tile_mean register_mean
    puts [format "cts: delay %d on the %s branch, %.1f ps in the tiles, %.1f ps at the top's registers" \
        $round $branch $tile_mean $register_mean]

    # Take the buffer out again if it left the means further apart
    # A gap a little above the threshold is otherwise turned into a larger one the other way, and a late tile
    # side moves the mean that flat timing counts the ports from.
    if {abs($tile_mean - $register_mean) >= $gap} {
        set db_inst [$block findInst $name]
        set input [[$db_inst findITerm A] getNet]
        set output [[$db_inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $db_inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $db_inst
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        lassign [clock_means] tile_mean register_mean
        puts [format "cts: delay %d taken out, %.1f ps in the tiles, %.1f ps at the top's registers" \
            $round $tile_mean $register_mean]
        break
    }
    lappend hand_cells $name
    dict set branch_loads $branch [list $name/A]
}
set_dont_touch [get_cells $hand_cells]
set_dont_touch [get_nets [lmap net [concat [list $root_net] $tile_nets] {$net getName}]]

# Free the scan enable for repair
# With scan_en held low the shift paths get no hold repair, so one session repairs both modes' paths.
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold at both corners
# Hold is repaired to a margin of 4 ps on these estimates, as on the global routes, and the step to extracted wires
# is repaired on the routed top. The constraints already hold 8 ps of uncertainty, and every picosecond of margin
# costs tens of cells on the scan paths. The platform bars the HB delay cells with the fractional strengths, and
# they are freed for hold repair alone, because one of them mends a scan path where a row of five buffers would be
# needed.
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 4 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair the slew of the nets that hold repair lengthened
repair_design

# Legalize
detailed_placement
check_placement

# Restore the functional constraints for the report
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
lassign [clock_means] tile_mean register_mean
puts [format "cts: mean clock arrival at the slow corner, %.1f ps in the tiles, %.1f ps at the top's registers" \
    $tile_mean $register_mean]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(RESULTS_DIR)/cts.odb
puts "cts: done"
