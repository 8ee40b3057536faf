# Tile pins

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
open_stage scan_swap

# Port groups on the spine edge
# Every pin is on the south edge, which faces the spine in the north row
# (R0) and, mirrored, in the south row (MX), so both rows keep this west to
# east order. The clock is at the middle of the edge, where the clock tree
# reaches the tile. West of it, in order from the middle: the stall and
# reset, the row broadcast, then the pass 2 and pass 1 lanes and the
# coefficient bus, which all come from the west end. East of it: the
# partial results for the reduction, gamma and beta from the east stores,
# the result lane and the scan ports.
set west_groups {
  {advance rst_n}
  {row_max row_offset row_scale_y row_scale_exp}
  {p2_valid p2_lane_valid p2_mode p2_nan p2_x}
  {p1_valid p1_lane_valid p1_first p1_last p1_mode p1_x}
  {coef_valid coef_index coef_data}
}
set east_groups {
  {scan_en}
  {part_valid part_max part_s1 part_s2 part_nan part_empty}
  {p2_gamma p2_beta}
  {y_valid y_data}
  {scan_in scan_out}
}

# List the bits of ports, bus by bus, lowest bit first
# Buses of one group that have the same width are interleaved bit by bit
# (scan_in[0] beside scan_out[0]); the others follow one another.
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found [get_ports -quiet $name]
    if {[llength $found] == 0} {
      set found [get_ports -quiet "$name\[*\]"]
    }
    if {[llength $found] == 0} {
      error "pins: no port $name"
    }
    set ordered [lsort -command compare_bits [lmap port $found {get_full_name $port}]]
    lappend bits $ordered
  }
  if {[llength $names] == 2 && [llength [lindex $bits 0]] == [llength [lindex $bits 1]]} {
    set mixed {}
    foreach first [lindex $bits 0] second [lindex $bits 1] {
      lappend mixed $first $second
    }
    return $mixed
  }
  return [concat {*}$bits]
}

proc compare_bits {a b} {
  regexp {\[(\d+)\]$} $a -> first
  regexp {\[(\d+)\]$} $b -> second
  if {![info exists first] || ![info exists second]} {
    return [string compare $a $b]
  }
  expr {$first - $second}
}

# Set the pitch
# Pins stand on M5 tracks, a whole number of tracks apart, with four free
# pitches between groups.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / $unit}]
set track_pitch 0.048
set track_offset 0.012
set group_gap 4
set count 1
foreach group [concat $west_groups $east_groups] {
  incr count [expr {[llength [port_bits $group]] + $group_gap}]
}
set margin 1.08
set tracks [expr {int(($die_width - 2 * $margin) / $count / $track_pitch)}]
if {$tracks < 2} {
  error "pins: $count pin places do not fit the [format %.1f $die_width] um edge at two M5 tracks apart"
}
set pitch [expr {$tracks * $track_pitch}]
set middle [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
puts [format "pins: %d places, %.3f um apart, clock at x = %.3f um" $count $pitch $middle]

# Place the pins
set pin_size {0.024 0.192}
set pin_y [expr {[lindex $pin_size 1] / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $pin_y] -pin_size $pin_size
set placed {clk}
foreach {groups direction} [list $west_groups -1 $east_groups 1] {
  set step 0
  foreach group $groups {
    set bits [port_bits $group]
    if {$direction < 0} {
      set bits [lreverse $bits]
    }
    foreach bit $bits {
      incr step
      set x [expr {$middle + $direction * $step * $pitch}]
      place_pin -pin_name $bit -layer M5 -location [list $x $pin_y] -pin_size $pin_size
      lappend placed $bit
    }
    incr step $group_gap
  }
}

# Check that every port has its pin
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "pins: port [get_full_name $port] belongs to no group"
  }
}
puts "pins: [llength $placed] pins on the south edge"

save_stage pins
report_stage pins
