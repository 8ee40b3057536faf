# Cashel-SFU top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off
# Capture is timed in this mode, so the scan multiplexers and the clock gates' test enables select the functional path.
set_case_analysis 0 [get_ports scan_en]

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

# West stream port
set compute [at_mean_arrival clk]
set west_inputs [get_ports {in_valid in_type[*] in_last in_data[*]}]
set_input_delay {*}$compute -max 470 $west_inputs
set_input_delay {*}$compute -min 0 $west_inputs
set_output_delay {*}$compute -max 530 [get_ports in_credit]
set_output_delay {*}$compute -min 0 [get_ports in_credit]

# East stream port
set east_outputs [get_ports {out_valid out_last out_data[*]}]
set_input_delay {*}$compute -max 470 [get_ports out_credit]
set_input_delay {*}$compute -min 0 [get_ports out_credit]
set_output_delay {*}$compute -max 530 $east_outputs
set_output_delay {*}$compute -min 0 $east_outputs

# Register port
set config [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set_input_delay {*}$config -max 4000 $cfg_inputs
set_input_delay {*}$config -min 0 $cfg_inputs
set_output_delay {*}$config -max 4000 $cfg_outputs
set_output_delay {*}$config -min 0 $cfg_outputs

# Bound the asynchronous resets
# Both resets are asserted asynchronously and released through a synchronizer in their own domain, so only a
# bound on the wire delay to the synchronizers is needed. One compute period keeps assertion within a cycle.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]

# Bound the crossings between clk and clk_cfg
# The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or a request and acknowledge
# handshake whose data is held stable, so hold is not checked and the data is bounded by the faster period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks clk_cfg]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_cfg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]

# Scan ports
# In this mode scan_en holds every chain in capture, so a scan input or output carries no data at the compute
# period: setup is not checked, and hold still is. The delays are those of the shift mode.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$compute -max 4000 $scan_inputs
set_input_delay {*}$compute -min 0 $scan_inputs
set_output_delay {*}$compute -max 4000 $scan_outputs
set_output_delay {*}$compute -min 0 $scan_outputs
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs
