# Hold cell trace of a routed level

set started [clock seconds]

# Give the value of a setting named by the environment, or stop
proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "hold_trace: $name is not set"
    }
    return [string trim $::env($name)]
}

# Give the path of an input file named by the environment, or stop
proc input_file {name {path ""}} {
    if {$path eq ""} {
        set path [setting $name]
    }
    if {![file isfile $path] || [file size $path] == 0} {
        error "hold_trace: $name file $path is missing or empty"
    }
    return $path
}

# Report a step with the time since the start
proc progress {text} {
    puts "hold_trace: $text ([expr {[clock seconds] - $::started}] s)"
    flush stdout
}

set level [setting HOLD_LEVEL]
set netlist [input_file HOLD_NETLIST]
set spef [input_file HOLD_SPEF]
set sdc [input_file HOLD_SDC]
set output [setting HOLD_TSV]
set libraries [setting HOLD_LIBS]
foreach library $libraries {
    input_file HOLD_LIBS $library
}
if {$level ne "sfu_tile"} {
    lappend libraries [input_file HOLD_TILE_VIEW]
}
set stages {}
foreach entry [setting HOLD_STAGES] {
    if {![regexp {^(\w+)=(.+)$} $entry -> stage database]} {
        error "hold_trace: stage entry $entry is not NAME=DATABASE"
    }
    lappend stages $stage [input_file HOLD_STAGES $database]
}
progress "$level, [expr {[llength $stages] / 2}] stage databases, output $output"

# Hold cells are named by the repair
proc is_hold_cell {name} {
    regexp {^hold[0-9]+$} $name
}

# List the hold cells of each stage database
# Each database fills the session's own, so it is cleared before the next one and before the netlist.
set inserted_by [dict create]
foreach {stage database} $stages {
    read_db $database
    set count 0
    set new 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![is_hold_cell $name]} {
            continue
        }
        incr count
        if {![dict exists $inserted_by $name]} {
            dict set inserted_by $name $stage
            incr new
        }
    }
    ord::clear
    progress "$stage: $database holds $count hold cells, $new of them new"
}

# Read the corner's libraries and the routed netlist
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $level
set unlinked {}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    error "hold_trace: [llength $unlinked] instances have no timing view, e.g. [lrange $unlinked 0 4]"
}

# Read the extracted wires
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "hold_trace: report_parasitic_annotation gave no counts:\n$annotation"
}

# Count drivers without parasitics that have a load
# Outputs that drive nothing (adder carry outputs, unused SRAM read bits) have no wire in any SPEF.
set loaded {}
set section header
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
        set section [expr {$part eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {$name eq "" || $section ne "unannotated"} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "hold_trace: unparsed line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded] + $partial > 0} {
    error "hold_trace: [expr {[llength $loaded] + $partial}] driven nets lack parasitics, e.g. [lrange $loaded 0 4]"
}
progress "read $spef, $unannotated drivers without parasitics, none with a load"

# Read the constraints on the built tree
# Hold was repaired with scan_en free, so that shift and functional paths were repaired in one pass, and the trace
# frees it too.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
progress "worst hold slack [format %.1f [worst_slack -min]] ps with scan_en free"

# Find the final hold cells
set hold_cells [lsort -dictionary [lmap cell [get_cells hold*] {get_full_name $cell}]]
set hold_cells [lsearch -all -inline -regexp $hold_cells {^hold[0-9]+$}]
if {![llength $hold_cells]} {
    error "hold_trace: $netlist holds no hold cell"
}
foreach name $hold_cells {
    if {![dict exists $inserted_by $name]} {
        error "hold_trace: $name is in no stage database"
    }
}
progress "[llength $hold_cells] hold cells in $netlist"

# Tell a time from the infinite arrival of a pin that no path reaches
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

# Give the instance of a path's start or end, or "" for a port
# A port gives the top instance, whose name is empty. Names are not looked up again, because their brackets would
# be read as patterns.
proc instance_of {object} {
    if {[catch {get_property $object instance} instance] || $instance eq ""
        || [get_full_name $instance] eq ""} {
        return ""
    }
    return $instance
}

# Give the clock pin of an instance, with its arrival and net
set ::clock_pins [dict create]
proc clock_pin {instance} {
    set key [get_full_name $instance]
    if {[dict exists $::clock_pins $key]} {
        return [dict get $::clock_pins $key]
    }
    set found {}
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            set net [get_nets -quiet -of_objects $pin]
            set found [list $pin [expr {$net eq "" ? "-" : [get_full_name $net]}]]
            break
        }
    }
    if {![llength $found]} {
        error "hold_trace: $key has no clock pin"
    }
    dict set ::clock_pins $key $found
    return $found
}

