# ECO 1 on the routed top

source flow/top/read.tcl
source flow/common/eco.tcl
source [file dirname [info script]]/edit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.1
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set design $::env(ECO_DESIGN)
set ::chain_inserts {}

# Time the start on its extracted wires
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
read_extracted_wires $rules $results/eco_start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set pins_before [net_pins]
set places_before [cell_places]

# Open the rows and the routes for new cells
remove_fillers
global_route -start_incremental

# Add MODE[1] beside MODE[0]
# It is written from cfg_wdata[1] wherever MODE[0] is written from cfg_wdata[0], and cleared with it.
set mode [find_inst {u_regfile.settings_mode$_DFFE_PP_}]
set mode_n [pin_net $mode QN]
set rms_register [mirror_register {u_regfile.settings_mode$_DFFE_PP_} {u_regfile.mode_rms$_DFFE_PP_} \
  [dict create cfg_wdata\[0\] [buffered_port cfg_wdata\[1\]]] "MODE bit 1"]
set mode_rms_n [pin_net $rms_register QN]

# Form the RMS setting as MODE[1] AND MODE[0], in inverted form
lassign [$mode getLocation] x y
set setting_gate [new_cell OR2x2_ASAP7_75t_L "" $x $y "RMS setting, MODE\[1\] AND MODE\[0\] inverted"]
[$setting_gate findITerm A] connect $mode_n
[$setting_gate findITerm B] connect $mode_rms_n
set setting_n [new_net "RMS setting, inverted"]
[$setting_gate findITerm Y] connect $setting_n

# Carry the setting in both settings banks, as bit 90 beside the mode bit
# The new names escape their brackets, as the start's register names do, so that the DEF and the parasitics name
# one register and not a bit of a bus.
set setting_map [dict create [$mode_n getName] $setting_n]
foreach bank {bank0 bank1} {
  mirror_register "u_settings.$bank\[89\]\$_DFF_P_" "u_settings.$bank\\\[90\\\]\$_DFF_P_" $setting_map \
    "settings $bank bit 90"
}

# Carry it with the row through the feeder and the reduction
set bank_map [dict create]
foreach bank {bank0 bank1} {
  dict set bank_map [[pin_net [find_inst "u_settings.$bank\[89\]\$_DFF_P_"] QN] getName] \
    [pin_net [find_inst "u_settings.$bank\\\[90\\\]\$_DFF_P_"] QN]
}
mirror_register {u_feeder.row_mode$_DFF_P_} {u_feeder.row_rms$_DFF_P_} $bank_map "feeder row RMS bit"
set row_map $bank_map
dict set row_map [[pin_net [find_inst {u_feeder.row_mode$_DFF_P_}] QN] getName] \
  [pin_net [find_inst {u_feeder.row_rms$_DFF_P_}] QN]
mirror_register {u_feeder.reduce_mode$_DFF_P_} {u_feeder.reduce_rms$_DFF_P_} $row_map "feeder reduction RMS bit"
set reduce_map [dict create [[pin_net [find_inst {u_feeder.reduce_mode$_DFF_P_}] QN] getName] \
  [pin_net [find_inst {u_feeder.reduce_rms$_DFF_P_}] QN]]

# Carry it into the reduction beside the mode bit, on the same clock leaf
set rms_q [mirror_register {u_reduction.mode_q$_DFFE_PP_} {u_reduction.rms_q$_DFFE_PP_} $reduce_map \
  "reduction RMS bit"]

# Clear the root's S1 at the tree's last step in RMS normalization
# Each root S1 register takes its next state ANDed with NOT(level4_q AND rms_q), which is formed as the OR of the two
# registers' inverted outputs. The gate stands behind the node units and ahead of the register, so the moments unit
# and the shared multiplier are as released, and the root's S1 reaches them as zero. The D nets of the root carry
# the next state true, as every register of the start keeps the polarity of the RTL.
set level4 [find_inst {u_reduction.level4_q$_DFFE_PP_}]
lassign [mean_place {u_reduction.root_s1_q*}] x y
set keep_gate [new_cell OR2x2_ASAP7_75t_L "" $x $y "S1 kept, NOT(level4_q AND rms_q)"]
[$keep_gate findITerm A] connect [pin_net $level4 QN]
[$keep_gate findITerm B] connect [pin_net $rms_q QN]
set keep_s1 [new_net "S1 kept, NOT(level4_q AND rms_q)"]
[$keep_gate findITerm Y] connect $keep_s1

