boxfish-dof integration
=======================

``boxfish_dof`` is handed to the chip as one hard macro in IHP SG13G2, clocked
by ``clk_core`` at 100 MHz. It contains the four hardened tiles ``dof_tile``
and the 16 line-buffer SRAM macros, so you see only its own pins, supply
straps and views. The function behind the pins is described in the
specification (*boxfish-dof specification*), and every port in the interface
description (*boxfish-dof interface*, section Top ports).

Each measured figure below names the run it was taken from, as listed in the
project's table of runs.

Outline and placement
---------------------

=====================  ===================================================
item                   value (run boxfish_dof-r24)
=====================  ===================================================
outline                6274.56 x 2509.92 um (15.75 mm2), a 5:2 rectangle
core                   (10.08, 11.34) to (6264.48, 2498.58) um
orientation            R0, layer buses on the south edge
placement grid         0.48 x 3.78 um, 13,072 sites by 664 rows over the outline
core rows              658 rows of 13,030 sites
=====================  ===================================================

Place the origin of the block on your placement grid (0.48 x 3.78 um). The
block's tracks on Metal1 to Metal5 lie on multiples of 0.48 um in x and
0.42 um in y, so its pins then lie on your Metal3 and Metal4 tracks where yours
follow the same multiples, and your rows line up with the outline above and
below it.

The block is built in R0. Keep it in an orientation that leaves its TopMetal2
straps horizontal, the kit's direction for that layer, so it must not be
rotated by 90 degrees. A mirrored placement moves the layer buses to the north
edge or reverses their order along the edge, and it has not been checked.

Apart from its pins and the port wires joined to them, the block's shapes keep
at least 10.08 um from the west and east edges and 10.71 um from the south and
north edges (run boxfish_dof-r24). Your cells can therefore abut the outline,
and no halo is needed for the block's own rules. Note that some port wires run
along the edge inside these strips. The Metal2 wire of ``scan_out[0]`` runs
644 um south from its pin, 1.44 um inside the west edge, and wires of the south
pins run for up to 82 um along the south edge, 0.84 to 7.56 um inside it
(centre lines). The abstract blocks every layer from Metal1 to TopMetal2 from the
origin to (6264.48, 2499.21) um, which leaves an empty strip 10.08 um wide
along the east edge and 10.71 um wide along the north edge outside its
obstruction (abstract written from run boxfish_dof-r18 by the flow's command).
Add a routing blockage of your own over the whole outline to avoid wires
inside it.

No routing layer is left free over the block. Its signals use Metal2 to Metal5,
its cell rails Metal1, and its power grid TopMetal1 and TopMetal2 over the
whole core. Route your signals round it.

Pins
----

The 174 layer and output pins are on the south edge and the 28 clock, reset
and test pins on the west edge. The routed layout of run boxfish_dof-r24 holds
these 202 signal pins and the two supply pins, and no others. Every signal pin
is a single rectangle that touches the outline.

=============  =======  ========  =============  ========================
edge           layer    pitch     pin size       pins
=============  =======  ========  =============  ========================
south          Metal4   4.80 um   0.26 x 1.0 um  136 inputs, 38 outputs
west           Metal3   4.20 um   1.0 x 0.26 um  16 inputs, 12 outputs
=============  =======  ========  =============  ========================

Both pitches are ten routing tracks. Each layer bus lies under the strip that
carries it north into the block, and the output bus lies in the east region
(pin centres of run boxfish_dof-r24).

=======  ====  =====================  =============================================
bus      pins  x (um)                 order, west to east
=======  ====  =====================  =============================================
layer 0  35    16.32 to 179.52        ``l0_data[0]`` to ``[29]``, ``l0_sof``,
                                      ``l0_eol``, ``l0_cfg``, ``l0_valid``,
                                      ``l0_ready``
layer 1  35    1323.84 to 1487.04     as layer 0
layer 2  35    2631.36 to 2794.56     as layer 0
layer 3  35    3938.88 to 4102.08     as layer 0
output   34    5300.16 to 5458.56     ``o_data[0]`` to ``[29]``, ``o_sof``,
                                      ``o_eol``, ``o_err``, ``o_valid``
=======  ====  =====================  =============================================

The west pins are centred on the spine, from y = 1549.80 to 1663.20 um, in this
order from south to north: ``clk_core``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in[0]`` to ``[11]``, ``scan_out[0]`` to ``[11]``.

The layer transform engine abuts the south edge. Its pixel buses must meet
the four layer buses in the order above, which is the engine's own bit order
(Y, C and key from the least significant bit, then the flags).

Supplies
--------

The supply pins are the top grid's TopMetal2 straps. They run west to east
across the core, from x = 10.08 to 6264.48 um, and VSS and VDD alternate
30 um apart.

=====  ======  ========  =====================  =====================
net    straps  width     first strap, y (um)    last strap, y (um)
=====  ======  ========  =====================  =====================
VSS    42      4.0 um    24.34 to 28.34         2484.34 to 2488.34
VDD    41      4.0 um    54.34 to 58.34         2454.34 to 2458.34
=====  ======  ========  =====================  =====================

The straps of one net are 60 um apart (run boxfish_dof-r24). Below them the
block has TopMetal1 straps 3 um wide at the same pitch, running north to
south, so your grid can reach the block only in TopMetal2. Join every strap to
your grid at both ends, at the west and the east edge. A strap of yours that
extends one of the block's straps at the 30 um interleave can be up to 25 um
wide and still keep the spacing rule below from its neighbour.

The static IR-drop limit is 3% per rail. The specification shares it out as
1.5% for the tile and 1.5% for the top, because the drops of the two levels
add (the specification, section Power). The block's sign-off holds every
TopMetal2 pin at the supply along its whole length, and measures:

=====  ================  ================  =====  ==============
level  VDD               VSS               limit  run
=====  ================  ================  =====  ==============
tile   0.66 mV, 0.055%   0.61 mV, 0.051%   1.5%   dof_tile-r18
top    0.97 mV, 0.081%   0.96 mV, 0.080%   1.5%   boxfish_dof-r18
sum    1.63 mV, 0.136%   1.57 mV, 0.131%   3%     boxfish_dof-r18
=====  ================  ================  =====  ==============

The sum is the project's own check, which adds the worst drop of the tile to
the worst drop of the top. On these figures, 2.86% of the 3% per rail is left
for your grid up to and along the block's straps (runs dof_tile-r18 and
boxfish_dof-r18). Note that the drop along the straps themselves is yours,
because sign-off holds each strap at the supply along its whole length. A
strap is 22.7 ohm from end to end at the kit's 0.0145 ohm per square. With the
workload's current of 127 mA spread evenly over the 41 VDD straps, the drop at
the middle of the block is about 9 mV (0.7%) when every strap is fed at both
ends, and four times that when it is fed at one end only. This is an
estimate from the strap resistance, not a run.

