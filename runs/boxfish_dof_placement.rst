Top floorplan and placement
===========================

These runs took the top ``boxfish_dof`` from synthesis to detailed placement
with its real RTL at ``GATHER_REACH`` 4, the tile as a black box, and the
flow of ``flow/boxfish_dof/``. The tile flow does not write its views under
``build/dof_tile/`` yet, so the runs were made with ``make boxfish_dof-place
boxfish_dof-report boxfish_dof-groute`` in a scratch build folder, with the
``BOXFISH_DOF_TILE_*`` variables pointing at other views.

* Runs boxfish_dof-p1 to p5 placed the tile from an estimated abstract of
  900 x 600 um (ports on the south edge, Metal5 supply straps) and timed it by
  an estimated Liberty view (registered ports, 1.0 ns clock to output and
  0.4 ns setup at the slow corner).
* Runs boxfish_dof-p6 and p7 used views that the tile flow's own ``views.tcl``
  wrote, one corner a session, from the tile flow's placed database of the same
  day (42,412 cells, 1275.84 x 850.5 um). That tile is not final either.

Every figure that involves the tile is therefore an estimate: the outline,
the column positions, and the timing into and out of the tiles.

Sizes
-----

The floorplan stage derives every size from the macro abstracts, so the
outline follows the tile once its abstract exists. Positions are snapped to
the placement site (0.48 x 3.78 um), which also keeps them on the
manufacturing grid.

=======================  ============================================  ===================  ==================
size                     rule                                          p1 to p5             p6 and p7
=======================  ============================================  ===================  ==================
line buffer macro        abstract                                      784.48 x 336.46      784.48 x 336.46
tile                     abstract                                      900 x 600            1275.84 x 850.50
pin channel of a pair    80 um, rounded up to whole rows               83.12                83.12
gap between the pairs    20 um, rounded up to whole rows               22.64                22.64
bank height              4 macros, 2 pin channels and the gap          1534.72              1534.72
spine                    120 um, rounded up to whole rows              120.92               120.92
core height              bank, spine and tile                          2255.64              2506.14
core margin              21 sites each side, 3 rows top and bottom     10.08 / 11.34        10.08 / 11.34
die                      height with margins, width 2.5 times that     5695.68 x 2278.32    6321.60 x 2528.82
column pitch             tile width and the 60 um plain channel        960.00               1335.84
strip                    176 um or what the bank leaves, whole sites   175.20               175.68
column surplus           pitch less the strip and the bank             0                    375.68
east region              core width less four columns                  1835.52              958.08
=======================  ============================================  ===================  ==================

All sizes are in um.

The floorplan stage stops when the strip comes out under 150 um, which
happens once the tile is narrower than about 875 um. The column pitch can
then no longer hold both the bank with its strip and a plain channel of at
most 60 um. A wider tile leaves a surplus east of each bank, under the
tile's output half, and the east region shrinks by four times that surplus.

Each bank stacks its macros as MX, R0, MX, R0 from the south, so that each
pair faces its pin channel. The tiles sit directly above their banks, flush
with the north edge of the core. The gaps between the pairs carry a soft
placement blockage, the column surplus another soft one, and the channels
between the tiles a hard one. Each layer
bus has its 35 pins on Metal4 under its own strip at 4.8 um (ten tracks, or
fewer in a strip under 168 um), data bits 0 to 29 and then ``sof``, ``eol``,
``cfg``, ``valid`` and ``ready``.
The output bus starts 60 um into the east region at the same pitch. The 28
clock, reset and scan pins are on Metal3 on the west edge, centred on the
spine at 4.2 um.

Line buffer timing views
------------------------

The first global placement (run boxfish_dof-p0) stopped in
``repair_design``::

    [ERROR RSZ-0169] Max cap for driver ...u_sram.u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_1024x64_c2_bm_bist is unreasonably small 0.000pF.

The platform's copies of the macro's Liberty give ``A_DOUT`` a
``max_capacitance`` of 6.4e-14 in a library whose unit is the picofarad. The
kit's reference libraries under ``libs.ref/sg13g2_sram/lib`` give 0.064 and
are otherwise equal to the platform's, so every stage reads them from there.

Congestion at the bank channels
-------------------------------