# Place each bit's gate by the strength of the bit's driver
# Most bits come from a weak gate over a long wire to the register: there the new gate stands beside that driver
# and, at four times the drive, takes the wire over. A bit whose driver is a strong buffer keeps the buffer on the
# wire, and the new gate stands beside the register. Tried on the release's routes with every gate at one place or
# the other, the driver's side gained up to 15 ps on the bits with a weak driver (and lost under 2 ps on two of
# them), and lost 1 to 3 ps on the three bits that a buffer drives.
set s1_gates {}
for {set bit 0} {$bit < 43} {incr bit} {
  set root [find_inst "u_reduction.root_s1_q\[$bit\]\$_DFF_P_"]
  set driver [[driver_iterm [pin_net $root D]] getInst]
  if {[drive_strength [$driver getMaster]] >= 4} {
    lassign [$root getLocation] x y
    set cell AND2x2_ASAP7_75t_SL
  } else {
    lassign [$driver getLocation] x y
    set cell AND2x4_ASAP7_75t_SL
  }
  set gate [new_cell $cell "" $x $y "S1 bit $bit cleared in RMS normalization"]
  lappend s1_gates $gate
  [$gate findITerm A] connect [pin_net $root D]
  [$gate findITerm B] connect $keep_s1
  set next [new_net "S1 bit $bit next state"]
  [$gate findITerm Y] connect $next
  [$root findITerm D] disconnect
  [$root findITerm D] connect $next
}

# Read MODE[1] back as bit 1 of cfg_rdata
# A read of MODE is an idle access to address 0x04 outside reset, as for bit 0.
set read_bit [find_inst {u_regfile.cfg_rdata[1]$_SDFF_PP0_}]
lassign [$read_bit getLocation] x y
set low {}
foreach bit {0 1 3 4 5 6 7} {
  lappend low [buffered_port cfg_addr\[$bit\]]
}
lappend low [buffered_port cfg_write] [pin_net [find_inst {u_cfg_reset_sync.stage2$_DFF_PN0_}] QN] $mode_rms_n
set high [list [buffered_port cfg_addr\[2\]] [buffered_port cfg_req] [pin_net [find_inst {u_regfile.cfg_ack$_DFF_P_}] QN]]
foreach bit {0 1 2} {
  lappend high [pin_net [find_inst "u_regfile.access_state\[$bit\]\$_DFFE_PP_"] QN]
}
set terms {}
foreach {cell inputs} [list NOR4xp75_ASAP7_75t_L [lrange $low 0 3] NOR4xp75_ASAP7_75t_L [lrange $low 4 7] \
  NOR2x1_ASAP7_75t_L [lrange $low 8 9] AND3x1_ASAP7_75t_L [lrange $high 0 2] AND3x1_ASAP7_75t_L [lrange $high 3 5]] {
  set gate [new_cell $cell "" $x $y "MODE read-back decode"]
  foreach pin {A B C D} net $inputs {
    if {$net ne ""} {
      [$gate findITerm $pin] connect $net
    }
  }
  set term [new_net "MODE read-back decode"]
  [$gate findITerm Y] connect $term
  lappend terms $term
}
set select_gate [new_cell AND5x1_ASAP7_75t_L "" $x $y "MODE read-back select"]
foreach pin {A B C D E} net $terms {
  [$select_gate findITerm $pin] connect $net
}
set select [new_net "MODE read-back select"]
[$select_gate findITerm Y] connect $select
set read_gate [new_cell OR2x2_ASAP7_75t_L "" $x $y "MODE read-back into cfg_rdata\[1\]"]
[$read_gate findITerm A] connect [pin_net $read_bit D]
[$read_gate findITerm B] connect $select
set read_next [new_net "cfg_rdata\[1\] next state"]
[$read_gate findITerm Y] connect $read_next
[$read_bit findITerm D] disconnect
[$read_bit findITerm D] connect $read_next

puts "eco: [llength $::eco_cells] cells and [llength $::eco_nets] nets added by the edit"

# Legalize the new cells into free sites, every start cell locked
place_new_cells $places_before

# Repair only the new cells and the signal nets that the edit touched
# Every start cell is set dont_touch, and so is every net that kept its pins. Clock nets stay untouched, so no clock
# cell is added, resized or moved, and the new registers simply join their neighbours' leaves.
set touched [touched_nets $pins_before]
set fixed_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr fixed_cells
  }
}
set fixed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $touched [$net getName]] || [is_clock_net $net]} {
    $net setDoNotTouch 1
    incr fixed_nets
  }
}
# The S1 gates keep the size that the drive rule gave them: on placement estimates the repair took them back to the
# smaller size, which lost about 9 ps on the routed wires.
foreach gate $s1_gates {
  $gate setDoNotTouch 1
  incr fixed_cells
}
puts "eco: [dict size $touched] touched nets open to repair; $fixed_cells cells and $fixed_nets nets held"
estimate_parasitics -placement
repair_design

# Aim 40 ps above the setup requirement on the new paths
# Only new cells can change, so the wider aim costs at most a few resized gates.
repair_timing -setup -setup_margin 40
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 7 {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
place_new_cells $places_before
record_repair_cells $places_before

# Check that no start cell moved, changed or went away
check_start_cells $places_before

# Route what changed
clear_touched_wires $pins_before $places_before
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_start_cells $places_before

# Write the layout, the netlist and the chains
write_db $results/final.odb
write_def $results/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER*} $results/$design.v
write_chains $::env(START_CHAINS) $results/scan_chains.txt

# Extract and report on the new paths
read_extracted_wires $rules $results/$design.spef
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_record $results/eco_record.txt $pins_before
puts "eco: done"
