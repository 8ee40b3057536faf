# 900 MHz grade

# Compute clock in ps
set clk_period 1111
set clk_setup_uncertainty 35
set clk_hold_uncertainty 8

# Tile port budgets
# The 850 MHz budgets scaled by 1076 / 1141, the period less the setup
# uncertainty of each grade, and rounded to whole ps. Release 1.2 measured
# the row broadcast at 476.8 ps and advance at 494.8 ps at the farthest tile
# pins, inside 566 ps.
set tile_row_budget 566
set tile_advance_budget 566
set tile_reset_budget 566
set tile_coef_budget 566
set tile_lane_budget 377
set tile_part_budget 566
set tile_result_budget 566
set tile_earliest_input 20
