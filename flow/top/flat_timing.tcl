# Flat timing of the top and its tiles

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set summary $::env(FLAT_SUMMARY)
puts "flat: $corner corner, $mode mode"

# Give the path of an input named by the environment, or stop
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat: $name is not set"
    }
    set path $::env($name)
    if {![file isfile $path] || [file size $path] == 0} {
        error "flat: $name file $path is missing or empty"
    }
    return $path
}

# Give the design name of a SPEF file, read from its header
proc spef_design {path} {
    set channel [open $path r]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"([^"]+)"} $header -> design]} {
        error "flat: $path has no *DESIGN line in its header"
    }
    return $design
}

# Read the corner's libraries
foreach library $::env(FLAT_LIBS) {
    if {![file isfile $library]} {
        error "flat: library $library is missing"
    }
    read_liberty $library
}

# Read both netlists and link the top
set top_netlist [input_file TOP_NETLIST]
set tile_netlist [input_file TILE_NETLIST]
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier cashel_sfu

# Find the tile copies
set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "sfu_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
if {[llength $tiles] != 8} {
    error "flat: the top holds [llength $tiles] tiles, not 8"
}
puts "flat: tiles [join $tiles { }]"

# Read the top's parasitics and each tile copy's
# FLAT_SPEF_TILES can name fewer copies, so that a missing tile SPEF is seen to fail.
set top_spef [input_file TOP_SPEF]
set tile_spef [input_file TILE_SPEF]
if {[spef_design $top_spef] ne "cashel_sfu"} {
    error "flat: $top_spef describes [spef_design $top_spef], not cashel_sfu"
}
if {[spef_design $tile_spef] ne "sfu_tile"} {
    error "flat: $tile_spef describes [spef_design $tile_spef], not sfu_tile"
}
read_spef $top_spef
set annotated $tiles
if {[info exists ::env(FLAT_SPEF_TILES)]} {
    set annotated $::env(FLAT_SPEF_TILES)
}
foreach tile $annotated {
    read_spef -path $tile $tile_spef
}
puts "flat: read $top_spef and $tile_spef for [llength $annotated] of [llength $tiles] tiles"

