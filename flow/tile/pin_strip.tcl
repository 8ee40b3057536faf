# Tile pin strip

# Block the pin strip but for the pins' tracks
# The top's abstract opens M5 along the south edge, as deep as the pins,
# so that its wires can reach the pins, and shows nothing of the tile there
# but the pins. Every M5 track other than a pin's own is blocked while the
# tile routes, to twice that depth, so no tile wire lies where a top wire
# may run or end. A blockage of one track between two pins keeps the plain
# spacing, and a wider one the 72 nm that M5 asks of wide metal. Gives the
# blockages.
proc block_pin_strip {} {
  set block [ord::get_db_block]
  set strip_layer [[ord::get_db_tech] findLayer M5]
  set spacing [$strip_layer getSpacing]
  set pins {}
  set pin_top 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      set box [$bterm getBBox]
      set pin_top [expr {max($pin_top, [$box yMax])}]
      lappend pins [list [$box xMin] [$box xMax]]
    }
  }

  set depth [expr {2 * $pin_top}]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$strip_layer getWidth]
  set wide_spacing [expr {round(0.072 * $unit)}]
  set edges [list [list [[$block getDieArea] xMin] [[$block getDieArea] xMin]]]
  foreach pin [lsort -integer -index 0 $pins] {
    lappend edges $pin
  }
  lappend edges [list [[$block getDieArea] xMax] [[$block getDieArea] xMax]]
  set blockages {}
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left [expr {[lindex $edges [expr {$index - 1}] 1] + $spacing}]
    set right [expr {[lindex $edges $index 0] - $spacing}]
    if {$right - $left > $width} {
      set left [expr {$left - $spacing + $wide_spacing}]
      set right [expr {$right + $spacing - $wide_spacing}]
    }
    if {$right > $left} {
      lappend blockages [odb::dbObstruction_create $block $strip_layer $left 0 $right $depth]
    }
  }
  puts "pin strip: [llength $blockages] M5 blockages between the pins, [expr {double($depth) / $unit}] um deep"
  return $blockages
}

# Take the pin strip's blockages out again
proc clear_pin_strip {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
