# Tile detailed placement

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
open_stage scan_stitch

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement

connect_supplies
save_stage place_detail def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/place_detail.v
report_stage place_detail placement drop