The kit's rule TM2.bR keeps 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um. It applies to
power straps and rings too. The block has no TopMetal2 line wider than 5 um,
and its closest parallel lines are 26 um apart (the project's TopMetal2 check,
run boxfish_dof-r18). Any wide TopMetal2 line of yours beside a block strap must
keep the 5 um. The outermost straps lie 24.34 um inside the south edge and
21.58 um inside the north edge, so lines outside the outline keep it there.

The block takes 152.8 mW at the typical corner (1.20 V, 25 C) on the
testbench's sustained workload at 100 MHz (sign-off, run boxfish_dof-r18). This
includes 16.9 mW for each tile (run dof_tile-r18). The activity comes from a
simulation without cell delays, so glitch power is left out.

Clock
-----

``clk_core`` is the only clock. It runs at 100 MHz (10 ns) in the functional
mode ``func`` and at 25 MHz (40 ns) in the scan-shift mode ``shift``, on the
same pin. The block's tree starts at the pin and reaches the top's registers,
the 16 SRAM clocks and the four tiles (the specification, section Clocks,
reset and test).

The insertion delays below come from the project's clock report (run
boxfish_dof-r18), without the constraints' derates. The typical figure is the
mean arrival from that run's sign-off report, and each tile's mean is the mean
arrival at its registers in the project's flat timing of both levels.

=======================  ==========================  ========  ========================
corner                   top registers, min to max   mean      each tile, mean
=======================  ==========================  ========  ========================
slow, 1.08 V, 125 C      3.43 to 3.79 ns             3.60 ns   3.57 to 3.66 ns
typical, 1.20 V, 25 C                                2.29 ns
fast, 1.32 V, -40 C      1.48 to 1.69 ns             1.57 ns   1.53 to 1.61 ns
=======================  ==========================  ========  ========================

The Liberty views carry the insertion delay as the clock tree path of
``clk_core``, with the latency inside the tiles, which a clock tree tool can
use to balance the pin. In the views of run boxfish_dof-r18 the rising edge's
path runs from 2.75 to 3.70 ns at the slow corner, from 1.73 to 2.39 ns at the
typical corner and from 1.19 to 1.66 ns at the fast corner (earliest to
latest).

