# Top repair on extracted wires

source [file dirname [info script]]/read.tcl
source [file dirname [info script]]/../common/eco.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1

# Time the routed top on its extracted wires
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
read_extracted_wires $rules $::env(RESULTS_DIR)/eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set pins_before [net_pins]
set places_before [cell_places]

# Open the rows and the routes for new cells
remove_fillers
global_route -start_incremental

# Repair setup on the extracted wires where the level asks for it
# On ECO 5's 850 MHz top the routes through the crowded spine came out longer than the estimates that placement and
# the clock tree repaired against, and the reduction's path from upper_max_q into root_s1_q missed setup by 61.2 ps
# at SS here and in flat timing. The repair reroutes a few thousand nets, so the later passes repair setup again on
# their new extraction before they repair hold.
if {[info exists ::env(TOP_ECO_SETUP_REPAIR)]} {
    repair_timing -setup -setup_margin 5
    report_worst_slack -max -digits 1
}

# Give spare setup slack back as LVT cells
# Cells whose paths keep 20 ps of setup slack at SS after the swap take their LVT twins, which leak a fraction of
# what SLVT cells do.
recover_leakage 20

# Repair hold on the extracted wires
# The scan enable is left free, as at the clock tree. Sign-off extracts the routes again, and on the first layout
# of this flow it read hold up to 5.2 ps worse than this session's extraction, on the inputs of the SRAMs, whose
# pins their long M4 wires reach. The margin here is therefore 7 ps, against the clock tree's 4 ps.
unset_case_analysis [get_ports scan_en]

# Hold the compute ports inside their budgets
# Flat timing counts the port budgets from the register nearest the mean clock arrival over both levels, which is a
# tile register, since four in five registers are in the tiles. Its clock shares only the root with the top's
# registers, so the outputs lose their reconvergence credit there, and at the fast corner the tiles' registers
# stand later than the top's. On the first layout of this flow out_data[59] met hold by 19.2 ps alone and missed by
# 2.1 ps in flat timing, so the outputs on clk are repaired 25 ps inside their budget. Sign-off times one corner a
# session and takes its reference register at that corner alone, and it drives the inputs with its own model, so
# the inputs read up to 4.6 ps worse there (in_data[40]). The inputs on clk are repaired 8 ps inside their budget.
set config_chain [expr {[llength [get_ports {scan_out[*]}]] - 1}]
set compute_inputs [get_ports {in_valid in_type[*] in_last in_data[*] out_credit}]
set compute_outputs [get_ports {in_credit out_valid out_last out_data[*]}]
for {set chain 0} {$chain < $config_chain} {incr chain} {
    lappend compute_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend compute_outputs {*}[get_ports "scan_out\[$chain\]"]
}

# Take a wider margin on the outputs where the grade asks for it
# On the grade's layout with spare cells out_data[12] met the 25 ps margin and missed hold by 1.9 ps in flat timing
# at FF.
set output_margin 25
if {[info exists ::env(TOP_OUTPUT_HOLD_MARGIN)]} {
    set output_margin $::env(TOP_OUTPUT_HOLD_MARGIN)
}
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -min -8 $compute_inputs
set_output_delay {*}$compute -min -$output_margin $compute_outputs
puts "eco: [llength $compute_inputs] inputs and [llength $compute_outputs] outputs on clk held inside their hold budgets"

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 7 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair the slew and load of the new hold cells where the grade asks for it
# In the 900 MHz grade's first layout a hold cell beside the north scan ports drove the wire to a south tile's
# scan input, 28.8 fF and 540 ps of slew, over both limits. Repair buffers such nets, and a second hold pass
# mends any end that the stronger drive made early again.
if {[info exists ::env(TOP_ECO_REPAIR_DESIGN)]} {
    repair_design
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin 7 {*}$::env(HOLD_REPAIR_ARGS)
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Place the new cells and route what changed
place_new_cells $places_before
clear_touched_wires $pins_before $places_before
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(RESULTS_DIR)/eco.odb
write_def $::env(RESULTS_DIR)/eco.def
puts "eco: saved $::env(RESULTS_DIR)/eco.odb"

# Report on extracted wires
read_extracted_wires $rules $::env(RESULTS_DIR)/eco.spef
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair hold again on the routed wires in the functional mode where a top asks for it
# The repair above leaves scan_en free, and the scan flops' hold arcs from D then take the scan enable as unknown.
# On ECO 4's 850 MHz top u_scalar.u_newton.exp_q[9] met hold by 13.3 ps so, and missed by 4.4 ps at FF with
# scan_en low, as the functional mode and flat timing time it. A further pass keeps scan_en low and pads only the
# ends under the margin on the new extraction, so it moves few wires.
if {[info exists ::env(TOP_ECO_HOLD_PASSES)]} {
    for {set pass 2} {$pass <= $::env(TOP_ECO_HOLD_PASSES)} {incr pass} {
        puts "eco: hold pass $pass"
        set pins_before [net_pins]
        set places_before [cell_places]
        remove_fillers
        global_route -start_incremental

        if {[info exists ::env(TOP_ECO_SETUP_REPAIR)]} {
            repair_timing -setup -setup_margin 5
        }
        set compute [at_mean_arrival clk]
        set_input_delay {*}$compute -min -8 $compute_inputs
        set_output_delay {*}$compute -min -$output_margin $compute_outputs
        unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
        repair_timing -hold -hold_margin 7 {*}$::env(HOLD_REPAIR_ARGS)
        set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]

        place_new_cells $places_before
        clear_touched_wires $pins_before $places_before
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
        filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
        check_placement
        global_connect
        write_db $::env(RESULTS_DIR)/eco.odb
        write_def $::env(RESULTS_DIR)/eco.def
        puts "eco: saved $::env(RESULTS_DIR)/eco.odb after hold pass $pass"

        read_extracted_wires $rules $::env(RESULTS_DIR)/eco.spef
        report_clock_skew -digits 1
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -digits 1
    }
}
