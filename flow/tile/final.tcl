# Tile final views

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

# Check the routed tile
check_placement
check_antennas

# Write the layout and the netlist
# The DEF is written ahead of extraction, which drops the router's patches.
# The netlist leaves out taps and fillers, which have no logic.
save_stage final
write_def $out/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $out/$design.v
puts "stage: wrote $out/$design.def and $out/$design.v"

# Extract the wires for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
read_spef -corner slow $out/$design.spef
read_spef -corner fast $out/$design.spef

report_clock_skew -digits 1
report_stage final none drop
