# Top views for chip integration

source [file dirname [info script]]/../common/platform.tcl
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# Read the routed top
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
puts "abstract: read $::env(INPUT_DB)"

# Write the abstract
# Every layer that holds a shape is blocked over the whole die, the signal pins' layers too, so each of those
# blockages is cut back from the edges that carry pins by the pins' depth. The chip's wires then reach every pin
# from outside, and the VDD and VSS straps on M9 are the only other way in.
if {$view eq "lef"} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [format %g [expr {double([$die xMax]) / $unit}]]
  set height [format %g [expr {double([$die yMax]) / $unit}]]

  # Find how deep the pins reach in from each edge, by layer
  set clear {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $clear $layer]} {
          dict set clear $layer [list 0 0 [$die xMax] [$die yMax]]
        }
        lassign [dict get $clear $layer] west south east north
        if {[$box xMin] == [$die xMin]} {
          set west [expr {max($west, [$box xMax])}]
        } elseif {[$box xMax] == [$die xMax]} {
          set east [expr {min($east, [$box xMin])}]
        } elseif {[$box yMin] == [$die yMin]} {
          set south [expr {max($south, [$box yMax])}]
        } elseif {[$box yMax] == [$die yMax]} {
          set north [expr {min($north, [$box yMin])}]
        } else {
          error "abstract: pin [$bterm getName] does not touch the die edge"
        }
        dict set clear $layer [list $west $south $east $north]
      }
    }
  }

  set raw $views/$design.raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set handle [open $raw]
  set text [read $handle]
  close $handle
  dict for {layer edges} $clear {
    set full "LAYER $layer ;\n     RECT  0 0 $width $height ;"
    if {[string first $full $text] < 0} {
      error "abstract: no $layer blockage over the whole die in $raw"
    }
    set cut [lmap edge $edges {format %g [expr {double($edge) / $unit}]}]
    set text [string map [list $full "LAYER $layer ;\n     RECT  [join $cut { }] ;"] $text]
    puts "abstract: $layer blocked over ([lindex $cut 0], [lindex $cut 1]) to ([lindex $cut 2], [lindex $cut 3]) um"
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M9 ;" $text]} {
      error "abstract: $supply has no M9 pin in $raw"
    }
  }
  set handle [open $views/$design.lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $raw
  puts "abstract: wrote $views/$design.lef"
  exit
}

# Read one corner's libraries
# A session holds one corner only, because with several loaded every view takes the slow corner's clock-to-output.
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

# Read each macro's view of this corner
# A hardened block has a view a corner beside its abstract. The SRAMs have one typical view in the platform, which
# serves every corner under the constraints' 10% derate.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  set corner_view $::env(BLOCK_VIEWS)/${macro}_$view.lib
  set typical_view $lib_dir/$macro.lib
  if {[file exists $corner_view]} {
    read_liberty $corner_view
  } elseif {[file exists $typical_view]} {
    read_liberty $typical_view
    puts "abstract: $macro has only the typical view $typical_view"
  } else {
    error "abstract: no timing view of $macro"
  }
}

# Read the constraints without the port drivers
# The timing model would count the driving cell into every arc from an input, and the chip times its own drivers,
# so those lines are left out of a copy of the constraints.
set source_handle [open $::env(SDC_FILE)]
set lines [split [read $source_handle] \n]
close $source_handle
set view_sdc $views/${design}_$view.sdc
set copy_handle [open $view_sdc w]
# The copy stands in another folder, so it finds the grade's file beside the original.
set kept [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}] \n]
puts $copy_handle [string map [list {[info script]} "{[file normalize $::env(SDC_FILE)]}"] $kept]
close $copy_handle

# Time the extracted wires and write the view
# The wires are read ahead of the constraints, whose port budgets count from the mean clock arrival of the routed
# tree.
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
puts "abstract: wrote $views/${design}_$view.lib"
