# Top legalization trace

# Run the placement stage as it stands, with a probe around its legalization
# The probe records the worst paths and every cell's place ahead of detailed_placement, and after it reports how far
# each cell on those paths moved, what the paths lost, and how the moves spread over the die. The stage's own
# results go to the trace folder, so the flow's placement is left as it is.
set trace_dir $::env(TRACE_DIR)
file mkdir $trace_dir
set trace_paths 40

# Give every placed core cell's lower left corner in um
proc cell_places {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [[$inst getMaster] getName]]
    }
    return $places
}

# Give the core cells whose lower left corner lies over a tile or an SRAM
proc cells_over_macros {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set over {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                lappend over [$inst getName]
                break
            }
        }
    }
    return $over
}

# Give the worst paths as lists of endpoint, slack and the cells along them
proc worst_paths {count} {
    set paths {}
    foreach path [lrange [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] 0 [expr {$count - 1}]] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_full_name [get_property $pin instance]} name]} {
                continue
            }
            if {[lsearch -exact $cells $name] < 0} {
                lappend cells $name
            }
        }
        lappend paths [list [get_full_name [get_property $path endpoint]] [expr {1e12 * [$path slack]}] $cells]
    }
    return $paths
}

# Give the slack of the worst path into an endpoint pin
proc endpoint_slack {pin} {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin] -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return "none"
    }
    return [expr {1e12 * [$path slack]}]
}

rename detailed_placement legalize_cells
set trace_call 0
proc detailed_placement {args} {
    global trace_dir trace_paths trace_call
    incr trace_call
    puts "trace: legalization $trace_call"
    estimate_parasitics -placement
    set before_places [cell_places]
    set before_paths [worst_paths $trace_paths]
    report_checks -path_delay max -digits 1 -fields {fanout cap slew} > $trace_dir/worst_before_$trace_call.rpt
    puts [format "trace: %d cells placed ahead of legalization, worst slack %.1f ps" [dict size $before_places] \
        [expr {1e12 * [sta::worst_slack_cmd max]}]]
    puts "trace: [llength [cells_over_macros]] cells stand over a tile or an SRAM ahead of legalization"

    legalize_cells {*}$args

    estimate_parasitics -placement
    set after_places [cell_places]
    puts [format "trace: worst slack after legalization %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]

    # Moves of every cell
    set handle [open $trace_dir/moves_$trace_call.tsv w]
    puts $handle "cell\tmaster\tx_before\ty_before\tx_after\ty_after\tmove_um"
    set moves [dict create]
    dict for {name place} $after_places {
        if {![dict exists $before_places $name]} {
            continue
        }
        lassign [dict get $before_places $name] x0 y0 master
        lassign $place x1 y1
        set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict set moves $name $move
        puts $handle [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name $master $x0 $y0 $x1 $y1 $move]
    }
    close $handle

    # Paths before and after, with the moves of their cells
    set handle [open $trace_dir/paths_$trace_call.txt w]
    foreach entry $before_paths {
        lassign $entry endpoint slack cells
        set after [endpoint_slack $endpoint]
        set total 0.0
        set largest 0.0
        set largest_cell ""
        foreach cell $cells {
            if {![dict exists $moves $cell]} {
                continue
            }
            set move [dict get $moves $cell]
            set total [expr {$total + $move}]
            if {$move > $largest} {
                set largest $move
                set largest_cell $cell
            }
        }
        puts $handle [format "path %s: slack %.1f -> %s ps, %d cells, moved %.1f um in all, most %.1f um (%s)" \
            $endpoint $slack [expr {$after eq "none" ? "none" : [format %.1f $after]}] [llength $cells] \
            $total $largest $largest_cell]
        foreach cell $cells {
            if {[dict exists $moves $cell]} {
                lassign [dict get $before_places $cell] x0 y0 master
                lassign [dict get $after_places $cell] x1 y1
                puts $handle [format "  %-60s %-24s (%.2f, %.2f) -> (%.2f, %.2f) %.2f um" $cell $master \
                    $x0 $y0 $x1 $y1 [dict get $moves $cell]]
            }
        }
    }
    close $handle
    report_checks -path_delay max -digits 1 -fields {fanout cap slew} > $trace_dir/worst_after_$trace_call.rpt
    puts "trace: wrote $trace_dir/moves_$trace_call.tsv and $trace_dir/paths_$trace_call.txt"
}

# Place as the flow does, into the trace folder
set ::env(RESULTS_DIR) $trace_dir
source [file dirname [info script]]/place.tcl
