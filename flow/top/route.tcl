# Top routing

source [file dirname [info script]]/read.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Apply the router's own settings for routing
# They include the wire estimates that the repair on the global routes times its clock trees with.
step_settings route

# Keep signals on M2 to M7
# M1 holds the cells' pins and rails, and M8 and M9 carry the supply mesh alone. Over the tiles the top has M6
# between the tile's straps and M7, which crosses the tiles north to south.
set_routing_layers -signal M2-M7 -clock M4-M7

# Leave room on the lower layers
# M2 and M3 reach the cells' pins, and M2 also loses a track a row to the doubled rails. M4 and M5 keep the
# platform's cut. M6 and M7 reach no cell pin and, over the tiles, meet only the straps, which the router already
# sees as the tile's pins, so they keep a tenth.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/route_congestion.rpt \
    -allow_congestion
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes
# The scan enable is left free, as at the clock tree, so that shift paths get hold repair too. The hold margin and
# the delay cells are those of the clock tree.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup {*}$::env(HOLD_REPAIR_ARGS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 4 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

detailed_placement
global_route -end_incremental
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/groute_repaired.odb

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
puts "route: saved $::env(RESULTS_DIR)/route.odb"
