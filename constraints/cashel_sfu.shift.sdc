# Cashel-SFU top, scan shift mode

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grade.tcl]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup $clk_setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $clk_hold_uncertainty [all_clocks]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs further
# Both macros have a typical Liberty view only, so their delays carry 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Scan ports
# The last chain is the top's chain on clk_cfg and every other chain is on clk, because a chain never leaves its
# clock domain.
set compute [at_mean_arrival clk]
set config [at_mean_arrival clk_cfg]
set config_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < $config_chain} {incr chain} {
    lappend compute_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend compute_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set config_scan_in [get_ports "scan_in\[$config_chain\]"]
set config_scan_out [get_ports "scan_out\[$config_chain\]"]
set_input_delay {*}$compute -max 4000 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 4000 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$config -max 4000 $config_scan_in
set_input_delay {*}$config -min 0 $config_scan_in
set_output_delay {*}$config -max 4000 $config_scan_out
set_output_delay {*}$config -min 0 $config_scan_out

# Stream ports
set west_inputs [get_ports {in_valid in_type[*] in_last in_data[*]}]
set east_outputs [get_ports {out_valid out_last out_data[*]}]
set_input_delay {*}$compute -max 470 $west_inputs
set_input_delay {*}$compute -min 0 $west_inputs
set_output_delay {*}$compute -max 530 [get_ports in_credit]
set_output_delay {*}$compute -min 0 [get_ports in_credit]
set_input_delay {*}$compute -max 470 [get_ports out_credit]
set_input_delay {*}$compute -min 0 [get_ports out_credit]
set_output_delay {*}$compute -max 530 $east_outputs
set_output_delay {*}$compute -min 0 $east_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set_input_delay {*}$config -max 4000 $cfg_inputs
set_input_delay {*}$config -min 0 $cfg_inputs
set_output_delay {*}$config -max 4000 $cfg_outputs
set_output_delay {*}$config -min 0 $cfg_outputs

# Bound the asynchronous resets
# Both resets are asserted asynchronously and released through a synchronizer in their own domain, so only a
# bound on the wire delay to the synchronizers is needed, the same as in the functional mode.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]

# Bound the crossings between clk and clk_cfg
# The two trees are not balanced to each other and no chain crosses between them, so the functional crossings
# keep the bound of the functional mode and no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks clk_cfg]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk_cfg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]
