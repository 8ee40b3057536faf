# Tile paths reported by name

# Each entry is a label and the commands that give its start and end points.
# The two accumulator loops are the shift-and-add of one cycle.
set sum_registers {u_pass1.u_accumulator.sum*}
set square_registers {u_pass1.u_accumulator.square_sum*}
set named_paths [list \
  "sum loop" [list get_cells $sum_registers] [list get_cells $sum_registers] \
  "square sum loop" [list get_cells $square_registers] [list get_cells $square_registers] \
  "row broadcast" {get_ports row_*} {} \
  "advance" {get_ports advance} {}]
