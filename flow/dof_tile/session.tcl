# dof_tile back-end session

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/test_free.tcl
source $::env(FLOW_LEVEL)/layers.tcl
# Keep the weakest buffer out of repair, because a chain of them cost the reciprocal steps 3.5 ns at placement
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set clock_sinks_per_buffer 8
# Build the tree of sg13g2_buf_8 and sg13g2_buf_4, with sg13g2_buf_4 as the leaf clusters' buffer
# The builder makes its balancing buffers and the buffers that end each branch of its trees (clkbuf_*__f_*)
# of the root buffer, whatever the buffer list. With sg13g2_buf_16 as the root, 1,149 of the tree's 1,489 cells
# were sg13g2_buf_16, driving 5.4 registers each at the leaves, and the tree took 12.51 mW of the tile's
# 22.51 mW on the workload (run dof_tile-r12, record Clock distribution, section The tile).
set clock_tree_buffers {-root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4}
# Repair setup on the global route to 0.15 ns, since sign-off reads the tile's slow corner worse than the
# route's estimate: with that tree, the rounds ended at +0.037 ns and the final stage's extraction read
# +0.384 ns, but sign-off read +0.060 ns on one path whose drivers (sg13g2_a21oi_1, sg13g2_nor2_1) each see
# 0.75 to 1.17 ns of slew on 57 to 90 fF.
set route_setup_margin 0.15
# Hold every net to the kit's fanout limit of 8, which the resizer does not take from the Liberty's default
set_max_fanout 8 [current_design]
source $::env(FLOW_LEVEL)/slices_kept.tcl
