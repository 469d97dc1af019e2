Tile placement
==============

The tile is placed by ``make dof_tile-place`` at its default reach of 4: ORFS
synthesis, then the floorplan, pins, scan swap, power grid, slice placement,
global placement and detailed placement of ``flow/dof_tile``. Timing is
reported at the slow corner (slow_1p08V_125C) for setup and at the fast corner
(fast_1p32V_m40C) for hold, with the functional constraints, ideal clocks,
placement parasitics, 5% derates and 0.3 ns of setup uncertainty.

.. image:: dof_tile_placed.png

The picture (``make dof_tile-picture``) shows the cells in blue, the locked
slice registers in red and the pins in yellow.

Outline
-------

The floorplan stage sizes the outline from the netlist. In runs dof_tile-p4 and
dof_tile-p5, synthesis gives 39,898 cells without buffers at commit 3f2e137.
With the port buffers and every flop counted as its scan twin, the cells take
624,741 um2. At the starting utilization of 58% you need a core of
1,077,140 um2. The margins are 4.80 um (10 sites) east and west and 3.78 um
(one row) north and south, which leaves the south margin to the pins. The
height is rounded up to whole rows and the width to whole sites, so the outline
is 1287.36 x 858.06 um, 3:2 within 0.1%, and the tile lies on the top's
placement grid. Global placement starts at 57.5%.

The 253 signal pins are on Metal4 at the south edge: 193 inputs in the west
half at a pitch of 2.88 um, 60 outputs in the east half at 10.08 um, each bus
with bit 0 to the west. Metal4 is used because the top carries the column
stacks north to the tile on its vertical layers, where a Metal4 route meets
the pin directly, and the tile's bottom rows keep Metal2 for the pin access of
their own cells. The grid has Metal1 rails, Metal4 straps of 1.20 um every
60.48 um and Metal5 straps of 2.40 um every 40.32 um, which are the supply pins.
The straps stop at the core, so no Metal4 strap meets a pin.

Slices
------

The slice script locks the 897 registers of the three gather units and the
three normalize units. Each channel (Y, C, key) has a band of rows, one row a
bit, and each stage (G1, G2, G3, N1, N2) a column group, west to east. Three
layouts were placed on the same netlist of an earlier RTL state (runs
dof_tile-p1 to dof_tile-p3), and then routed globally with adjustments of 0.65
on Metal2 and 0.15 on Metal3 and Metal4.

============================  ==========  ==========  ==========  ==========  ========
layout                        setup (ns)  TNS (ns)    setup at    TNS at      overflow
                                                      groute      groute
============================  ==========  ==========  ==========  ==========  ========
no slices (p1)                -0.143      -2.32       -1.059      -89.1       0
a bit every other row (p2)    -0.377      -4.95       -1.162      -152.4      0
a bit every row (p3, kept)    -0.147      -1.23       -1.144      -83.0       0
============================  ==========  ==========  ==========  ==========  ========

With a bit every other row the three bands filled the height of the tile, and
the reciprocal's quotient, which every normalize unit takes, ran over 800 um.
Its paths lost 0.23 ns::

    checks: setup -0.377 ns (TNS -4.95 ns) at slow_1p08V_125C
    u_reciprocal.quotient[2]$_DFF_PN0_ -> u_normalize_y.product_sum_q[10]$_DFF_PN0_  -0.377

Stacked one row a bit in the middle of the core, the slices cost nothing
against free placement, so the script keeps that layout.

Reset budget
------------

On commit 3f2e137 the first placement (run dof_tile-p4) ended at -0.326 ns.
Timing repair stopped after 1,200 moves on a reset recovery path that it could
not mend, and left data paths behind it::

    1200* | ... | -0.238 | -18.4 | -5.0 | 3444 | u_reciprocal.state_g2\[14\]$_DFF_PN0_/RESET_B
    [WARNING RSZ-0062] Unable to repair all setup violations.

The reset fans out to all 4,203 flops through six levels of buffers, 3.2 ns
after a port budget of 6.0 ns. The reset port now gives the top 4.0 ns and
the tile 6.0 ns, because the tile's tree is the longer part of this path. The
top times its side from the tile's view, so it sees the same split. Repair
then ends clean before legalization::

    final | ... | 0.033 | -18.0 | 0.0 | 0 | u_reciprocal.state_g1\[59\]$_DFF_PN0_/D