Every port budget of the block but the reset's is counted from the mean clock
arrival at its registers, not from the clock pin. Balance your tree so that
the edge at the block's pin leads the edge at the registers on the other side
of each port path by the mean insertion delay (3.60 ns at the slow corner,
2.29 ns at the typical corner and 1.57 ns at the fast one). The block's 342
port registers lie within 0.180 ns of that mean at the slow corner, 0.119 ns
at the typical corner and 0.090 ns at the fast corner (sign-off, run
boxfish_dof-r18), against the sign-off's limit of 0.5 ns, and its setup and
hold figures include this spread.

Port budgets
------------

The budgets are the input and output delays that the block leaves to you,
from the block's SDC of each mode. They assume an ``sg13g2_buf_2`` driving
every input and 10 fF on every output, with a setup uncertainty of 0.3 ns, a
hold uncertainty of 0.05 ns and derates of 5% on cells and nets.

==============================  ==========  ===============  ================
ports                           direction   func             shift
==============================  ==========  ===============  ================
``lN_data``, ``lN_sof``,        in          4.5 ns, 0 ns     4.5 ns, 0 ns
``lN_eol``, ``lN_cfg``,
``lN_valid``
``lN_ready``                    out         4.5 ns, 0 ns     4.5 ns, 0 ns
``o_*``                         out         4.0 ns, 0 ns     4.0 ns, 0 ns
``scan_in``                     in          4.5 ns, 0 ns     4.5 ns, 0 ns
``scan_out``                    out         4.5 ns, 0 ns     4.5 ns, 0 ns
``scan_en``, ``test_mode``      in          held at 0        held at 1
``rst_n``                       in          asynchronous     held at 1
==============================  ==========  ===============  ================

The first figure is the maximum delay and the second the minimum. An input
budget of 4.5 ns means that your logic and wire must deliver the data 4.5 ns
after the reference edge at the latest, and may change it at that edge. An
output budget of 4.0 ns leaves your side 4.0 ns from the pin to its capturing
register, setup included, and the minimum of 0 ns means that the block holds
its outputs past the reference edge without help from your wire. Every port
meets a buffer inside the block (sign-off, run boxfish_dof-r18), and every
output comes from a register. With the layer engine abutting, the short wires
fit the 10 fF. Put a buffer of your own near any output pin whose route is
long.

The reset pin is timed from the clock edge itself. Its wire to the two
synchronizer stages is held to 5 ns, and it has no hold check.

The Liberty views state the reset's constraint in the same terms. ``rst_n``
reaches only the asynchronous reset pins of the two synchronizer stages, so its
one check is their recovery check under the 5 ns bound. The views give it as a
setup arc of ``rst_n`` against ``clk_core`` whose value is the clock period
less the slack that the block's SDC leaves from an arrival at the clock edge,
which is the wire delay plus the recovery time plus 5 ns. Your tool then lets
the reset arrive up to 4.42 ns after the clock edge at the pin at the slow
corner (setup 5.58 ns), as the block's own sign-off does (run
boxfish_dof-r18). There is no hold arc. The value holds for the 10 ns period
only. The timing model alone writes the recovery check against the
synchronizer's clock latency (-3.15 ns), which would let the reset arrive up to
13.1 ns after the edge.

Reset
-----

``rst_n`` is asynchronous and active low. Hold it low for at least two cycles
of ``clk_core``. Inside, ``reset_sync`` asserts the reset at once and releases
it on the second rising edge of ``clk_core``, and the synchronized reset drives
every register of the top and the tiles.

While the block is in reset, every output is low. Every ``lN_ready`` stays low
on the first two rising edges of ``clk_core`` after ``rst_n`` rises and goes
high on the third. After reset each input discards pixel beats until it sees
``lN_sof``, without pulsing ``o_err``, and ``o_valid`` stays low until a new
field has run two input lines. A beat in transfer at the reset is lost. Where
the layers have begun lines two or more apart when one of them holds its
``lN_sof``, as when the reset caught some of them after their field start, the
join loses that field with an ``o_err`` pulse and starts all four together at
the next one, whatever the speeds of your sources (specification, section
Join and realignment, rule 7). The rules are in the specification, section
Clocks, reset and test.

Test
----

The block has full scan with 12 chains, clocked by ``clk_core``. Shift with
``scan_en``, ``test_mode`` and ``rst_n`` high at 25 MHz. ``scan_en`` also opens
every clock gate. ``test_mode`` bypasses the reset synchronizer, so that
``rst_n`` drives the reset directly, and it disables the line-buffer SRAMs.
Their BIST port is tied off, so the SRAMs have no test access from the pins.

