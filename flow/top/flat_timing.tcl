# Flat timing of the top and its tiles

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set summary $::env(FLAT_SUMMARY)
set started [clock seconds]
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

# Tell a time from the infinite arrival of a pin that no path reaches
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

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

# Give the level that holds a pin, a tile copy or the top
proc pin_level {pin} {
    set head [lindex [split [get_full_name $pin] /] 0]
    if {$head in $::tiles} {
        return $head
    }
    return top
}

# Report the worst of a group of paths, in all and at each level
# Every tile copy must have as many ends as the first, and the top some where it is listed.
set ::path_reports {}
proc path_group {name from through to levels} {
    set options {}
    if {[llength $through]} {
        lappend options -through $through
    }
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $from {*}$options -to $to -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $paths]} {
            error "flat: no $name path found for $check"
        }

        # Sort the ends by level
        set counts [dict create]
        foreach level $levels {
            dict set counts $level 0
        }
        set worst_by_level [dict create]
        set worst ""
        foreach path $paths {
            set level [pin_level [get_property $path endpoint]]
            if {![dict exists $counts $level]} {
                error "flat: a $name $check path ends in $level, outside [join $levels {, }]"
            }
            dict incr counts $level
            set slack [get_property $path slack]
            if {![dict exists $worst_by_level $level]
                || $slack < [get_property [dict get $worst_by_level $level] slack]} {
                dict set worst_by_level $level $path
            }
            if {$worst eq "" || $slack < [get_property $worst slack]} {
                set worst $path
            }
        }
        figure ${name}_${check}_slack [format %.1f [get_property $worst slack]]
        figure ${name}_${check}_from [get_full_name [get_property $worst startpoint]]
        figure ${name}_${check}_to [get_full_name [get_property $worst endpoint]]
        figure ${name}_${check}_endpoints [llength $paths]

        # Check the ends of every level
        set first [dict get $counts [lindex $::tiles 0]]
        dict for {level count} $counts {
            if {$count == 0} {
                error "flat: no $name $check path ends in $level"
            }
            if {$level ne "top" && $count != $first} {
                error "flat: $name $check paths end $count times in $level and $first times in [lindex $::tiles 0]"
            }
        }

        # Keep the worst path of each level
        foreach level $levels {
            set path [dict get $worst_by_level $level]
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            figure ${name}_${level}_${check}_slack [format %.1f [get_property $path slack]]
            figure ${name}_${level}_${check}_to [get_full_name $end]
            figure ${name}_${level}_${check}_endpoints [dict get $counts $level]
            with_output_to_variable report [list report_checks -from $start -to $end -path_delay $delay \
                -format full_clock_expanded -fields {fanout cap slew} -digits 1]
            if {$path eq $worst} {
                puts $report
            }
            lappend ::path_reports "path $name $check $level" $report
        }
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
path_group row $row_registers $row_pins [all_registers -data_pins] $tiles