# Group a port or tile pin by its bus
proc port_group {name} {
    set base [regsub {\[.*$} [lindex [split $name /] end] ""]
    switch -glob -- $base {
        row_* { return row }
        p1_* { return p1 }
        p2_* { return p2 }
        coef_* { return coef }
        scan_in* { return scan_in }
        scan_out* { return scan_out }
        in_* { return in_stream }
        out_* { return out_stream }
        cfg_* { return cfg }
        part_* { return part }
        y_* { return y }
        default { return $base }
    }
}

# Give the kind of an instance: tile, sram, flop, clock_gate or logic
set ::kinds [dict create]
proc instance_kind {instance} {
    set key [get_full_name $instance]
    if {[dict exists $::kinds $key]} {
        return [dict get $::kinds $key]
    }
    set cell $instance
    set master [get_property $cell ref_name]
    if {$master eq "sfu_tile"} {
        set kind tile
    } elseif {[string match fakeram* $master]} {
        set kind sram
    } elseif {[get_property $cell is_clock_gate]} {
        set kind clock_gate
    } elseif {[get_property $cell is_sequential]} {
        set kind flop
    } else {
        set kind logic
    }
    dict set ::kinds $key $kind
    return $kind
}

# Sort a path into its class
proc path_class {start end start_instance end_instance start_clock end_clock launch_leaf capture_leaf} {
    set end_kind [expr {$end_instance eq "" ? "port" : [instance_kind $end_instance]}]
    set start_kind [expr {$start_instance eq "" ? "port" : [instance_kind $start_instance]}]
    if {$end_kind eq "tile"} {
        return "tile pin [port_group $end]"
    }
    if {$start_kind eq "port"} {
        return "input [port_group $start]"
    }
    if {$end_kind eq "sram"} {
        return "into sram"
    }
    if {$start_kind eq "sram"} {
        return "out of sram"
    }
    if {"clk_cfg" in [list $start_clock $end_clock]} {
        return "clk_cfg"
    }
    if {$end_kind eq "port"} {
        return "output [port_group $end]"
    }
    if {$start_kind eq "tile"} {
        return "tile output [port_group $start]"
    }
    if {$end_kind eq "clock_gate"} {
        return "clock gate enable"
    }
    set leaves [expr {$launch_leaf eq $capture_leaf ? "within leaf" : "between leaves"}]
    if {$end_kind eq "flop" && [lindex [split $end /] end] eq "SI"} {
        return "scan $leaves"
    }
    if {$end_kind eq "flop" && $start_kind eq "flop"} {
        return "functional $leaves"
    }
    return "other $start_kind to $end_kind"
}

# Give a clock's name, or "-" for an unclocked end
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return "-"
    }
    return [get_name $clock]
}

# Trace each hold cell to its worst hold path
set columns {level cell master area stage class slack startpoint endpoint start_clock end_clock launch_leaf
    capture_leaf launch_clock capture_clock hold_cells hold_delay slack_without path_hold_cells}