The first global route of the placed top (run boxfish_dof-p1) overflowed at
the west mouths of the upper pin channels of banks 0, 1 and 2, where about 200
signals per channel turn north into the strip::

    Metal3    1021210   168063   16.46%   2 / 0 / 33
    Metal5    1716329   169374    9.87%   3 / 0 / 47
    Total     4656495   587272   12.61%   5 / 2 / 84
    violation type: Horizontal congestion ... capacity:20 usage:24 overflow:4
        bbox = (1159.2000, 1195.2000) - (1166.4000, 1202.4000)

The horizontal capacity of an 80 um channel is its Metal3 and Metal5 tracks,
and the reserve of 0.5 on Metal3 halved the first of them. With Metal3 at 0.3
and Metal2 at 0.5 the same placement routes without overflow (run
boxfish_dof-p2), in 51 s instead of 5 min 47 s, and the wire length falls from
4.96 m to 4.34 m.

Legalization of the repair buffers
----------------------------------

After the route settings were fixed, the worst setup path of run
boxfish_dof-p2 still failed by 0.457 ns::

    g_layer[3].u_stack.flags_1_q[8] -> g_layer[3].u_stack.taps_2_q[117]
    depth 4, buffers 5, slack -0.457

``repair_timing`` in the global placement stage found no violation, and the
failure came from legalization, which moved 162 cells more than 50 um and one
by 354 um. They were buffers that ``repair_design`` had put on the straight
line between the two pin channels of a bank, over the macros and in the gap
between the pairs, where there are no rows. The gap blockage became soft, so
that such buffers can stay there, and the detailed placement stage now repairs
the stretched nets and legalizes once more. In run boxfish_dof-p3 the largest
second move was 8 um and setup was met with 0.561 ns.

Capture registers at the macro pins
-----------------------------------

