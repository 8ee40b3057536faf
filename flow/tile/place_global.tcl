# Tile global placement

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
open_stage power

# Buffer the ports
# Every port that switches gets a buffer of its own. Constant ports and the
# clock are left out, and the scan ports get theirs at stitching.
buffer_ports -inputs -outputs

# Place for timing
global_placement -timing_driven -density 0.70

connect_supplies
save_stage place_global
report_stage place_global placement
