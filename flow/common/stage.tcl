# Stage helpers

# Design and folders from the make flow
set design $::env(FLOW_DESIGN)
set out $::env(FLOW_OUT)
set sdc_file $::env(FLOW_SDC)
file mkdir $out/reports

# Paths that a level reports by name
set named_paths {}

source [file dirname [info script]]/platform.tcl

# Open the database that an earlier stage saved, with its constraints
proc open_stage {name} {
  global out sdc_file
  puts "stage: open $out/$name.odb"
  read_db $out/$name.odb
  read_platform_timing
  read_platform_wires
  read_sdc $sdc_file
}

# Save the stage as a database, and as DEF where asked
proc save_stage {name {format odb}} {
  global out
  write_db $out/$name.odb
  if {$format eq "def"} {
    write_def $out/$name.def
  }
  puts "stage: saved $out/$name.odb"
}

# Join every cell's supply pins to VDD and VSS
# Each stage that adds cells runs it again before saving.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "connect_supplies: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

# Find the worst static drop on both supplies, in percent of the supply
# The grid is fed at its top straps, which are the block's supply pins, with
# the cell power of the slow corner (0.63 V) at default activity.
proc supply_drop {} {
  global out
  set volts_slow 0.63
  set worst 0.0
  foreach net {VDD VSS} {
    set file $out/reports/drop_$net.csv
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $file
    set supply [expr {$net eq "VDD" ? $volts_slow : 0.0}]
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
      set volts [lindex [split $line ,] end]
      set worst [expr {max($worst, abs($volts - $supply))}]
    }
    close $handle
  }
  return [expr {100 * $worst / $volts_slow}]
}

# Count logic cells, SLVT cells and areas
# Taps and endcaps are counted apart from the logic, and fillers not at all.
proc cell_figures {} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set figures [dict create cells 0 slvt 0 area 0.0 taps 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict set figures taps [expr {[dict get $figures taps] + $area}]
      continue
    }
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr figures slvt
    }
  }
  return $figures
}

# Report a stage: utilization, threshold mix, slack and the named paths
# Utilization is standard-cell area over core area. Before placement the
# paths are timed without wires.
proc report_stage {name {wires none} {drop no}} {
  global out named_paths
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {double([$core dx]) / $unit}]
  set height [expr {double([$core dy]) / $unit}]
  set figures [cell_figures]
  set cells [dict get $figures cells]
  set area [dict get $figures area]
  set taps [dict get $figures taps]
  if {$wires eq "placement"} {
    estimate_parasitics -placement
  }

  set lines {}
  lappend lines "stage $name"
  lappend lines [format "core %.3f x %.3f um" $width $height]
  lappend lines [format "cells %d, cell area %.1f um2, taps %.1f um2" $cells $area $taps]
  lappend lines [format "utilization %.1f%% (with taps %.1f%%)" \
    [expr {100 * $area / ($width * $height)}] [expr {100 * ($area + $taps) / ($width * $height)}]]
  lappend lines [format "slvt %d cells, %.1f%%" [dict get $figures slvt] \
    [expr {100.0 * [dict get $figures slvt] / max($cells, 1)}]]
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  lappend lines [format "worst slack %.1f ps setup, %.1f ps hold" $setup $hold]
  lappend lines [format "setup wns %.1f ps, tns %.1f ps" [expr {min(0, $setup)}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  # Fail on any endpoint that the constraints leave untimed
  # Spare cells are left out by name, because their clock pins are tied low
  # so that they stand off the clock tree. A warning is dropped only when
  # every pin that it lists is a spare's.
  with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set sections {}
  foreach line [split $unconstrained \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match "  *" $line] || ![llength $sections]} {
      lappend sections [list $line]
    } elseif {![regexp {^\s*spare_g[0-9]+_[a-z0-9]+_[0-9]+/} $line]} {
      lset sections end [linsert [lindex $sections end] end $line]
    } else {
      lset sections end [linsert [lindex $sections end] end spare]
    }
  }
  set untimed {}
  foreach section $sections {
    set pins [lrange $section 1 end]
    if {![llength $pins] || [llength [lsearch -all -inline -not -exact $pins spare]]} {
      lappend untimed {*}[lsearch -all -inline -not -exact $section spare]
    }
  }
  if {[llength $untimed]} {
    error "report_stage: $name has untimed ends: [string range [join $untimed \n] 0 400]"
  }

  if {$drop eq "drop"} {
    lappend lines [format "static drop %.2f%% of the supply at worst" [supply_drop]]
  }
  foreach line $lines {
    puts "stage: $line"
  }

  set file $out/reports/$name.rpt
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  set summary_file [open $out/reports/$name.summary w]
  puts $summary_file [join $lines \n]
  report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $file
  report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} >> $file

  # Report the named paths
  foreach {label from to} $named_paths {
    set options {}
    if {$from ne ""} {
      lappend options -from [eval $from]
    }
    if {$to ne ""} {
      lappend options -to [eval $to]
    }
    set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
    if {$path eq ""} {
      error "report_stage: no path for $label"
    }
    set summary [format "path %s, slack %.1f ps, %s to %s" $label [expr {1e12 * [$path slack]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts "stage: $summary"
    puts $summary_file $summary
    set handle [open $file a]
    puts $handle "\nNamed $summary"
    close $handle
    report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} {*}$options >> $file
  }
  close $summary_file
  puts "stage: report $file"
}
