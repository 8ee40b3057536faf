# Tile power grid

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/paths.tcl
open_stage pins

# Connect the supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# The M1 rails are doubled on M2. M5 straps cross them every 2.16 um and M6
# straps cross the M5 straps every 5.4 um. The M6 straps are the tile's
# supply pins, where the top's M7 straps land. The tile may lose 1% of the
# supply below its pins. With the platform's narrow M5 straps every 5.4 um
# the grid analysis put the densest multiplier rows 2.9% down at the slow
# corner, mostly in the rails and the vias to M5, so the M5 straps are
# wider and closer (0.75%, the figure at detailed placement). They take
# about a quarter of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

save_stage power
report_stage power