# Advance to every register and clock gate enable of both levels
# Its ends in the top include the SRAM enables and addresses, which a stall holds as it holds the registers.
set advance [get_pins -quiet {u_advance.advance$_DFF_P_/CLK}]
set advance_pins {}
set enables {}
foreach tile $tiles {
    lappend advance_pins {*}[get_pins -quiet $tile/advance]
    lappend enables {*}[get_pins -quiet $tile/*u_icg/ENA]
}
set top_enables [get_pins -quiet *u_icg/ENA]
if {![llength $advance] || [llength $advance_pins] != [llength $tiles] || ![llength $enables]
    || ![llength $top_enables]} {
    error "flat: the advance register, the tiles' advance pins or the clock gates were not found"
}
figure advance_enables [llength $enables]
path_group advance $advance {} [concat $enables $top_enables [all_registers -data_pins]] [concat $tiles top]

# Clock insertion delay at every register of both levels
# Each sink's latency is taken midway between its early and late arrival, to leave the derates out of the spread.
# SRAM clock pins count as registers, and clock gates do not.
set sinks 0
set level_latencies [dict create]
set latency_min {}
set latency_max {}
set early_min {}
set late_max {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
        error "flat: [get_full_name $pin] has no clock arrival"
    }
    set latency [expr {($early + $late) / 2}]
    set level [pin_level $pin]
    dict lappend level_latencies $level $latency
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
report_clock_latency -clocks clk -digits 1
report_clock_skew -digits 1

# Arrival at the tile pins against the tile's own clock
# The tile was closed with its input delays taken from the mean clock arrival at its registers, so the same
# reference is taken here: the late arrival at the pin for setup and the early one for hold.
foreach tile $tiles {
    if {![dict exists $level_latencies $tile]} {
        error "flat: clk reaches no register in $tile"
    }
    set latencies [dict get $level_latencies $tile]
    set clock_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    figure ${tile}_clock_mean [format %.1f $clock_mean]
    foreach {name pattern} {row row_* advance advance} {
        set pins [get_pins -quiet $tile/$pattern]
        if {![llength $pins]} {
            error "flat: $tile has no $pattern pin"
        }
        set late {}
        set early {}
        foreach pin $pins {
            foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
                set arrival [get_property $pin $property]
                if {![finite $arrival]} {
                    error "flat: [get_full_name $pin] has no $property"
                }
                if {[string match arrival_max* $property] && ($late eq "" || $arrival > $late)} {
                    set late $arrival
                    set late_pin [get_full_name $pin]
                }
                if {[string match arrival_min* $property] && ($early eq "" || $arrival < $early)} {
                    set early $arrival
                    set early_pin [get_full_name $pin]
                }
            }
        }
        figure ${name}_${tile}_pin_late [format %.1f [expr {$late - $clock_mean}]]
        figure ${name}_${tile}_pin_late_at $late_pin
        figure ${name}_${tile}_pin_early [format %.1f [expr {$early - $clock_mean}]]
        figure ${name}_${tile}_pin_early_at $early_pin
    }
}

# Give each unit's worst setup slack at its registers
# A metal fix through a spare adds a gate and two short wires, about 40 to 60 ps at the slow corner, so the table
# gives each unit's worst slack and how many of its register inputs have less than 60 ps. A unit is the instance
# path of the register up to two levels, with the indices of generated copies folded together and the tile copies
# taken as one. Spare flops have tied inputs and are left out.
if {$corner eq "SS" && $mode eq "func"} {
    set units [dict create]
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match */SI $name] || [string match */SE $name] || [string match *spare_g* $name]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {![finite $slack]} {
            continue
        }
        set parts [split $name /]
        set level top
        if {[lindex $parts 0] in $tiles} {
            set level tile
            set parts [lrange $parts 1 end]
        }
        set path [regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]}]
        set unit [join [lrange [split $path .] 0 end-1] .]
        set unit [join [lrange [split $unit .] 0 1] .]
        if {$unit eq ""} {
            set unit (level)
        }
        set key [list $level $unit]
        if {![dict exists $units $key]} {
            dict set units $key [list 0 $slack 0]
        }
        lassign [dict get $units $key] count worst tight
        dict set units $key [list [incr count] [expr {min($worst, $slack)}] [expr {$tight + ($slack < 60.0)}]]
    }
    set channel [open [file rootname $summary].units.new w]
    puts $channel "# level unit register_inputs worst_setup_slack_ps inputs_under_60ps"
    foreach key [lsort -index 1 [lsort -index 0 [dict keys $units]]] {
        lassign [dict get $units $key] count worst tight
        puts $channel [format "%s %s %d %.1f %d" {*}$key $count $worst $tight]
    }
    close $channel
    file rename -force [file rootname $summary].units.new [file rootname $summary].units
    puts "flat: wrote [file rootname $summary].units, [dict size $units] units"
}
figure session_seconds [expr {[clock seconds] - $started}]

# Write the worst path reports, then the summary last, so that a stopped run leaves no summary
set paths_file [file rootname $summary].paths
set channel [open $paths_file.new w]
foreach {heading report} $path_reports {
    puts $channel "== $heading"
    puts $channel $report
}
close $channel
file rename -force $paths_file.new $paths_file
set channel [open $summary.new w]
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "tile_names [join $tiles ,]"
puts $channel "tiles_annotated [llength $annotated]"
puts $channel "unannotated_loaded [expr {$loaded + $partial}]"
puts $channel [join $figures "\n"]
close $channel
file rename -force $summary.new $summary
puts "flat: wrote $summary"
