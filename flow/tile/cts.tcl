# Tile clock tree

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
open_stage place_detail

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, while the tree's long wires
# run on M5 at 19 ohm/um, so the default would make the tree deeper than it
# needs to be.
set_wire_rc -clock -layer M5

# Build the tree
# One buffer kind serves every level, so the corners shift every branch
# alike. The tree keeps the clock gates as they are, one for each enable.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L {*}$::env(CTS_ARGS)
report_clock_skew -digits 1

# Stitch each chain again along the clock tree
source [file dirname [info script]]/../common/chains.tcl
set removed [restitch_chains_by_leaf $out/scan_chains_place.txt $out/scan_chains.txt \
  "# chain position instance; each stage inverts (QN to SI); ordered by clock leaf" 0]
puts "cts: $removed stale scan buffers removed"

# Read the constraints again behind the tree
# The port budgets count from the mean clock arrival, which the constraints
# take from the built tree. Reading them again creates the clock anew, so it
# is set propagated once more.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Free the scan enable for repair
# The shift mode holds scan_en high, and the timer then passes no clock
# through the clock gates, so their registers would get no hold repair in
# that mode. With the enable free, one session repairs the shift paths and
# the functional paths together.
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold at both corners
# Hold is repaired to a margin of 4 ps on estimated wires, and the step to
# extracted wires on the routed tile. Sign-off reads hold up to about 1 ps
# worse than the flow's extraction, which the margin covers. Flat timing of
# both levels reads the tile's own hold paths as the tile alone does, so no
# further margin is kept for the top, and flat timing times the paths
# through the ports. The platform bars the HB delay cells with the
# fractional strengths. They are freed for hold repair alone, because one
# of them mends a scan step where a row of buffers would be needed.
estimate_parasitics -placement
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 4 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Legalize
detailed_placement
check_placement

# Restore the functional constraints for the report
read_sdc $sdc_file
set_propagated_clock [all_clocks]

connect_supplies
save_stage cts
report_clock_skew -digits 1
report_stage cts placement
