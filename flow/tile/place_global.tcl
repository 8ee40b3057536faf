# Tile global placement

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
open_stage power

# Buffer the ports
# Every port that switches gets a buffer of its own. Constant ports and the
# clock are left out, and the scan ports get theirs at stitching.
buffer_ports -inputs -outputs

# Place for timing
global_placement -timing_driven -density 0.70

# Place the spare groups on a regular grid
# Each group stands at the middle of its cell of a grid over the core, so no cell is further from a group than half
# a grid cell in each direction.
if {[info exists ::env(TILE_SPARE_GRID)]} {
  source [file dirname [info script]]/../common/spares.tcl
  lassign $::env(TILE_SPARE_GRID) columns grid_rows
  set core [[ord::get_db_block] getCoreArea]
  set spans [spare_free_spans]
  set groups {}
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $grid_rows)}]
      lappend groups [spare_make_group spans [expr {$row * $columns + $column}] $x $y]
    }
  }
  spare_report $groups
}

connect_supplies
save_stage place_global
report_stage place_global placement
