# Mode constraints of a routed level

source [file dirname [info script]]/../common/platform.tcl
set design $::env(DESIGN_NAME)
set sdc_file $::env(SDC_FILE)
set output $::env(OUTPUT)

# Read the routed level and both closing corners
# The port budgets count from the register nearest the mean clock arrival at both corners, as the flow closed
# them, so the slow and fast views are loaded together here.
read_db $::env(INPUT_DB)
read_platform_timing
read_platform_wires
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  foreach corner {slow fast} {
    set corner_view $::env(BLOCK_VIEWS)/${macro}_$corner.lib
    if {[file exists $corner_view]} {
      read_liberty -corner $corner $corner_view
    } elseif {[file exists $lib_dir/$macro.lib]} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    } else {
      error "sdc: no $corner timing view of $macro"
    }
  }
}
read_spef -corner slow $::env(INPUT_SPEF)
read_spef -corner fast $::env(INPUT_SPEF)

# Resolve the constraints on the routed tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write them with every budget's reference register named
write_sdc -no_timestamp $output.raw
set handle [open $output.raw]
set text [read $handle]
close $handle
set handle [open $output w]
puts $handle "# $design constraints, written from $sdc_file on the routed layout by flow/top/mode_sdc.tcl"
puts -nonewline $handle $text
close $handle
file delete $output.raw
if {![regexp -line {^create_clock } $text] || ![regexp -line {^set_input_delay .*-reference_pin } $text]} {
  error "sdc: $output has no clock or no budget against the routed tree"
}
puts "sdc: wrote $output"
