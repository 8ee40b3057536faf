# Top final views

source [file dirname [info script]]/read.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

# Check the routed top
check_placement
check_antennas

# Write the layout and the netlist
# The DEF is written ahead of extraction, which drops the router's patches. The netlist leaves out taps and
# fillers, which have no logic.
write_db $results/final.odb
write_def $results/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $results/$design.v
puts "final: wrote $results/$design.def and $results/$design.v"

# Extract the wires for both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/$design.spef
read_spef -corner slow $results/$design.spef
read_spef -corner fast $results/$design.spef

# Report timing on the extracted wires
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}
puts "final: done"