============================  ==========  ==========  ==========  =====  ==========
run                           setup (ns)  TNS (ns)    hold (ns)   cells  util
============================  ==========  ==========  ==========  =====  ==========
reset at 6.0 ns (p4)          -0.326      -13.44      0.026       42925  59.4%
reset at 4.0 ns (p5)          -0.115      -2.57       0.026       42936  59.4%
============================  ==========  ==========  ==========  =====  ==========

Both meet the placement target of -0.5 ns. The tile RTL edited after that
commit (39,967 cells) placed at -0.126 ns (TNS -1.06 ns) in run dof_tile-p6,
with the scan enables of the flops joined behind the port buffer of ``scan_en``
rather than on the port. Every check of the stage passes::

    checks: 0 unconstrained endpoints, 4261 scan data pins not stitched yet
    checks: 0 constraints match nothing
    checks: 0 macros, 0 placed illegally
    checks: 0 supply pins or grids unconnected

The floorplan check (``make dof_tile-check``) passes all eleven items on the
global placement, and the early sign-off run passes lock, sdc, constrained
and exceptions.

Path for the RTL
----------------

The worst register path after detailed placement lies inside the reciprocal,
at commit 3f2e137 and after it (runs dof_tile-p5 and dof_tile-p6)::

    checks: worst path -0.115 ns from u_reciprocal.divisor_g1[12]$_DFF_PN0_/Q
            to u_reciprocal.state_g2[42]$_DFF_PN0_/D through 50 cells, 14 of them buffers
    checks: worst path -0.126 ns from u_reciprocal.divisor_g2[13]$_DFF_PN0_/Q
            to u_reciprocal.remainder_sum_g3[12]$_DFF_PN0_/D through 42 cells, 13 of them buffers

Some 30 to 36 logic cells in one clock leave no room for routed wires at the
slow corner, so the division steps of the reciprocal want one more stage or a
shorter step.

Unchecked
---------

Global routing of the kept placement (run dof_tile-p5) shows no overflow
(31.8% of the resources, 2.15 m of wire), but its estimate of setup is
-1.54 ns (TNS -198 ns), before any clock tree or repair at that stage. Hold is
met only with ideal clocks. The shift mode was read by the early sign-off run
but not timed in the flow. The scan chains are not stitched, so scan data pins
are counted apart from the unconstrained endpoints. The grid was sized by hand
and not yet analysed for drop. The timing views of the placed tile
(``make dof_tile-views``) carry ideal clocks.

Gather reach 3
--------------

The gather reach was set to 3 from the size record, and the tile was placed
again from an empty stage chain with ``make dof_tile-place dof_tile-views
THREADS=8``. The first attempt stopped in the slice stage::

    Error: slices.tcl, 41 slices: u_gather_c.g_edge_late.edge_late_q$_DFF_PN0_ is a datapath register whose name gives no bit

At odd R the late edge taps of the chroma tree are one-bit registers, and the
first stage gains five vectors. The script now gives a one-bit register bit 0
of its slice. The second attempt then failed legalization with twelve
overlaps between the widened G1 columns and the G2 columns of the same rows::

    u_gather_c.weighted_sum_q\[0\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) overlaps u_gather_c.vertical_fraction_g1\[0\]$_DFF_PN0_ (sg13g2_sdfrbpq_1)

so each stage's columns now start at least one flop width east of the stage
before them. The third attempt placed.

==============================  ===========  ==========  ==========  ======  ======
run                             setup (ns)   TNS (ns)    hold (ns)   cells   util
==============================  ===========  ==========  ==========  ======  ======
R = 4, before (dof_tile-p6)     -0.126       -1.06       0.031       42954   59.7%
R = 3 (dof_tile-p7)             -0.168       -2.58       0.028       40309   59.5%
==============================  ===========  ==========  ==========  ======  ======

The outline at R = 3 is 1247.52 x 831.60 um (die), with a core of
1,020,096 um2 for 530,970 um2 of cells before the scan swap. The worst paths
are now reset recovery at the far end of the reset tree (-0.018 ns) and the
reciprocal steps as above. The timing views for the top were written from
this placement, one corner per session.
