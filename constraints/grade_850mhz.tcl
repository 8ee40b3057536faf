# 850 MHz grade

# Compute clock in ps
set clk_period 1176
set clk_setup_uncertainty 35
set clk_hold_uncertainty 8

# Tile port budgets
# Each is the latest arrival in ps after the tile's mean clock arrival that
# the top must give, or the latest time that the tile may take. The earliest
# arrival is the same for every input. The derivation is in the tile's
# constraints.
set tile_row_budget 600
set tile_advance_budget 600
set tile_reset_budget 600
set tile_coef_budget 600
set tile_lane_budget 400
set tile_part_budget 600
set tile_result_budget 600
set tile_earliest_input 20
