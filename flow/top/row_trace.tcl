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

# Report each tile's latest row pin against its mean clock
foreach tile [lsort [lmap cell [get_cells u_tile*] {get_full_name $cell}]] {
    set reference 0.0
    if {$stage ne "place"} {
        set clock_pin [get_pins $tile/clk]
        set reference [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2 \
            + $inside}]
    }
    set late ""
    foreach pin [get_pins $tile/row_*] {
        foreach property {arrival_max_rise arrival_max_fall} {
            set arrival [get_property $pin $property]
            if {$late eq "" || $arrival > $late} {
                set late $arrival
                set late_pin $pin
            }
        }
    }
    puts [format "row_trace: %s %s pin %.1f ps after the tile's mean clock (%.1f ps), latest at %s" $stage $tile \
        [expr {$late - $reference}] $reference [get_full_name $late_pin]]
}

# Show the path to the far tile's latest pin
report_checks -path_delay max -to [get_pins u_tile3/row_*] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1
