# Synthesis for ASAP7

# Read the arguments: top, file list, constraints, output folder, threads
# The environment gives each one where the command line does not. A level
# with macros or hardened blocks also sets SYNTH_LIBS (their Liberty files)
# and SYNTH_BLACKBOXES (modules kept as instances).
proc setting {index name fallback} {
  global argv
  if {[llength $argv] > $index} {
    return [lindex $argv $index]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$fallback ne ""} {
    return $fallback
  }
  error "synth.tcl: give argument [expr {$index + 1}] or $name"
}

set top [setting 0 SYNTH_TOP ""]
set file_list [setting 1 SYNTH_FILES ""]
set sdc_file [setting 2 SYNTH_SDC ""]
set out [setting 3 SYNTH_OUT ""]
set threads [setting 4 SYNTH_THREADS 4]
file mkdir $out
puts "synth: $top from $file_list, constraints $sdc_file, into $out"

# Pin threads
set_thread_count $threads

# Read the slow libraries
# LVT comes first and is the base. SLVT is allowed, and RVT is read only for
# the port driver that the constraints name.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read macro libraries last, as SYNTH_LIBS lists them
if {[info exists ::env(SYNTH_LIBS)]} {
  foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
  }
}

# Bar cells
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap could not replace
# them. The fractional drive strengths are barred as in the platform.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers by name
# The register check of sign-off pairs registers by name, so none is merged
# or dropped for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every unit as a module of its own for the report
set_keep_hierarchy -all -across

# Read the sources
# The list holds one file a line, with # comments, relative to the folder
# where synthesis is started.
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend sources $line
}
close $handle
set options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
  }
}
read_rtl -top $top {*}$options {*}$sources

# Read constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
# The stages folder guides the equivalence check later.
file delete -force $out/stages
synthesize -effort [setting 5 SYNTH_EFFORT medium] -stages $out/stages

# Write the netlist flat for layout
write_netlist -flat -paths $out/$top.v

# Write the reference for the equivalence check
write_reference -findings $out/reference.findings $out/reference.v

# Report
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -digits 1 > $out/timing.rpt
report_wns -digits 1 > $out/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
# Count cells by unit
# The flat netlist names each cell by its path, so the units are the first
# one or two instances (u_) of that path. Cells of generate blocks count
# with the instance around them, and cells of the top itself as (top).
set cell_area [dict create]
set handle [open $out/cells.rpt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)$} $line -> count area cell]} {
    dict set cell_area $cell [expr {$area / $count}]
  }
}
close $handle
set units [dict create]
set total 0
set slvt 0
set handle [open $out/$top.v]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    continue
  }
  set scopes {}
  foreach part [lrange [split $name .] 0 end-1] {
    if {![string match u_* $part]} break
    lappend scopes $part
  }
  set keys [list "(top)"]
  if {[llength $scopes] > 0} {
    set keys [list [lindex $scopes 0]]
    if {[llength $scopes] > 1} {
      lappend keys [join [lrange $scopes 0 1] .]
    }
  }
  foreach key $keys {
    if {![dict exists $units "$key cells"]} {
      dict set units "$key cells" 0
      dict set units "$key area" 0.0
    }
    dict incr units "$key cells"
    dict set units "$key area" [expr {[dict get $units "$key area"] + [dict get $cell_area $cell]}]
  }
  incr total
  if {[string match *_ASAP7_75t_SL $cell]} {
    incr slvt
  }
}
close $handle
set handle [open $out/units.rpt w]
puts $handle [format "%-36s %8s %10s" unit cells "area um2"]
foreach key [lsort -unique [lmap {key value} $units {lindex $key 0}]] {
  puts $handle [format "%-36s %8d %10.1f" $key [dict get $units "$key cells"] [dict get $units "$key area"]]
}
puts $handle [format "%-36s %8d" total $total]
puts $handle [format "slvt cells %d, %.1f%% of all" $slvt [expr {100.0 * $slvt / max($total, 1)}]]
close $handle
puts "synth: $total cells, [format %.1f [expr {100.0 * $slvt / max($total, 1)}]]% slvt, units in $out/units.rpt"
puts "synth: netlist $out/$top.v"
