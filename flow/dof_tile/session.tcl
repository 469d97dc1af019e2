# dof_tile back-end session

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/test_free.tcl
source $::env(FLOW_LEVEL)/layers.tcl
# Keep the weakest buffer out of repair, because a chain of them cost the reciprocal steps 3.5 ns at placement
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set clock_sinks_per_buffer 8
# Hold every net to the kit's fanout limit of 8, which the resizer does not take from the Liberty's default
set_max_fanout 8 [current_design]
source $::env(FLOW_LEVEL)/slices_kept.tcl
