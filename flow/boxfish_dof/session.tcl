# boxfish_dof back-end session

# Read the slow and fast corners
# The line buffer views come from the kit's reference libraries, as in the front-end stages.
set platform $::env(PLATFORM_DIR)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach {corner cells sram tile} [list \
        slow slow_1p08V_125C slow_1p08V_125C $::env(TILE_LIB_SLOW) \
        fast fast_1p32V_m40C fast_1p32V_m55C $::env(TILE_LIB_FAST)] {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $sram_views/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram.lib
    read_liberty -corner $corner $tile
}

# Read the design and the functional constraints
read_db $::env(STAGE_INPUT)
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
source $platform/setRC.tcl
set block [ord::get_db_block]
source $::env(FLOW_COMMON)/test_free.tcl
# Hold test_mode again at the top, where it selects the reset synchronizer bypass: no sign-off mode times that path at speed.
set_case_analysis 0 [get_ports test_mode]
set test_mode_held 1

source $::env(FLOW_LEVEL)/layers.tcl
source $::env(FLOW_LEVEL)/block_antennas.tcl
# Keep the weakest buffer out of repair, since chains of it cost the tile 3.5 ns at placement
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set clock_sinks_per_buffer 8
# Build the local trees below the taps from sg13g2_buf_8 and sg13g2_buf_4, as in the tile
# The tree builder makes its branch-end and balancing buffers of its root buffer, whatever its list: from an
# sg13g2_buf_16 root, 2,200 of the 2,404 clock cells of attempt a23 were sg13g2_buf_16.
set clock_tree_buffers {-root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4}
# Finish the tree stage in a session of its own after the distribution is built and tuned
set tree_session_break 1
# Keep the designed tree through the repair stage after routing, which moves no clock branch and adds no
# cell to a clock path at the top
set eco_clock_edits 0
# Cluster the clock gates locally, since the default groups of four spanned up to 2.5 mm
set clock_tree_options {-macro_clustering_size 8 -macro_clustering_max_diameter 100}
# Hold every net to the kit's fanout limit of 8, which the resizer does not take from the Liberty's default
set_max_fanout 8 [current_design]
# Repair slew and load to 10% inside the limits, because the last repair round's wires are judged only by
# sign-off: a clean run of commit 6dae640 left a line buffer input 7 ps over its 0.595 ns limit
set repair_slew_margin 10
# Leave the clock tree stage's cells as legalization orients them
# optimize_mirroring takes its candidates in an order that follows the nets' memory addresses, which vary with
# the run's paths and environment. Its ties among the tree's buffers flipped 4 to 6 of them differently in
# three clean runs of one commit, and the routes and repair that followed differed from there on.
set mirror_after_tree 0
