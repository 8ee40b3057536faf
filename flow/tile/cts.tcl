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
# The skew bound of 20 ps leaves most of the 100 ps budget across both
# levels to the top, and keeps the port registers well inside the 59 ps
# (5% of the period) that they may stand from their mean arrival.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 20 -no_gate_clones
report_clock_skew -digits 1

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
# A hold margin of 15 ps keeps the 4 to 6 ps by which flat timing across
# both levels reads hold worse than the tile alone, and as much again for
# the step from estimated to extracted wires.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15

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
