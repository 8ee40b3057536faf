# Lane tile constraints

# Times in ps, loads in fF. The mode comes from SDC_MODE (func or shift),
# because both modes share every port budget below.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "sfu_tile.sdc: unknown mode $sdc_mode"
}

# Compute clock of the grade
source [file join [file dirname [info script]] grade.tcl]
if {$sdc_mode eq "func"} {
  create_clock -name clk -period $clk_period [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clk_hold_uncertainty [get_clocks clk]

# Scan enable by mode
# The shift mode holds scan_en high and the functional mode holds it low.
# Capture is timed in func, where scan_en is low as in normal operation.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
# The tile holds no macro, so no instance has only a typical view and the
# 10% derate for such instances has nothing to cover here.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean clock arrival at the tile registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Floor plan behind the budgets. The tiles are about 47 um wide and 76 um
# tall, in two rows of four along a 12 um spine, with a logic area between
# the west macros and the tiles that holds the scalar unit, the row register
# and the advance register. The farthest tile's pin is then about 220 um
# of wire from them. At SS a register of the top gives its output after
# about 55 ps, a buffer stage with its wire takes about 30 ps, and 100 um of
# repeated M4 adds about 30 ps. Every top path also carries 40 ps for skew
# between the two levels. The period less the setup uncertainty leaves
# 1141 ps to share between the levels. The placed top measured 389 ps to the
# farthest tile's row_scale_y pin and 356 ps to its advance pin, inside the
# 600 ps given below. The figures here are those of the 850 MHz grade, and
# the 900 MHz grade scales every budget by its own share of the period.

# Row broadcast
# row_max, row_offset, row_scale_y and row_scale_exp leave one top register
# and reach all eight tiles. The top needs 55 ps, a three-level tree to
# eight tiles (90 ps), 220 um of wire (70 ps) and 40 ps of skew, 255 ps in
# all. The tile captures these bits straight into registers, which takes a
# pin buffer, up to 100 um of wire and the register setup, about 120 ps.
# 600 ps outside leaves the top 345 ps of margin and the tile 420 ps.
set_input_delay {*}$outside -max $tile_row_budget [get_ports row_*]
set_input_delay {*}$outside -min $tile_earliest_input [get_ports row_*]

# Stall enable
# advance leaves one top register and reaches every clock gate enable in
# the eight tiles and in the top pipeline. The top needs 55 ps, a four-level
# tree (120 ps), 220 um of wire (70 ps) and 40 ps of skew, 285 ps. Inside
# the tile the enable tree to about a hundred gates takes 150 ps, the gate
# setup 40 ps, and a gate is clocked up to 60 ps ahead of the registers it
# feeds, 250 ps in all. 600 ps outside leaves 315 ps to the top and 291 ps
# to the tile.
set_input_delay {*}$outside -max $tile_advance_budget [get_ports advance]
set_input_delay {*}$outside -min $tile_earliest_input [get_ports advance]

# Synchronized reset
# rst_n comes from the compute reset synchronizer in the top and is used
# synchronously, with the same reach as advance.
set_input_delay {*}$outside -max $tile_reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min $tile_earliest_input [get_ports rst_n]

# Pass 1 and pass 2 lanes
# p1_ and p2_ come from the last lane register of the spine, which stands
# beside the tile's edge, and p2_gamma and p2_beta likewise from the east
# stores. The top needs 55 ps, up to 70 um with one buffer (50 ps) and 40 ps
# of skew, 145 ps. 400 ps outside leaves the tile 741 ps, room for logic
# ahead of its first lane register.
set_input_delay {*}$outside -max $tile_lane_budget [get_ports p1_*]
set_input_delay {*}$outside -min $tile_earliest_input [get_ports p1_*]
set_input_delay {*}$outside -max $tile_lane_budget [get_ports p2_*]
set_input_delay {*}$outside -min $tile_earliest_input [get_ports p2_*]

# Coefficient load bus
# coef_ leaves one register of the loader at the west end and runs along the
# spine to all eight tiles, up to 260 um to the far end of a row. The top
# needs 55 ps, four repeaters (120 ps), the spread to eight tiles (60 ps)
# and 40 ps of skew, 275 ps. Inside, the index decode and the write enable
# of 48 flops a segment take about 250 ps. 600 ps outside leaves 325 ps to
# the top and 291 ps to the tile.
set_input_delay {*}$outside -max $tile_coef_budget [get_ports coef_*]
set_input_delay {*}$outside -min $tile_earliest_input [get_ports coef_*]

# Partial results to the reduction
# The first reduction level stands in the spine between tiles 2k and 2k+1,
# up to 70 um from a tile's part_ pins. The tile drives them from registers
# (55 ps, a pin buffer and up to 100 um of wire, about 150 ps), so 600 ps
# outside leaves it 391 ps of margin, and the top its wire (50 ps), skew
# (40 ps) and 510 ps for the first node.
set_output_delay {*}$outside -max $tile_part_budget [get_ports part_*]
set_output_delay {*}$outside -min 0 [get_ports part_*]

# Result lane to the collector
# y_ goes to the collector's lane register in the spine beside the tile, as
# the part_ outputs do.
set_output_delay {*}$outside -max $tile_result_budget [get_ports y_*]
set_output_delay {*}$outside -min 0 [get_ports y_*]

# Scan ports
# In shift the top gives 4 ns at its north edge, and the top's own route
# from there to a tile's spine edge takes up to 1 ns, so each side sees
# 5 ns of the 10 ns clock. In func the chains carry nothing, and the ports
# take the lane budgets, which they meet with room to spare.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
} else {
  set_input_delay {*}$outside -max $tile_lane_budget [get_ports {scan_en scan_in*}]
  set_output_delay {*}$outside -max $tile_part_budget [get_ports scan_out*]
}
set_input_delay {*}$outside -min $tile_earliest_input [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
