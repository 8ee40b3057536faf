# Bump array

# Lay out the bump array over the die
# Bump columns stand 25 um apart and alternate between the rails, so each rail keeps a 50 um pitch, and the rows of
# both rails line up, which fits four rows of 16 um pads into the die's height where offset rows fit three. VSS takes
# the first column, at the west edge over the outer SRAM column, because the four west SRAMs drew the largest drop on
# VSS when the nearest VSS bump stood 38 um east of them.
set bump_pitch 50.0
set bump_step [expr {$bump_pitch / 2}]
set pad_size 16.0
set pad_margin 5.0
set bump_columns [expr {int(floor(($die_width - $pad_size - 2 * $pad_margin) / $bump_step)) + 1}]
set bump_left [expr {($die_width - ($bump_columns - 1) * $bump_step) / 2}]
set bump_rows [expr {int(floor(($die_height - $pad_size - 2 * $pad_margin) / $bump_pitch)) + 1}]
set bump_bottom [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set vss_columns [expr {($bump_columns + 1) / 2}]
set vdd_columns [expr {$bump_columns / 2}]
