# Spare cells of doune_fbc10 (specification, section Spare cells and a
# metal-only ECO): clusters over the chip's own logic and the cells of each

# The core is about 220 um wider than doune_fbc4's, whose 24 clusters left
# no margin at its spare stage, so the chip takes six more.
set spare_clusters 30

# Groups of registers that get the first clusters: the register block and
# the cancel path's output stage, where status and event fixes land
set spare_seeds {u_core.u_regs.* u_core.u_cancel.t_*}

# master count, in every cluster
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