===========================  =========  ==================================  ===============
``scan_in``, ``scan_out``    flops      chain                               run
===========================  =========  ==================================  ===============
0, 1, 2                      1,383      top, bands from south to north      boxfish_dof-r24
3                            1,380      top, northmost band                 boxfish_dof-r24
4 and 5                      1,967      ``u_tile_0``, west and east half    dof_tile-r18
6 and 7                      1,967      ``u_tile_1``, west and east half    dof_tile-r18
8 and 9                      1,967      ``u_tile_2``, west and east half    dof_tile-r18
10 and 11                    1,967      ``u_tile_3``, west and east half    dof_tile-r18
===========================  =========  ==================================  ===============

The longest chain takes 1,967 shift cycles, 78.7 us at 25 MHz. The project's
scan shift simulation passes through all 12 chains and 21,265 scan flops (run
boxfish_dof-r24). The capture cycle, with ``test_mode`` high and ``scan_en``
low, has no mode of its own. Its data paths are those of ``func``, but the
reset path through the synchronizer bypass is not timed.

In ``func`` each ``scan_out`` follows the last register of its chain. Each
chain of the top ends on a register with a reset that no unknown value can
reach: no path leads to it from an SRAM output or from a register without a
reset. The scan stitch chooses it near the chain's end, so ``scan_out[0]`` to
``[3]`` are known from reset on. In run boxfish_dof-r24 the chains end on
``u_decoder.g_layer[0].take_q[2]``, ``g_layer[0].u_bank.pixel[23]``,
``g_layer[0].u_stack.taps_2_q[20]`` and ``g_layer[0].u_stack.col_taps[14]``,
and 2,521 of the top's 5,529 scan flops are such registers. The project's
four-state reset check passes on the final netlist of that run.

Time the shift mode with the functional Liberty views. They are written with
``scan_en`` held at 0, but the scan data checks of the kit's scan flops do not
depend on ``scan_en``, and the paths from ``scan_in`` to the first flop of each
chain and from its last flop to ``scan_out`` are the same in both modes. So
every ``scan_in`` pin carries setup and hold arcs and every ``scan_out`` pin a
clock-to-output arc at each corner. Timing models written by the views script
with the shift constraints on the same database gave the same setup and hold
on every ``scan_in`` pin and every other input to the last digit at the slow
and fast corners, clock-to-output arcs within 0.3 ps and no arc on ``rst_n``
(routed top of commit 6dae640 before its repair stage, the one database on
which both were written). These constraints do
not depend on the period, so the functional views serve your 40 ns shift
clock, and the hold arcs of the fast view time shift hold at the fast corner.

================  =====  ==============  ==============
pin               check  slow            fast
================  =====  ==============  ==============
``scan_in[0]``    setup  -1.909, -1.924  -0.799, -0.813
``scan_in[0]``    hold   2.610, 2.653    1.130, 1.148
``scan_in[11]``   setup  -0.129, -0.093  0.037, 0.058
``scan_in[11]``   hold   1.151, 1.165    0.468, 0.480
``scan_out[0]``   clock  4.461, 4.427    2.011, 2.000
================  =====  ==============  ==============

The first figure of each pair is for a rising and the second for a falling
edge, in ns, from the views of run boxfish_dof-r18.
``scan_in[0]`` feeds a chain of the top and ``scan_in[11]`` one of
``u_tile_3``, and the clock-to-output is taken at 10 fF. Constrain these
yourself:

* the shift clock of 40 ns on ``clk_core`` and the budgets of the scan ports at
  that period,
* ``scan_en`` and ``test_mode``, which have no arcs in the views. Hold them
  static in each mode (0 in ``func``, 1 in ``shift``) by case analysis, and
  change them only while ``clk_core`` is stopped, because no view times them,
* ``rst_n`` high through the shift, because the views time it for ``func``
  only.

Views
-----

``make handoff`` collects the views of each level under
``build/handoff/<level>/``, with a manifest of the files. For the top they are
the GDS, which contains the layouts of the tiles and the SRAM macros, the LEF
abstract, Liberty timing models of the ``func`` mode at the slow, typical and
fast corners, the netlist, the SPEF and the SDC of each mode (``func`` and
``shift``). The tile's views are the same. The netlists and SPEF of both
levels serve flat timing and gate-level simulation.

