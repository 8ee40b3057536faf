# Top routing

source [file dirname [info script]]/read.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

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

# Even out the clock trees on their routes
# Detours around the crowded spine move the branches apart by up to 130 ps from the tree's estimate.
set_signoff_parts -even_trees 1
repair_clock_tree -max_skew 30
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
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair the slew of the nets that hold repair lengthened
repair_design

# Give spare setup slack back as LVT cells
# Repair takes SLVT cells freely, and one top came out with 29% SLVT against the 28% allowed. Each SLVT cell off
# the clock whose outputs keep 200 ps of setup slack takes its LVT twin, which has the same size and pins.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {_SL$} $name {_L}]]
    set spare [expr {$twin ne "NULL"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set spare 0
        } elseif {[get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max] < 200.0} {
            set spare 0
        }
    }
    if {$spare} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "route: $swapped SLVT cells swapped for their LVT twins"
report_worst_slack -max -digits 1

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

# Repair hold on the extracted routes
# The scan inputs of the tiles meet their hold by under a picosecond at the fast corner on extracted wires, so
# hold is repaired once more on them, with the scan enable free as before.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -rounds 2 -hold_margin 3 \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
puts "route: saved $::env(RESULTS_DIR)/route.odb"
