# Top scan stitching

source [file dirname [info script]]/read.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set chain_limit 450

# Find the clock port behind a clock pin
# Before the tree the clock nets hold only the port, the clock gates and the odd buffer.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Count the top's chains from the ports
# The top's own chains follow the tiles' on scan_in and scan_out, and the last of them is on clk_cfg.
set tile_master [[ord::get_db] findMaster sfu_tile]
set tile_chains [llength [lsearch -all -glob [lmap term [$tile_master getMTerms] {$term getName}] {scan_in\[*}]]
set all_chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set tile_count [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sfu_tile]]
set first_port [expr {$tile_count * $tile_chains}]
set chain_count [expr {$all_chains - $first_port}]
set compute_chains [expr {$chain_count - 1}]

# Collect the scan flops by clock, with their places
# Spare flops are left out by name, because their clock traces to a tie cell and no chain could shift through them.
set domains [dict create clk {} clk_cfg {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', not from clk or clk_cfg"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}
set compute_flops [dict get $domains clk]
set config_flops [dict get $domains clk_cfg]
puts "scan_stitch: [llength $compute_flops] flops on clk in $compute_chains chains, [llength $config_flops] on clk_cfg in one"

# Order a column of flops up its west half and down its east half
proc snake {column} {
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# Cut the compute flops into columns of equal count from west to east
set by_x [lsort -integer -index 1 $compute_flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    set start [expr {$chain * $total / $compute_chains}]
    set end [expr {($chain + 1) * $total / $compute_chains - 1}]
    lappend chains [snake [lrange $by_x $start $end]]
}
lappend chains [snake [lsort -integer -index 1 $config_flops]]

# Keep synchronizer first stages off the chain ends
# A scan output taken from a first stage would carry its metastable value out of the block, so such a flop
# trades places with the nearest earlier flop that is not one.
set stitched {}
foreach members $chains {
    if {[llength $members] > $chain_limit} {
        error "scan_stitch: a chain of [llength $members] flops, over $chain_limit"
    }
    set last [expr {[llength $members] - 1}]
    set other $last
    while {$other >= 0 && [regexp {sync\.stage1} [[lindex $members $other] getName]]} {
        incr other -1
    }
    if {$other < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    if {$other != $last} {
        set end_flop [lindex $members $last]
        lset members $last [lindex $members $other]
        lset members $other $end_flop
    }
    lappend stitched $members
}

# Make a placed buffer
proc place_buffer {name cell input x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $output
    return $output
}

# Stitch the chains
# SDFH has QN only, so the data inverts at every stage. Each scan_in port gets a buffer at its first flop, and each
# scan_out port keeps the buffers that drove it from the tie cell, the first of them moved to its last flop.
set record [open $::env(RESULTS_DIR)/scan_chains_place.txt w]
puts $record "# chain position instance; chain N is on scan_in\[[expr {$first_port}]+N\] and scan_out\[[expr {$first_port}]+N\]; each stage inverts (QN to SI)"
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $stitched $chain]
    set port [expr {$first_port + $chain}]
    set in_term [$block findBTerm "scan_in\[$port\]"]
    set port_net [$in_term getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_term connect $port_net
    }
    lassign [[lindex $members 0] getLocation] x y
    set previous [place_buffer scan_in_buffer_$port BUFx2_ASAP7_75t_L $port_net $x $y]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $record "$chain $position [$inst getName]"
        incr position
    }

    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set driver_inst [[$out_net getFirstOutput] getInst]
    while 1 {
        if {![string match BUF* [[$driver_inst getMaster] getName]]} {
            error "scan_stitch: scan_out\[$port\] is driven by [[$driver_inst getMaster] getName], not by a port buffer"
        }
        set tie_net [[$driver_inst findITerm A] getNet]
        set tie [[$tie_net getFirstOutput] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            break
        }
        set driver_inst $tie
    }
    lappend ties $tie
    [$driver_inst findITerm A] connect $previous
    lassign [[lindex $members end] getLocation] x y
    $driver_inst setLocation $x $y
    puts "scan_stitch: chain $chain on port $port, [llength $members] flops, last [[lindex $members end] getName]"
}
close $record

# Remove the tie cell that held the scan outputs low
foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# Gather the loads of scan_en through the buffers and inverter pairs that placement added
set scan_enable [$block findNet scan_en]
set pending [list $scan_enable 0]
set gates {}
set tile_pins {}
set old_buffers {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match BUF* $cell]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet] $inverted
        } elseif {[string match INV* $cell]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
        } elseif {$inverted} {
            error "scan_stitch: scan_en reaches [$inst getName] inverted"
        } elseif {[string match ICG* $cell]} {
            lappend gates $iterm
        } elseif {$cell eq "sfu_tile"} {
            lappend tile_pins $iterm
        } elseif {![string match SDFH* $cell]} {
            error "scan_stitch: scan_en reaches [$inst getName], a $cell"
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Buffer scan_en
# A port buffer at the middle of the spine drives one buffer for each chain and one for each tile. A chain's buffer
# drives group buffers of 32 neighbouring flops, and each clock gate's test enable joins the nearest group.
set core [$block getCoreArea]
set port_buffer [place_buffer scan_en_buffer BUFx12f_ASAP7_75t_L $scan_enable [$core xCenter] [$core yCenter]]
foreach iterm $tile_pins {
    set box [$iterm getBBox]
    set tile_net [place_buffer scan_en_[[$iterm getInst] getName] BUFx4_ASAP7_75t_L $port_buffer \
        [$box xCenter] [$core yCenter]]
    $iterm connect $tile_net
}
set group_places {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $stitched $chain]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $members]
    set chain_net [place_buffer scan_en_chain_$chain BUFx8_ASAP7_75t_L $port_buffer \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    for {set start 0} {$start < $count} {incr start 32} {
        set group [lrange $members $start [expr {$start + 31}]]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set group_x [expr {$sum_x / [llength $group]}]
        set group_y [expr {$sum_y / [llength $group]}]
        set group_net [place_buffer scan_en_group_${chain}_[expr {$start / 32}] BUFx4_ASAP7_75t_L $chain_net \
            $group_x $group_y]
        foreach inst $group {
            [$inst findITerm SE] connect $group_net
        }
        lappend group_places [list $group_net $group_x $group_y]
    }
}
foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach place $group_places {
        lassign $place net group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}
puts "scan_stitch: scan_en drives [llength $group_places] group buffers, [llength $tile_pins] tiles and\
    [llength $gates] clock gates, in place of [llength $old_buffers] buffers"

# Repair the new wires and legalize the buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(RESULTS_DIR)/scan_stitch.odb
write_def $::env(RESULTS_DIR)/scan_stitch.def
puts "scan_stitch: done"
