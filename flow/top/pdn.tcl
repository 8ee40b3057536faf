# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and local straps for the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.3

# Straps on M7 over everything, feeding the tiles' M6 straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Lay out the bump array
source [file dirname [info script]]/bumps.tcl
puts [format "pdn: %d bump columns from x = %.2f um, %d rows from y = %.2f um" \
    $bump_columns $bump_left $bump_rows $bump_bottom]

# Run M9 straps under each bump column
# Two straps at the layer's 2 um maximum width stand 8 um apart under each pad, and the pad feeds both.
set mesh_width 2.0
foreach strap {-4.0 4.0} {
    set centre [expr {$bump_left + $strap - $core_left}]
    add_pdn_stripe -grid top -layer M9 -nets VSS -width $mesh_width -pitch $bump_pitch \
        -offset $centre -number_of_straps $vss_columns
    add_pdn_stripe -grid top -layer M9 -nets VDD -width $mesh_width -pitch $bump_pitch \
        -offset [expr {$centre + $bump_step}] -number_of_straps $vdd_columns
}

# Run M8 straps across the die
# Each rail has a 2 um strap every 12.5 um, which carries the current between bump columns.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {6.25 - $mesh_width}] -pitch 12.5 -offset 3.0

# Join the layers
# M6 to M7 and M8 to M9 vias get a wider cut pitch, because the default arrays break the cut spacing rules there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins with M5 straps
# The grid's halo stays inside the rows' 1 um keep-out, so that the rails next to a macro still meet a strap.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_128x64} -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.0 -number_of_straps 7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join the tiles' M6 straps from M7
define_pdn_grid -name tile -macro -cells {sfu_tile} -voltage_domains CORE -halo 0.5
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# Keep the top's M6 straps off the tiles
# The tile abstract leaves M6 open between the tile's own straps, for the top's east-west wires, so the grid would
# run its M6 straps across the tiles too, between the tile's straps and closer to them than the cut spacing allows.
# Each tile is blocked on M6 while the grid is built.
set strap_layer [[ord::get_db_tech] findLayer M6]
set tile_blockages {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sfu_tile"} {
        set box [$inst getBBox]
        lappend tile_blockages [odb::dbObstruction_create [ord::get_db_block] $strap_layer \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
pdngen
foreach blockage $tile_blockages {
    odb::dbObstruction_destroy $blockage
}
