Tile size against the gather reach
==================================

The tile RTL of commit 3f2e137 was synthesized by the ORFS synthesis of the
flow (``make dof_tile-synth``, ABC area script, flat) at its default reach of
4, and then at each reach the specification allows, four runs side by side
(dof_tile-s3 to dof_tile-s6) at two threads each::

    make dof_tile-synth GATHER_REACH=3 TILE_BUILD=build/flow_tile/r3 THREADS=2

and so on for 4, 5 and 6. The run at R = 4 (dof_tile-s4) gave the same netlist
at two and at four threads (79,015 cells with buffers). Cells are counted
without the buffers that ABC inserts, as the floorplan stage removes them. The
scan area adds the scan twin of every flop (14.5 um2 each) and the port
buffers, and the outline follows from it at 58% utilization and 3:2, as the
floorplan stage derives it.

=====  ===========  ==============  =====  =========  ============  ================
R      all cells    without         flops  area       scan area     outline
                    buffers                (um2)      (um2)         (um)
=====  ===========  ==============  =====  =========  ============  ================
3      75,525       38,053          3,884  534,064    592,754       1253.28 x 835.38
4      79,015       39,902          4,203  561,901    625,222       1287.36 x 858.06
5      82,353       41,738          4,555  594,451    662,881       1321.44 x 880.74
6      85,816       43,591          4,868  626,435    699,408       1360.80 x 907.20
=====  ===========  ==============  =====  =========  ============  ================

Each step of the reach adds about 1,850 cells (4.6%) and 320 flops, from the
longer window and the wider trees.

Recommendation
--------------

R = 3 brings the tile nearest the 18,000 cells of the requirements, at
38,053 cells. No reach in the allowed range comes near the estimate. At
R = 3 the tile is still 2.1 times the estimate, and R = 4 as planned is 2.2
times, so the reach is not the lever that closes the gap. The locked ``cells``
limit of 36,000 allows 54,000 synthesized cells, which every reach meets.

The cells at R = 4 fall into the units as below, from a synthesis that keeps
the first level of hierarchy (flat within each unit, the same scripts,
40,146 cells). The entry and missing-chroma units hold the 4:4:4 and
premultiply products of all five pixels of a column, and the three gather
trees hold 37%.

===============  ======  =====  ======
unit             cells   share  flops
===============  ======  =====  ======
u_entry          7,126   17.8%  410
u_gather_y       5,275   13.1%  224
u_gather_c       4,883   12.2%  211
u_gather_k       4,788   11.9%  204
u_miss           3,948   9.8%   351
u_position       3,747   9.3%   304
u_window         2,598   6.5%   1,482
u_reciprocal     1,929   4.8%   172
u_normalize_y    1,629   4.1%   87
u_normalize_k    1,629   4.1%   87
u_normalize_c    1,543   3.8%   85
u_config         556     1.4%   265
dof_tile         495     1.2%   382
===============  ======  =====  ======

Unchecked
---------

The counts rest on one synthesis script. The default ABC script maps to fewer
cells on this kit, for slower logic, and was not run. An earlier RTL state
gave 47,867 cells at R = 4, so the figures move with the RTL and are to be
taken again at RTL freeze.
