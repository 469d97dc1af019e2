# dof_tile detailed placement

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/test_free.tcl
source $::env(FLOW_LEVEL)/layers.tcl
# Keep the weakest buffer out of repair, because a chain of them cost the reciprocal steps 3.5 ns at placement
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Hold every net to the kit's fanout limit of 8, which the resizer does not take from the Liberty's default
set_max_fanout 8 [current_design]

# Stitch the scan chains on the global placement
source $::env(FLOW_COMMON)/scan_stitch.tcl

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
# Keep 0.3 ns of setup margin, because the first global route read 1.4 ns worse than placement.
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
source $::env(FLOW_LEVEL)/slices_kept.tcl
keep_slices
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
set legal 1
source $::env(FLOW_COMMON)/placed_checks.tcl
