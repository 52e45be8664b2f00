# Spare cells of fbc_lane10: clusters over the lane's registers and the cells of each

set spare_clusters 8

# The first cluster sits at the coefficient port's request registers, the
# rest farthest-first
set spare_seeds {req*}

# The SRAM stands at the lane's east end, and its read registers along its
# pin edge run about 330 um east of every other register, all inside the
# mouth keep-out. So the farthest register may be one of those, and its
# cluster stands on the nearest clear point below the mouth.
set spare_free_centres 1

# master count, in every cluster, as on the chip
set spare_mix {
  sg13g2_sdfrbpq_1     2
  sg13g2_nand2_1       2
  sg13g2_nor2_1        2
  sg13g2_nand2b_1      1
  sg13g2_nor2b_1       1
  sg13g2_nand3_1       1
  sg13g2_nor3_1        1
  sg13g2_and2_1        1
  sg13g2_or2_1         1
  sg13g2_a21oi_1       1
  sg13g2_o21ai_1       1
  sg13g2_a22oi_1       1
  sg13g2_mux2_1        1
  sg13g2_xor2_1        1
  sg13g2_xnor2_1       1
  sg13g2_inv_1         2
  sg13g2_buf_2         1
  sg13g2_dlygate4sd3_1 1
}

# Loads of one tie cell, the kit's fanout limit
set max_tie_fanout 8

# Other nets keep off each spare input's Metal2 track. The first route
# reached 24 of the 424 inputs from a via beside the pin and ran another
# net's Metal2 along the pin's own track.
set spare_input_obstructions 1

# Inputs closed in by the cell's own Metal1, which a via on their own track
# alone can reach
set spare_open_inputs {
  sg13g2_sdfrbpq_1/CLK
  sg13g2_sdfrbpq_1/RESET_B
  sg13g2_sdfrbpq_1/SCE
  sg13g2_mux2_1/S
  sg13g2_or2_1/B
}

# Sites on each side of a spare, held by fill cells so that the wells run
# on, and the room kept clear below the SRAM's pin edge and beside the
# lane's pin edge (um)
set spare_padding 2
set spare_padding_fill sg13g2_fill_2
set spare_mouth 20.0
set spare_edge 20.0

# Every lane register must have an idle spare flop within this distance (um).
set spare_reach 300.0