set rows {}
set examples [dict create]
set done 0
foreach name $hold_cells {
    set output_pin $name/Y
    if {[get_pins -quiet $output_pin] eq ""} {
        error "hold_trace: $name has no output pin Y"
    }
    set paths [find_timing_paths -path_delay min -through [get_pins $output_pin] -group_path_count 1]
    if {[llength $paths] != 1} {
        error "hold_trace: no hold path through $output_pin"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![finite $slack]} {
        error "hold_trace: the hold path through $output_pin has no slack"
    }

    # Read the path's pins and arrivals
    set pins {}
    set arrivals {}
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {![finite $arrival]} {
            error "hold_trace: the hold path through $output_pin has no arrival at [get_full_name [get_property $point pin]]"
        }
        lappend pins [get_full_name [get_property $point pin]]
        lappend arrivals $arrival
    }
    if {[lsearch -exact $pins $output_pin] < 1 || [lindex $pins [expr {[lsearch -exact $pins $output_pin] - 1}]] ne "$name/A"} {
        error "hold_trace: unparsed path through $output_pin: [join $pins { }]"
    }

    # Sum the hold cells on the path, each from its input to the next pin after its output
    set path_cells {}
    set hold_delay 0.0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {![regexp {^(hold[0-9]+)/A$} $pin -> cell]} {
            continue
        }
        if {[lindex $pins [expr {$index + 1}]] ne "$cell/Y" || $index + 2 >= [llength $pins]} {
            error "hold_trace: unparsed path through $output_pin at $pin: [join $pins { }]"
        }
        set delay [expr {[lindex $arrivals [expr {$index + 2}]] - [lindex $arrivals $index]}]
        set hold_delay [expr {$hold_delay + $delay}]
        lappend path_cells [format %s:%.2f $cell $delay]
    }

    # Find the registers, their clocks and leaves
    set start_object [get_property $path startpoint]
    set end_object [get_property $path endpoint]
    set start [get_full_name $start_object]
    set end [get_full_name $end_object]
    set start_instance [instance_of $start_object]
    set end_instance [instance_of $end_object]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    set launch_leaf -
    set launch_clock -
    if {$start_instance ne ""} {
        lassign [clock_pin $start_instance] launch_pin launch_leaf
        set launch_clock [format %.2f [get_property $launch_pin arrival_min_rise]]
    }
    set capture_leaf -
    set capture_clock -
    if {$end_instance ne ""} {
        lassign [clock_pin $end_instance] capture_pin capture_leaf
        set capture_clock [format %.2f [get_property $capture_pin arrival_max_rise]]
    }
    set class [path_class $start $end $start_instance $end_instance $start_clock $end_clock $launch_leaf $capture_leaf]

    set cell [get_cells $name]
    set slack_without [expr {$slack - $hold_delay}]
    lappend rows [list $level $name [get_property $cell ref_name] [format %.4f [get_property $cell area]] \
        [dict get $inserted_by $name] $class [format %.2f $slack] $start $end $start_clock $end_clock \
        $launch_leaf $capture_leaf $launch_clock $capture_clock [llength $path_cells] [format %.2f $hold_delay] \
        [format %.2f $slack_without] [join $path_cells ,]]
    dict lappend examples $class [list $name $slack_without [llength $path_cells] $start $end]

    incr done
    if {$done % 500 == 0 || $done == [llength $hold_cells]} {
        progress "$done of [llength $hold_cells] hold cells traced"
    }
}

# Write the table, then rename it, so that a stopped run leaves none
set channel [open $output.new w]
puts $channel [join $columns \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
file rename -force $output.new $output
progress "wrote $output, [llength $rows] rows"

# Report a few paths of every class
# Each class gives the paths of its least slack without hold cells, its median and its most hold cells, each path once.
if {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS) ne ""} {
    set channel [open $::env(HOLD_PATHS).new w]
    foreach class [lsort [dict keys $examples]] {
        set members [lsort -real -index 1 [dict get $examples $class]]
        set picks [list [lindex $members 0] [lindex $members [expr {[llength $members] / 2}]] \
            [lindex [lsort -integer -index 2 $members] end]]
        set seen {}
        foreach pick $picks {
            lassign $pick name slack_without count start end
            if {"$start $end" in $seen} {
                continue
            }
            lappend seen "$start $end"
            with_output_to_variable report {report_checks -path_delay min -through [get_pins $name/Y] -format full \
                -digits 1}
            puts $channel "== $level, $class: through $name; cells in the class [llength $members],\
                hold cells on the path $count, slack without them [format %.1f $slack_without] ps"
            puts $channel $report
        }
    }
    close $channel
    file rename -force $::env(HOLD_PATHS).new $::env(HOLD_PATHS)
    progress "wrote $::env(HOLD_PATHS)"
}
progress "done"
