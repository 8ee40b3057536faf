# Tile floorplan

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
source [file dirname [info script]]/scan_cells.tcl

# Read the netlist
read_platform_views
read_platform_timing
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_platform_wires
read_sdc $sdc_file

# Measure the cell area that the scan netlist will have
# Each flop is counted at the size of the scan flop that replaces it after
# the floorplan, so the outline holds the utilization after the swap.
set db [ord::get_db]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

# Size the core
# The outline keeps the top's tile proportion of 62 um wide by 100 um tall,
# at 60% utilization of the measured area.
set utilization 0.60
set aspect [expr {100.0 / 62.0}]
set row_height 0.270
set site_width 0.054
set core_area [expr {$area / $utilization}]
set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

# Hold a released core where the grade asks for it
# A faster grade must drop into the same slot of the top, so it keeps the
# released rows and sites, and stops when its cells outgrow them.
if {[info exists ::env(TILE_HELD_CORE)]} {
  puts "floorplan: $rows rows of $sites sites by the netlist at 60%"
  lassign $::env(TILE_HELD_CORE) rows sites

  # Count the spare groups that placement will add
  if {[info exists ::env(TILE_SPARE_GRID)]} {
    source [file dirname [info script]]/../common/spares.tcl
    set groups [expr [join $::env(TILE_SPARE_GRID) *]]
    set spare_area 0.0
    for {set number 0} {$number < $groups} {incr number} {
      set spare_area [expr {$spare_area + [spare_group_area $number]}]
    }
    puts [format "floorplan: %d spare groups, %.1f um2, counted with the netlist's %.1f um2" $groups $spare_area $area]
    set area [expr {$area + $spare_area}]
  }
  set held [expr {$area / ($rows * $row_height * $sites * $site_width)}]
  puts [format "floorplan: core held at %d rows of %d sites, %.1f%% utilization" $rows $sites [expr {100 * $held}]]
  if {$held > $::env(TILE_UTILIZATION_STOP)} {
    error [format "floorplan: the cells fill %.1f%% of the held core, over the %.0f%% allowed" \
      [expr {100 * $held}] [expr {100 * $::env(TILE_UTILIZATION_STOP)}]]
  }
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cell area %.1f um2 after the scan swap, core %.3f x %.3f um (%d rows of %d sites)" \
  $area $core_width $core_height $rows $sites]

# Make the die
# A margin of four rows on every side keeps the pins and the ends of the
# straps apart.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Insert taps
# Taps stand 25 um apart, within the 30 um reach that the kit allows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage floorplan
report_stage floorplan