The layout picture of run boxfish_dof-p3 showed the capture registers in their
channels, but 10% of them lay more than 94 um from their ``A_DOUT`` pin and the
farthest 320 um, with a buffer on eight of the read nets. The global placement
stage now finds the register that each ``A_DOUT`` pin drives and fixes it in
one of the two rows next to the macro, under its pin, before the rest is
placed. In run boxfish_dof-p4 every capture register is within 16 um of its
pin, the read path has 1.72 ns of slack at the slow corner (7.65 ns from the
macro's clock), and the worst setup slack rose to 1.117 ns.

Column surplus with the tile flow's views
-----------------------------------------

With the tile flow's views (run boxfish_dof-p6) the column pitch grew to
1335.84 um and the east region shrank to 958 um. The placer put the compositor
into the surplus east of bank 2, between the four tiles' outputs, and the reset
tree reached the far banks with 0.123 ns to spare::

    0.123  u_reset_sync.stage_2 -> g_layer[3].u_bank.g_slot[0].capture_q[59]/RESET_B
    depth 1, buffers 11

Repairing setup to a margin of 0.3 ns after legalization raised that to
0.605 ns, but the global route then overflowed by 8 at the pin channels of
bank 2, on the capture outputs (``stored``) and the column stack inputs
(``older``) that the compositor's wires crowded::

    Metal3    1587589   199318   12.55%   1 / 0 / 3
    Metal5    1947457   132425    6.80%   1 / 0 / 5

A soft blockage over each column surplus (run boxfish_dof-p7) sent the
compositor and the output stage to the east region, where the specification's
floorplan puts them. The same route then had no overflow, in 32 s instead of
2 min 22 s, the wire length fell from 4.86 m to 4.62 m, and the worst setup
slack rose to 0.771 ns.

Results
-------

All figures are at placement with ideal clocks, estimated wire parasitics,
the scan flops swapped in and the clock gates in place, in the ``func`` mode
(setup at ``slow_1p08V_125C``, hold at ``fast_1p32V_m40C``). Runs p5 to p7
used a later revision of the top RTL than p1 to p4.

===========================  =======  =======  =======  =======  =======  =======  =======
figure                       p1       p2       p3       p4       p5       p6       p7
===========================  =======  =======  =======  =======  =======  =======  =======
setup slack, slow (ns)       -0.457   -0.457   0.561    1.117    1.084    0.605    0.771
setup TNS, slow (ns)         -0.700   -0.700   0        0        0        0        0
hold slack, fast (ns)        -0.227   -0.227   -0.227   -0.229   -0.252   -0.256   -0.253
global route overflow        84       0        0        0        0        8        0
placed cells                 29120    29120    29124    29256    28811    28427    28352
cell area (um2)              558044   558044   558080   559169   549484   547834   548137
===========================  =======  =======  =======  =======  =======  =======  =======

The placed top of p7 holds 5,323 scan flops, 89 clock gates, 14,196 logic
cells, 5,347 buffers and inverters and 3,397 tie cells, most of them on the
macros' BIST and byte mask pins. Cells and macros cover 57.7% of the core,
and the cells 7.6% of the area that the macros leave. The ``shift`` mode has
30.8 ns of setup slack and no hold miss. ``check_setup`` finds no
unconstrained endpoint besides the 5,323 open scan data inputs and the eight
scan outputs behind the tiles, whose views have no arc to ``scan_out`` while
the tile's chains are not stitched.

The worst setup paths of p7 are the reset tree to the compositor (0.771 ns,
14 buffers) and a control path inside a skid buffer::

    0.800  g_layer[0].u_skid.head_valid -> g_layer[0].u_skid.spare_valid_q
    depth 17, buffers 10

The hold misses are the macros' hold time on ``A_DIN`` and ``A_ADDR``, about
0.34 ns at the fast corner (``g_layer[2].u_bank.wdata_q[0]`` to ``A_DIN``,
-0.253 ns) and 0.89 ns at the slow corner (-0.610 ns). They are for hold
repair once the clock tree is built.

Run boxfish_dof-p8 rebuilt p7's flow from an empty build folder, with the RTL
list of ``designs/boxfish_dof.json`` at a later revision of the top RTL and the
same tile views. It placed 28,049 cells with 1.090 ns of setup slack at the
slow corner, -0.236 ns of hold slack at the fast corner and no route overflow.
Its worst setup path is the deepest logic in the top so far::

    1.090  g_layer[3].u_skid.head_valid -> u_sequencer.y_q[10]
    depth 28, buffers 3

.. image:: boxfish_dof_placed.png

The picture of p7 is drawn by ``flow/boxfish_dof/picture.tcl`` and
``picture.py`` (``make boxfish_dof-report``). Macros are blue, capture
registers red, the rest of the line buffer controllers orange, the column
stacks green, the skid buffers yellow, the join, sequencer and packet decoder
cyan, the compositor and output stage magenta, and other cells grey. The
grey cells in the east region are the compositor's arithmetic, whose cells
keep no unit name after flat synthesis.

Not checked
-----------

* The tile's final abstract and timing views, which move the outline and
  every path into and out of the tiles.
* A congestion map: the heat map of ``save_image`` stays empty without a
  display, so only the overflow figures and their locations were read.
* Scan stitching: the 5,323 scan data inputs are still open, so each is an
  unconstrained endpoint until the chains are stitched after global
  placement.
* Clock tree, hold repair, detailed routing, parasitic extraction, IR drop
  and the TopMetal2 spacing rule, which the flow does not reach yet.
* The common placement checks (``make boxfish_dof-check``) stop at their
  macro overlap test, which calls an ``overlaps`` method that ``dbBox`` does
  not have. Their figures up to that point matched these.

Gather reach 3 (boxfish_dof-p9)
-------------------------------

With the reach set to 3, the top was synthesized again (run boxfish_dof-p9)
and placed on the views written from the tile's placement at R = 3 (run
dof_tile-p7), with
``make boxfish_dof-place boxfish_dof-report boxfish_dof-groute THREADS=8``
from an empty stage chain. The tile is 1247.52 x 831.60 um, so the column
pitch is 1307.52 um, the strip 175.68 um, the column surplus 347.36 um, the
east region 1024.32 um and the die 6274.56 x 2509.92 um::

    func slow: worst setup slack 0.310 ns, worst hold slack -0.613 ns
    func fast: worst setup slack 4.288 ns, worst hold slack -0.255 ns
    shift slow: worst setup slack 30.310 ns, worst hold slack 0.321 ns
    func slow: 28079 cells, 546702 um2 of cells, 8372889 um2 of macros, 57.3% utilization

Global routing ends with no overflow on any layer (Metal2 13.1%, Metal3 11.7%,
Metal4 8.5%, Metal5 7.2% used, 4.73 m of wire). This is the run that covers
finding 7 of the *Design review*, because the banks stand under their tiles at
the tile pitch and the stacks reach the tiles without overflow. The hold misses
are the SRAMs' own hold on ``A_DIN`` and ``A_ADDR`` and are left for hold
repair after the clock tree.

The picture above is from this run.
