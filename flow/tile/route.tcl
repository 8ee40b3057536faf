# Tile routing

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
source [file dirname [info script]]/pin_strip.tcl
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Keep signals on the tile's layers
# M1 holds the cells' pins and rails, so routing starts on M2. M6 carries
# only the supply straps, and the top routes east to west between them,
# as it crosses the tile north to south on M7.
set_routing_layers -signal M2-M5 -clock M4-M5

# Leave room on the lower layers
# Nearly every pin is reached from M2, whose doubled rails also take one of
# its 7.5 tracks a row, so M2 keeps half its capacity for pin access. M3
# takes the vias up from M2. The router already sees the M5 straps, which
# block a quarter of M5, so M4 and M5 keep the platform's cut of 0.25.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25

# Keep the pin strip to the pins' tracks
set strip_blockages [block_pin_strip]

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes
# The scan enable is left free and the hold margin is that of the clock
# tree, as there. Timing repair here moves few cells, so the routes are
# updated in place.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 4 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
global_route -end_incremental
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Skip antenna repair
# The kit's technology LEF has no antenna rules, so there is nothing to
# repair, and the check finds nothing.
check_antennas

# Route in detail
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
clear_pin_strip $strip_blockages

# Fill the rows
# Plain fillers close every row, each beside cells of its own threshold
# flavour. They carry no metal above the rails, so filling after routing is
# safe.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

connect_supplies
save_stage route def

# Report on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef
read_spef -corner slow $out/route.spef
read_spef -corner fast $out/route.spef
report_clock_skew -digits 1
report_stage route
