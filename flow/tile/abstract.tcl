# Tile views for the top

source [file dirname [info script]]/../common/stage.tcl
set view $::env(VIEW)
set views $out/views
file mkdir $views

# Read the routed tile
read_db $out/final.odb

# Write the abstract
# M1 to M5 are blocked over the whole tile. The writer also blocks the
# signal pins on M5, so the M5 blockage is cut back from the south edge by
# the pin length, which leaves the top's wires a way into the pins. The
# tile keeps its own wires in that strip to the pins' tracks, and above a
# pin its track may carry another of the tile's nets, so the top stops at
# the pin's end.
# M6 holds only the supply straps, which stay in the abstract as the VDD
# and VSS pins, so its blockage is taken out and the top routes east to
# west between the straps.
if {$view eq "lef"} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set pin_top 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      set pin_top [expr {max($pin_top, [[$bterm getBBox] yMax])}]
    }
  }
  set clear [format %.3f [expr {double($pin_top) / $unit}]]
  set width [format %g [expr {double([$die xMax]) / $unit}]]
  set height [format %g [expr {double([$die yMax]) / $unit}]]

  set raw $views/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle
  set full "LAYER M5 ;\n     RECT  0 0 $width $height ;"
  if {[string first $full $text] < 0} {
    error "abstract: no M5 blockage over the whole tile in $raw"
  }
  set text [string map [list $full "LAYER M5 ;\n     RECT  0 $clear $width $height ;"] $text]
  set strap_layer "    LAYER M6 ;\n     RECT  0 0 $width $height ;\n"
  if {[string first $strap_layer $text] < 0} {
    error "abstract: no M6 blockage over the whole tile in $raw"
  }
  set text [string map [list $strap_layer ""] $text]
  if {[string first "LAYER M6 ;" [string range $text [string first "  OBS" $text] end]] >= 0} {
    error "abstract: M6 is still blocked in $raw"
  }
  set handle [open $views/$design.lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $raw
  puts "abstract: wrote $views/$design.lef, M5 open up to $clear um from the pin edge, M6 open between the straps"
  exit
}

# Read one corner's libraries
# A session holds one corner only, because with several loaded every view
# takes the slow corner's clock-to-output.
set stems {slow SS typical TT fast FF}
if {![dict exists $stems $view]} {
  error "abstract: unknown view $view"
}
set stem [dict get $stems $view]
foreach vt {LVT SLVT} {
  foreach group [list AO_${vt}_${stem}_nldm_211120.lib.gz INVBUF_${vt}_${stem}_nldm_220122.lib.gz \
                   OA_${vt}_${stem}_nldm_211120.lib.gz SEQ_${vt}_${stem}_nldm_220123.lib \
                   SIMPLE_${vt}_${stem}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${stem}_nldm_220122.lib.gz

# Read the constraints without the port drivers
# The timing model would count the driving cell into every arc from an
# input, and the top times its own drivers, so those lines are left out of
# a copy of the constraints.
set source_handle [open $sdc_file]
set lines [split [read $source_handle] \n]
close $source_handle
set view_sdc $views/${design}_$view.sdc
set copy_handle [open $view_sdc w]
# The copy stands in another folder, so it finds the grade's file beside
# the original.
set kept [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] \n]
puts $copy_handle [string map [list {[info script]} "{[file normalize $sdc_file]}"] $kept]
close $copy_handle

# Time the extracted wires and write the view
# The wires are read ahead of the constraints, whose port budgets count
# from the mean clock arrival of the routed tree.
read_spef $out/$design.spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
puts "abstract: wrote $views/${design}_$view.lib"
