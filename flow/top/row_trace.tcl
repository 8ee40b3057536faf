# Row broadcast arrival by stage

source [file dirname [info script]]/read.tcl
set stage $::env(TRACE_STAGE)

# Time the stage as it was timed in the flow
# Placement has ideal clocks and the later stages the built tree. The final stage reads its extracted wires, the
# others their placement estimates.
if {$stage ne "place"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    read_spef $::env(TRACE_SPEF)
} else {
    estimate_parasitics -placement
}
set inside [tile_insertion_delay slow]

# Report each tile's latest pin of each group against its mean clock
# TRACE_GROUPS names the pin groups, the row broadcast by default. At an input the arrival is what the top gives
# against the tile's budget; at an output it is what the tile takes before the top's part of the period.
set groups {row_*}
if {[info exists ::env(TRACE_GROUPS)]} {
    set groups $::env(TRACE_GROUPS)
}
foreach group $groups {
    set worst ""
    foreach tile [lsort [lmap cell [get_cells u_tile*] {get_full_name $cell}]] {
        set reference 0.0
        if {$stage ne "place"} {
            set clock_pin [get_pins $tile/clk]
            set reference [expr {([get_property $clock_pin arrival_max_rise] \
                + [get_property $clock_pin arrival_min_rise]) / 2 + $inside}]
        }
        set late ""
        foreach pin [get_pins $tile/$group] {
            foreach property {arrival_max_rise arrival_max_fall} {
                set arrival [get_property $pin $property]
                if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                    continue
                }
                if {$late eq "" || $arrival > $late} {
                    set late $arrival
                    set late_pin $pin
                }
            }
        }
        if {$late eq ""} {
            error "row_trace: no arrival at $tile/$group"
        }
        set relative [expr {$late - $reference}]
        if {$worst eq "" || $relative > $worst} {
            set worst $relative
            set worst_pin [get_full_name $late_pin]
        }
        if {$group eq {row_*}} {
            puts [format "row_trace: %s %s pin %.1f ps after the tile's mean clock (%.1f ps), latest at %s" $stage \
                $tile $relative $reference [get_full_name $late_pin]]
        }
    }
    puts [format "row_trace: %s group %s latest %.1f ps after the tile's mean clock, at %s" $stage $group $worst \
        $worst_pin]
}

# Show the path to the far tile's latest pin
report_checks -path_delay max -to [get_pins u_tile3/row_*] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1