The SPEF comes once at the extraction's one nominal corner (``<level>.spef``)
and once for each Liberty corner (``<level>_slow.spef`` and so on). A corner's
SPEF is the nominal one with its capacitance unit set to 1.12 pF at the slow
corner, 1 pF at the typical corner and 0.88 pF at the fast corner, which is how
sign-off scales the nominal extraction; resistances are not scaled. Each
Liberty model is written in a session of its own with only its corner loaded,
on that corner's SPEF, and without the SDC's driving cell on the inputs, so a
chip flow adds its own driver once. The SDC views keep the driving cell.

Each input's setup and hold constraints in the Liberty views are timed as the
block's sign-off times them, with the constraints' 5% derates inside the block.
Hold is taken at an ideal input edge and setup at an input slew of 0.4 ns, and
each input states 0.4 ns as its ``max_transition``. Hold every net into the
block to that slew. An ``sg13g2_buf_2`` at the pin gives at most 0.28 ns on the
layer inputs at the slow corner (median 0.09 ns), because the block's own wire
from a pin to its first cell is up to about 650 um long. The wires behind
``scan_in[6]`` and ``scan_in[7]`` are about 950 and 970 um long and take an
``sg13g2_buf_2`` to 0.59 ns, and ``scan_in[5]`` (570 um) to 0.39 ns, so drive
``scan_in`` with an ``sg13g2_buf_4`` (0.32 ns) or larger (run boxfish_dof-r24,
slow corner, on the repair stage's extraction of its last round). The
clock-to-output arcs and the clock tree path of ``clk_core`` are written
without derates, because your flow derates a macro's arcs itself. The reset's arc follows its constraint in the
SDC (section Port budgets).

The timing model alone leaves out the derates and takes an ideal edge. In run
boxfish_dof-r18 its constraints and the views' are, in ns (rise, fall):

===============  =====  ======  ==============  ==============
pin              check  corner  timing model    view
===============  =====  ======  ==============  ==============
``l0_data[0]``   setup  slow    0.453, 0.529    0.966, 1.043
``l0_data[0]``   hold   slow    2.540, 2.521    2.750, 2.733
``l2_data[24]``  setup  slow    0.095, 0.120    0.618, 0.668
``l2_data[24]``  hold   slow    2.573, 2.555    2.791, 2.775
``scan_in[0]``   setup  slow    -2.306, -2.317  -1.909, -1.924
``scan_in[0]``   hold   slow    2.384, 2.429    2.610, 2.653
``l0_data[0]``   setup  fast    0.029, 0.040    0.265, 0.270
``l0_data[0]``   hold   fast    1.071, 1.086    1.160, 1.172
``rst_n``        setup  slow    -3.148          5.585
===============  =====  ======  ==============  ==============

Over the 148 inputs with checks, the reset apart, the views' setup constraints
are 0.24 to 0.57 ns and their hold constraints 0.08 to 0.24 ns larger than
the model's at the slow corner, 0.17 to 0.40 ns and 0.05 to 0.15 ns at the
typical corner, and 0.12 to 0.29 ns and 0.03 to 0.10 ns at the fast corner.

Sign-off status
---------------

Run r27 of commit 9fa4be8 signs off both levels: the layout of the join's
sixth mend (commit fa16761) with the flow's electrical repair stage after
the top's repair stage. Its tile gave SIGNOFF PASS (28 passed) and its top
SIGNOFF PASS (30 passed). Of the project's own checks, flat timing across
both levels and the top's strict antenna check passed when run by hand on
r27's sign-off files and a copy of its GDS; of the own checks of r27's
``make signoff``, flat timing, the reset check on the final netlists, the IR
sum and the floorplan checks passed, and the rest had no result when this was
written. The earlier layouts
r25 and r26 missed sign-off on slew and capacitance at the top alone. The
pins and straps above are placed by the flow's scripts from the outline, so
they move only if the outline does.

===============  ================  ========  ==========  ==========  ======  =========
level            run               verdict   setup       hold        IR      DRC, LVS
===============  ================  ========  ==========  ==========  ======  =========
``dof_tile``     dof_tile-r27      PASS      +0.519 ns   +0.051 ns   0.055%  0, clean
``boxfish_dof``  boxfish_dof-r27   PASS      +0.096 ns   +0.044 ns   0.081%  0, clean
===============  ================  ========  ==========  ==========  ======  =========

Setup is the worst slack in ``func`` at the slow corner and hold the worst
over every corner and mode. The top of r27 meets setup, hold, slew,
capacitance, fanout and the port register skew (0.226 ns against 0.5 ns at the
slow corner) at every corner in both modes, and passes antenna, DRC and LVS.
Flat timing across both levels, run by hand on its sign-off files, gives
+0.096 ns setup and +0.093 ns hold at func slow and +0.044 ns hold at func
fast.
