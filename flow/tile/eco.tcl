# Tile repair on extracted wires

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/paths.tcl
source [file dirname [info script]]/pin_strip.tcl
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25

# Time the routed tile on its extracted wires
read_extracted_wires $platform_dir/rcx_patterns.rules $out/eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set pins_before [net_pins]
set places_before [cell_places]

# Open the rows and the routes for new cells
remove_fillers
set strip_blockages [block_pin_strip]
global_route -start_incremental

# Give spare setup slack back as LVT cells
# Cells whose paths keep 20 ps of setup slack at SS after the swap take
# their LVT twins, which leak a fraction of what SLVT cells do. A grade may
# keep more slack.
set recovery_margin 20
if {[info exists ::env(TILE_RECOVERY_MARGIN)]} {
  set recovery_margin $::env(TILE_RECOVERY_MARGIN)
}
recover_leakage $recovery_margin

# Repair hold on the extracted wires
# The scan enable is left free, as at the clock tree, and the margin is
# the clock tree's.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 4 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Place the new cells and route what changed
place_new_cells $places_before
clear_touched_wires $pins_before $places_before
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
clear_pin_strip $strip_blockages

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

connect_supplies
save_stage eco def

# Report on extracted wires
read_extracted_wires $platform_dir/rcx_patterns.rules $out/eco.spef
report_clock_skew -digits 1
report_stage eco