# Count drivers without parasitics
# Outputs that drive nothing (unused SRAM read bits, adder carry outputs) have no wire in any SPEF, so only
# drivers with a load count against the limit.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: report_parasitic_annotation gave no counts:\n$annotation"
}
set loaded 0
set loaded_examples {}
set section header
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
        set section [expr {$part eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {$name eq "" || $section ne "unannotated"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "flat: unparsed line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
        incr loaded
        if {[llength $loaded_examples] < 5} {
            lappend loaded_examples $name
        }
    }
}
set limit $::env(FLAT_UNANNOTATED_LIMIT)
puts "flat: $unannotated drivers without parasitics, $loaded of them with loads, $partial partly annotated"
if {$loaded + $partial > $limit} {
    error "flat: [expr {$loaded + $partial}] driven nets lack parasitics, more than $limit (e.g. [join $loaded_examples {, }])"
}

# Read the mode's constraints on the built tree
set sdc [input_file SDC_FILE]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Summary lines
set ::figures {}
proc figure {key value} {
    lappend ::figures "$key $value"
    puts "flat: $key $value"
}

# Whole design
foreach {check delay} {setup max hold min} {
    figure ${check}_wns [format %.1f [worst_slack -$delay]]
    figure ${check}_tns [format %.1f [total_negative_slack -$delay]]
    set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    figure ${check}_wns_to [get_full_name [get_property $worst endpoint]]
    report_checks -path_delay $delay -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Paths that start and end inside the tiles
set tile_starts {}
foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $tiles} {
        lappend tile_starts $pin
    }
}
set tile_ends {}
foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $tiles} {
        lappend tile_ends $pin
    }
}
foreach tile $tiles {
    lappend tile_ends {*}[get_pins $tile/*u_icg/ENA]
}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $tile_starts -to $tile_ends -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        error "flat: no $check path found inside the tiles"
    }
    figure tile_${check}_wns [format %.1f [get_property [lindex $paths 0] slack]]
    figure tile_${check}_to [get_full_name [get_property [lindex $paths 0] endpoint]]
}

# Report the worst of a group of paths by name
proc path_group {name from through to} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $from -through $through -to $to -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $paths]} {
            error "flat: no $name path found for $check"
        }
        set worst [lindex $paths 0]
        figure ${name}_${check}_slack [format %.1f [get_property $worst slack]]
        figure ${name}_${check}_from [get_full_name [get_property $worst startpoint]]
        figure ${name}_${check}_to [get_full_name [get_property $worst endpoint]]
        figure ${name}_${check}_endpoints [llength $paths]

        # Check that every tile copy has as many ends as the first
        set counts [dict create]
        foreach tile $::tiles {
            dict set counts $tile 0
        }
        foreach path $paths {
            dict incr counts [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
        }
        set first [dict get $counts [lindex $::tiles 0]]
        dict for {tile count} $counts {
            if {$count == 0 || $count != $first} {
                error "flat: $name $check paths end $count times in $tile and $first times in [lindex $::tiles 0]"
            }
        }
        report_checks -from $from -through $through -to $to -path_delay $delay \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
}

# Row broadcast
set row_registers {}
foreach pin [all_registers -clock_pins] {
    if {[string match u_row_register.* [get_full_name $pin]]} {
        lappend row_registers $pin
    }
}
if {![llength $row_registers]} {
    error "flat: no register found in u_row_register"
}
set row_pins {}
foreach tile $tiles {
    lappend row_pins {*}[get_pins -quiet $tile/row_*]
}
if {![llength $row_pins]} {
    error "flat: the tiles have no row pins"
}
path_group row $row_registers $row_pins [all_registers -data_pins]

# Advance to the tiles' clock gate enables
set advance [get_pins -quiet {u_advance.advance$_DFF_P_/CLK}]
set advance_pins {}
set enables {}
foreach tile $tiles {
    lappend advance_pins {*}[get_pins -quiet $tile/advance]
    lappend enables {*}[get_pins -quiet $tile/*u_icg/ENA]
}
if {![llength $advance] || [llength $advance_pins] != [llength $tiles] || ![llength $enables]} {
    error "flat: the advance register, the tiles' advance pins or their clock gates were not found"
}
figure advance_enables [llength $enables]
path_group advance $advance $advance_pins $enables

# Clock insertion delay at every register of both levels
# Each sink's latency is taken midway between its early and late arrival, to leave the derates out of the spread.
# SRAM clock pins count as registers, and clock gates do not.
set sinks 0
set latency_min {}
set latency_max {}
set early_min {}
set late_max {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "flat: [get_full_name $pin] has no clock arrival"
    }
    set latency [expr {($early + $late) / 2}]
    if {$latency_min eq "" || $latency < $latency_min} {
        set latency_min $latency
        set min_pin [get_full_name $pin]
    }
    if {$latency_max eq "" || $latency > $latency_max} {
        set latency_max $latency
        set max_pin [get_full_name $pin]
    }
    if {$early_min eq "" || $early < $early_min} {
        set early_min $early
    }
    if {$late_max eq "" || $late > $late_max} {
        set late_max $late
    }
    incr sinks
}
if {!$sinks} {
    error "flat: clk reaches no register"
}
figure clock_sinks $sinks
figure latency_min [format %.1f $latency_min]
figure latency_min_pin $min_pin
figure latency_max [format %.1f $latency_max]
figure latency_max_pin $max_pin
figure latency_spread [format %.1f [expr {$latency_max - $latency_min}]]
figure latency_spread_derated [format %.1f [expr {$late_max - $early_min}]]
report_clock_latency -clock clk -digits 1
report_clock_skew -clock clk -digits 1

# Write the summary last, so that a stopped run leaves none
set channel [open $summary.new w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "tiles_annotated [llength $annotated]"
puts $channel "unannotated_loaded [expr {$loaded + $partial}]"
puts $channel [join $figures "\n"]
close $channel
file rename -force $summary.new $summary
puts "flat: wrote $summary"
