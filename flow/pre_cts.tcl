# BEFORE THE TREE
source $::env(FLOW_DIR)/padding.tcl

# Cells above the leaves. Left free, the tree builder may build the levels
# above the leaves of strong two-stage buffers (release 1.5: 50 buf_12 and
# 14 buf_8, those of the detector and process trees each driving 10 to 15
# leaves); where it takes inverters instead, as in release 1.3, each of
# that level drives about 34 leaves, and the tree's cells above the leaves
# took 0.48 mW less at the workload activity on the same placement
# (runs/release_1_5_1.rst). The strong general buffers are barred while the
# tree is built, so that its upper levels are inverters and clock cells;
# the leaves keep their buffer (CTS_ARGS), and the cells are freed again
# after the tree (post_cts.tcl) for the leaf step and the repairs.
set ::tree_barred_cells {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__bufbuf_8 sky130_fd_sc_hd__bufbuf_16}
set_dont_use $::tree_barred_cells
