Clock distribution
==================

In release 1.1 the top's clock tree is the tree builder's tree from the west
pin, balanced by chains of delay buffers at the clock tree stage and corrected
on the routed wires by the repair stage (specification, section *Clocks, reset
and test*). Each tile has a tree of its own below its clock pin, with 42 clock
gates. This record first measures both trees and the power they take on the
testbench's workload, so that a change to either can be judged against them.
It then gives the designed distribution that replaces the top's tree, with
its latency budget and its attempts.

Baseline
--------

Every figure of this section comes from the routed databases of run
boxfish_dof-r12 and run dof_tile-r12 in a copy of that run's build folder.
No flow stage was rebuilt. You get the figures with::

    make power-groups clock-inventory

which write ``build/clock_baseline/power.rpt`` and
``build/clock_baseline/inventory.rpt`` with one report for each session beside
them. ``make power-groups`` first simulates the workload on the final netlists
(``scripts/workload_saif.py``, about ten minutes), then runs
``scripts/power_groups.tcl`` on the top and on each tile, and
``make clock-inventory`` runs ``scripts/clock_inventory.tcl`` at the slow and
fast corners. ``scripts/clock_baseline_table.py`` makes the tables of both
targets and fails on a report that did not pass or holds a line it does not
know.

Activity
~~~~~~~~

The activity is that of the bench's ``test=workload`` run on the routed
netlists of the top and the tile, not on the RTL. ``scripts/workload_saif.py``
builds the locked bench with Verilator on ``boxfish_dof.v`` and ``dof_tile.v``,
with cell models written from the kit's typical Liberty (the scan flop and the
clock gate's latch written out) and the kit's functional SRAM model, and binds
a module into the bench that starts a SAIF before reset. The run passed as it
does on the RTL::

    FIGURE line_cycles 1920
    FIGURE latency_clocks 27
    BENCH PASS
    workload saif: build/clock_baseline/activity/workload.saif: 467020 ns, 69 MB

The SAIF covers the whole run, reset and blanking included, which is the
window of sign-off's own workload (467,020 ns). The simulation has no cell
delays, so glitches are not counted.

The SAIF lists its inputs with their checksums (``workload.saif.inputs``), and
``make power-groups`` stops when a netlist has changed since, because the
netlists are no prerequisite of the SAIF.

``scripts/power_groups.tcl`` reads the SAIF below ``boxfish_dof_tb/dut`` for
the top and below ``boxfish_dof_tb/dut/u_tile_N`` for each tile, and fails when
fewer than 95% of the pins are annotated. Every pin of both netlists is
annotated (117,365 at the top, 141,399 in each tile). The timer does not use
every annotation, though, and the table gives the activity that it did use.

=========================================  ==========  ==========  ===============================================
pins                                       top         each tile   activity in the figure
=========================================  ==========  ==========  ===============================================
clock tree above the gates                 1,607       269         the clock's own, 2 edges a cycle, duty 0.5
gated clock nets, to the register pins     9,612       6,643       the SAIF's, 2 edges in each cycle the gate opens
antenna diodes on the nets above           8           1           the clock's own
clock gate enables                         174         84          the SAIF's
every other pin                            102,839     134,149     the SAIF's
behind the SRAM and tile outputs           2,931       none        none, taken as zero
=========================================  ==========  ==========  ===============================================

Above the gates the timer ignores the SAIF and gives every clock pin the
clock's activity. The SAIF agrees there (93,404 edges in 46,702 cycles). Below
a gate the figure takes the simulated edges, so a gated net is charged only for
the cycles in which its gate opens. This is the treatment that a change to the
gating or the tree must be judged on. ``make power-groups`` runs every session a second time with
``POWER_GATED=propagated``, which leaves the gated nets to the timer. The timer
gives a gate output the clock's activity times the enable's duty plus the
enable's own activity times 0.5, so it counts enable edges as clock pulses.
That raises the top's tree below the gates from 13.71 to 14.52 mW and its
gated registers from 9.27 to 9.51 mW (+1.05 mW). Below the SRAM capture and
write data gates, whose enables change every other cycle in a line (30,752
edges in the run at each capture gate), it adds 2.30 mW. Below the four
``u_compositor.g_spine[N]`` gates it takes away 1.25 mW, because their enables
come from the tiles' outputs, to which the timer gives no activity (see below).
Each tile rises by less than 0.01 mW, because its pipeline enables change only
at the ends of a line (24 edges in the run).

The timer never reaches the outputs of the SRAMs and the tiles from its roots,
so the 1,024 ``A_DOUT`` pins, the 240 tile outputs and the pins behind them
(1,183 capture register inputs, 118 buffers and delay gates on the tiles'
output nets, 236 antenna diodes and the enables of the four
``u_compositor.g_spine[N]`` gates) get no activity although the SAIF holds
one. Their nets switch 0.14 mW by the SAIF and their extracted capacitance
(0.08 mW on the tile outputs), which the figures below leave out, as they leave
out the input power of those loads.

Power by group
~~~~~~~~~~~~~~

Power at the typical corner in mW, each tile on its own activity, gated nets
as simulated (``make power-groups``, runs boxfish_dof-r12 and dof_tile-r12):

===========================  ======  ========  ========  ========  ========  ======
group                        top     u_tile_0  u_tile_1  u_tile_2  u_tile_3  block
===========================  ======  ========  ========  ========  ========  ======
clock tree above the gates   10.89   2.08      2.08      2.08      2.08      19.23
clock gates                  0.30    0.13      0.13      0.13      0.13      0.83
clock tree below the gates   13.71   10.29     10.29     10.29     10.29     54.89
registers on the free clock  0.89    0.04      0.04      0.04      0.04      1.04
registers behind a gate      9.27    8.06      7.68      8.03      8.09      41.14
combinational                4.45    1.89      0.66      1.48      1.63      10.11
line buffer SRAMs            52.06                                           52.06
total                        91.56   22.51     20.89     22.06     22.27     179.28
===========================  ======  ========  ========  ========  ========  ======

The top's own clock network, the tiles apart, takes 24.90 mW: 10.89 mW in the
644 cells above its 89 gates, 0.30 mW in the gates and 13.71 mW below them.
About two thirds of each part is the buffers' internal power (7.16 and
9.37 mW) and the rest the switching of the clock nets (3.73 and 4.34 mW). Its
registers take another 10.16 mW, 9.36 mW of it their internal power. The tiles'
clock networks take 12.51 mW each and 50.05 mW together, so the clock
networks of the whole block take 74.95 mW, 42% of it.

The balancing cells are a large part of the top's tree. Counted by the step
that named them, the tree builder's delay buffers (``delaybuf``, 235 cells)
take 4.81 mW, the tree stage's pads (``clock_pad``, 199 cells) 0.80 mW and the
repair stage's delays (``clock_delay``, 96 cells) 0.15 mW, 5.76 mW together.
The builder's 262 dummy loads take 0.25 mW, and 28 cells (8 delay gates and 20
buffers) sit in pad chains that end in a dummy load and drive no clock pin,
0.12 mW.

Sign-off of run boxfish_dof-r12 gives 181.9 mW for the same workload. The
groups compare as follows, in mW:

=======================  ===========================  ==========================  ==========
group                    sign-off, boxfish_dof-r12    this baseline               difference
=======================  ===========================  ==========================  ==========
clock                    24.89                        24.90                       0.00
sequential               10.40                        10.16                       -0.24
combinational            4.50                         4.45                        -0.05
macro                    142.10                       139.78 (SRAMs 52.06,        -2.32
                                                      tiles 87.72)
total                    181.89                       179.28                      -2.61
=======================  ===========================  ==========================  ==========

Most of the difference lies in the tiles. Sign-off counts a hardened block at
its own run's power (``signoff help layout``), which is dof_tile-r12's
22.50 mW, taken on the activity of ``u_tile_0``, four times. This baseline
gives ``u_tile_0`` 22.51 mW with the same clock (12.51 mW), register (8.10 mW)
and combinational (1.89 mW) figures as that run, but each tile on its own layer
differs. Layer 1 of the workload is a plane without slope, so its depth and
radius stay the same across a field, and tile 1 takes 1.62 mW less, 1.23 mW of
it in its logic. The four
tiles add up to 87.72 mW against 90.02 mW. The SRAMs agree within 0.02 mW.
The top's registers are 0.24 mW and its logic 0.05 mW below sign-off. The
cause was not established. It is of the size of the input power of the 1,183
capture registers behind the SRAM outputs, which this figure leaves at zero
(section *Activity*), but that was not measured, and sign-off's own method was
not examined.

Clock tree inventory
~~~~~~~~~~~~~~~~~~~~

``scripts/clock_inventory.tcl`` walks each routed tree from ``clk_core``
through buffers, inverters, delay gates and clock gates to the register, SRAM
and tile clock pins, and fails on a load of any other kind. Balancing cells are
the delay gates and the buffers that the tree builder, the tree stage and the
repair stage add for delay (``delaybuf``, ``clock_pad``, ``clock_delay``).
Run boxfish_dof-r12 and dof_tile-r12, ``make clock-inventory``:

=======================================  ==============  ===============
item                                     dof_tile        boxfish_dof
=======================================  ==============  ===============
clock cells                              1,489           2,926
``sg13g2_buf_16`` buffers                1,149           2,240
``sg13g2_buf_8`` buffers                 15              24
``sg13g2_buf_4`` buffers                                 185
``sg13g2_buf_2`` buffers                                 118
``sg13g2_dlygate4sd3_1`` delay gates                     8
``sg13g2_slgcp_1`` clock gates           42              89
dummy loads (of them inverters)          283 (248)       262 (245)
cells above the gates                    108             644
cells that drive no clock pin            0               28
register clock pins                      3,934           5,347
levels to a register (min, mean, max)    14, 15.9, 20    41, 45.8, 54
levels to an SRAM or tile pin                            24, 39.4, 45
balancing cells on a path                0, 4.2, 16      4, 20.5, 34
clock pins behind a balancing cell       2,769           5,367 (all)
clock wire on Metal2                     44.8 mm         101.7 mm
clock wire on Metal3                     63.8 mm         188.6 mm
clock wire on Metal4                     11.9 mm         16.8 mm
clock wire on Metal5                                     20.1 mm
leaf nets (of them ``buf_16``)           731 (731)       1,258 (1,191)
clock pins on a leaf net (mean, max)     5.4, 8          4.4, 8
leaf wire (mean, max)                    95, 1,275 um    111, 1,163 um
=======================================  ==============  ===============

Every clock pin of the top lies behind 4 to 34 balancing cells. The top has no
delay gate in a working clock path: its 8 delay gates stand in the dead pad
chains above, and its balancing is done by buffers.

Latency
~~~~~~~

The branch latencies are those of the project's clock report
(``make clock-report``, run boxfish_dof-r12), nominal, from the rising edge at
the pin:

==============================  ==========================  ==========================
branch                          slow (min, mean, max, ns)   fast (min, mean, max, ns)
==============================  ==========================  ==========================
layer 0, gated (1,015)          6.14, 6.37, 6.66            2.68, 2.77, 2.96
layer 0, free (28)              6.64, 6.71, 6.80            2.87, 2.92, 2.94
layer 1, gated (1,003)          6.23, 6.59, 7.20            2.71, 2.89, 3.21
layer 1, free (23)              6.67, 6.76, 6.83            2.88, 2.93, 2.98
layer 2, gated (1,003)          6.47, 6.69, 6.89            2.83, 2.93, 3.02
layer 2, free (25)              6.71, 6.83, 6.96            2.92, 2.96, 3.01
layer 3, gated (1,003)          6.31, 6.56, 6.76            2.76, 2.86, 2.93
layer 3, free (22)              6.61, 6.71, 6.80            2.87, 2.90, 2.93
east region, gated (1,078)      6.32, 6.58, 6.96            2.77, 2.89, 3.05
east region, free (11)          6.45, 6.59, 6.82            2.84, 2.88, 2.94
spine, gated (35)               6.38, 6.64, 7.06            2.77, 2.92, 3.15
spine, free (101)               6.56, 6.71, 6.93            2.85, 2.92, 3.00
all top registers (5,347)       6.14, 6.56, 7.20            2.68, 2.87, 3.21
SRAM clock pins (16)            5.61, 6.05, 6.50            2.46, 2.66, 2.91
tile clock pins (4)             4.06, 4.47, 4.75            1.81, 1.96, 2.11
tile registers, from the pin    2.08, 2.29, 2.41            0.90, 0.99, 1.05
==============================  ==========================  ==========================

Inside the tile the clock report gives the 11 free registers at 2.36 to
2.39 ns and the gated ones at 2.08 to 2.41 ns. The inventory adds the latency
of each gated group. Its means lie from 2.22 ns (``u_position.u_gate_row``) to
2.40 ns (``u_normalize_c.u_gate_n2``) at the slow corner and from 0.96 to
1.04 ns at the fast corner. The largest group, ``u_window.u_gate`` with 1,165
registers, spreads from 2.12 to 2.35 ns. Each group's figures are in
``build/clock_baseline/inventory.rpt``.

Clock gates
~~~~~~~~~~~

The enable duty is the share of the workload's time with the gate's enable
high, and the pulses are the gated clock's edges over the clock's, both from
the SAIF of ``make power-groups`` (runs boxfish_dof-r12 and dof_tile-r12). They agree to 0.001 at every gate. Gates of one kind are summed in
the table, sorted by the power below them (gated tree and registers), as a share
of the top's own 39.50 mW without the SRAMs:

==============================================  =====  =========  ======  =====  =======
top gates                                       gates  registers  duty    mW     share
==============================================  =====  =========  ======  =====  =======
``u_compositor`` stages (sort, over 1 to 3)     8      824        0.493   5.62   14.2%
``g_layer[N].u_bank.g_slot[N].u_gate_capture``  16     960        0.329   4.21   10.7%
``g_layer[N].u_stack.u_gate_stage_2``           4      632        0.494   3.76   9.5%
``g_layer[N].u_stack.u_gate_stage_3``           4      632        0.494   3.41   8.6%
``u_compositor.g_spine[N].u_gate_spine``        4      222        0.493   1.29   3.3%
``g_layer[N].u_stack.u_gate_stage_1``           4      164        0.494   1.20   3.0%
``g_layer[N].u_bank.u_gate_wdata``              4      240        0.247   1.03   2.6%
``g_layer[N].u_skid.u_gate_head``               4      132        0.494   0.91   2.3%
``g_layer[N].u_bank.u_gate_pixel``              4      120        0.493   0.70   1.8%
``g_layer[N].u_bank.u_gate_addr``               4      40         0.971   0.44   1.1%
``u_decoder`` staging, pending, geometry, cfg   27     996        <0.001  0.27   0.7%
``g_layer[N].u_skid.u_gate_spare``              4      132        <0.001  0.19   0.5%
``u_output.u_gate_pixel``                       1      32         0.493   0.17   0.4%
``u_sequencer.u_gate_column``                   1      11         0.494   0.07   0.2%
==============================================  =====  =========  ======  =====  =======

The 89 gates clock 5,137 of the top's 5,347 registers and take 23.27 mW below
them. The pixel pipeline's gates are open 49.3% of the time, the time the
workload has pixels in flight. The SRAM capture gates open on a read (32.9%),
the write data gates on every other pixel of a write (24.7%), and the address
gates in nearly every cycle (97.1%). The decoder's and the skid buffers' spare
gates open only for configuration words, less than once in a thousand cycles.

Every tile gate that carries pixels is open 49.3 or 49.4% of the time in each
of the four tiles, and the configuration gates and ``u_position.u_gate_row``
less than once in a thousand cycles. Summed over the four tiles, in mW and as a
share of their 87.72 mW:

=======================================  =====  =========  =========  ======  =======
tile gates                               gates  registers  duty       mW      share
=======================================  =====  =========  =========  ======  =======
``u_window.u_gate``                      1      1,165      0.494      21.69   24.7%
``u_gather_y``, ``_c``, ``_k`` (g1-g3)   9      649        0.493      12.71   14.5%
``u_entry.u_gate_a``, ``u_gate_b``       2      410        0.494      8.93    10.2%
``u_miss`` history, a, b                 3      351        0.494      7.91    9.0%
``u_position.u_gate_in``, ``u_gate_b``   2      231        0.494      5.92    6.7%
``u_normalize_y``, ``_c``, ``_k``        6      259        0.493      5.04    5.7%
``u_gate_col``                           1      158        0.494      4.07    4.6%
``g_flags[N]``, ``u_gate_out``           6      187        0.493      3.86    4.4%
``u_reciprocal`` (g1-g3)                 3      172        0.493      3.37    3.8%
configuration and ``u_gate_row``         9      341        <0.001     0.09    0.1%
=======================================  =====  =========  =========  ======  =======

The tile
~~~~~~~~

The tile's tree shows a cause for change in its sizes and its balancing,
though not in its gating (``make power-groups`` and ``make clock-inventory``,
run dof_tile-r12).

* Every buffer of the tree but 15 is an ``sg13g2_buf_16``, the largest of the
  builder's list. The 731 leaf buffers drive 5.4 registers each on 95 um of
  wire on average. The tree below the gates takes 10.29 mW a tile, more than
  the 7.7 to 8.1 mW of the registers it clocks, and 70% of it is the buffers'
  own internal power.
* The tree is deep for 3,934 registers: 14 to 20 levels, 15.9 on average. The
  42 gates sit at levels 6 to 16, because the builder balances the small gated
  groups against ``u_window.u_gate`` (level 6) with 74 delay buffers
  (``buf_16``), up to 16 on one path. All 74 stand above the gates, so they run
  in every cycle. They take 1.38 mW of the 2.08 mW above the gates in each
  tile.
* The 283 dummy loads take 0.25 mW a tile. One leaf net runs 1,275 um, but the
  leaf wires average 95 um, and long leaf wires are not a cause here.

A tree built with smaller leaf buffers and without the delay buffers above the
gates would address the first two, and together they take about 11.7 of the
tile's 12.51 mW of clock power. The tile's 42 gates and its RTL stay as they
are.

Target for the tile's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

Set before the tile's tree was changed, against runs dof_tile-r12 and
dof_tile-r14 (the release 1.1 run, which wrote r12's databases again):

=================================================  ====================  ======================
item                                               dof_tile-r12, r14     target
=================================================  ====================  ======================
tile clock network on the workload, typical        12.51 mW              at most 10.0 mW (80%)
(``make power-groups``, ``u_tile_0``, gated nets
as simulated)
``sg13g2_buf_16`` in the tree                      1,149                 none
delay gates in the tree                            none                  none
mean register arrival after the pin, slow          2.29 ns               2.14 to 2.44 ns
register spread, slow (clock report)               0.33 ns               at most 0.5 ns
setup, hold at sign-off                            +0.147, +0.028 ns     no thinner
=================================================  ====================  ======================

The mean is held within 0.15 ns of release 1.1's so that the top's budget for
the tile pins stays as designed; the top's tree takes the tile's insertion
from its Liberty view in any case. The spread target is the top's.

Checks that fail
~~~~~~~~~~~~~~~~

Each script was run once by hand on a bad input, with the settings of its make
target otherwise, and failed:

* ``scripts/workload_saif.py`` with a netlist path that does not exist:
  ``workload saif: FAIL missing input build/boxfish_dof/no_such_netlist.v``.
* ``scripts/power_groups.tcl`` on ``u_tile_0`` with a SAIF written without the
  names that begin with an underscore (the first simulation, before
  ``--trace-underscore``): ``FAIL 24.59% of the pins annotated, under
  95.00%``.
* ``scripts/clock_inventory.tcl`` on the top with the tile's SPEF:
  ``FAIL 35522 loaded drivers without parasitics, 561 in part``.
* ``make power-groups`` on a copy of the SAIF whose input list gives
  ``dof_tile.v`` another checksum: ``build/dof_tile/dof_tile.v: FAILED`` and
  ``power-groups: ... workload.saif was written from other inputs, remove it``.
* ``scripts/clock_baseline_table.py`` on a copy of the tile's inventory report
  with one line extended: ``FAIL ... inventory.dof_tile.slow.rpt line 6 is not
  understood: figure register_levels_min 14 extra``.

The first simulation's SAIF also held the bench's scoreboard package as a
second top scope, which the timer's reader refused (``STA-0169``), so the
script now keeps the bench's own scope alone.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

* Power at the slow and fast corners, in the shift mode, and glitch power.
* The activity behind the SRAM and tile outputs, which the timer leaves at
  zero (0.14 mW of switching by the SAIF, the loads' input power not
  estimated).
* The saving of any change to the trees or the gating. No tree was rebuilt.
* Clock slew at the clock pins, which sign-off judges.
* The latency below each gate is nominal, without the constraints' derates, as
  in the project's clock report.
* Sign-off's power check itself, whose figures are only compared here.

The designed distribution
-------------------------

On the main line after release 1.1 the top's clock is a designed
distribution. A root buffer at the west-edge pin
``clk_core`` drives a trunk of ``sg13g2_buf_16`` lines along the spine, routed
on Metal5 and Metal4 under the rule ``clock_trunk`` (twice the width and twice
the spacing on both layers). One line runs to each column's strip and splits
there. From the strip one line runs to the tap of each band of the column that
holds clock sinks, and two more run to the column's line buffer macros. Four
lines run from the root to the tiles' clock pins, and one line from the fan
buffer to the east region's tap. Below each tap the tree builder makes a local
tree on that tap's sinks alone. No delay gate sits in any clock path. The tree
stage (``flow/common/cts.tcl`` with ``flow/boxfish_dof/clock_macros.tcl`` and
``clock_balance.tcl``) builds all of it.

.. image:: boxfish_dof_clock_tree.png
   :width: 700

The clock distribution of attempt a19 at the tree stage, west to the left. The
trunk's lines are red, the line buffer macros' lines blue, the local trees
green, the clock gates yellow and the buffers ahead of early heads orange.
The tiles are the four outlines along the north edge and the banks the
outlines below the spine. The picture was made by
``flow/boxfish_dof/clock_picture.tcl`` and ``clock_picture.py`` (section
*Running the stage alone*).

Design
------

A column's clock sinks lie in five bands. The bank's macros block Metal1 to
Metal4, so a clock net reaches a pin channel only through the strip west of
the bank. Each band therefore has a tap of its own, and its line carries the
clock to the band's centre on the trunk's buffers:

=========  ===========================================  =====================================
band       sinks                                        line from the strip
=========  ===========================================  =====================================
spine      above the top of the bank                    along the spine to the band's centre
strip      west of the bank                             down the strip to the band's height
side       east of the bank, under the tile's outputs   along the spine, then down
upper      the pin channel between slots 2 and 3        down the strip, then into the channel
lower      the pin channel between slots 0 and 1        down the strip, then into the channel
=========  ===========================================  =====================================

The east region has one tap on the spine. In attempt a19 the stage built 18
taps. Their sinks are the 89 clock gates and the 210 registers without a gate:

===========  ======================  ======  ====  ======  =====  =====
column       spine                   strip   side  upper   lower  sinks
===========  ======================  ======  ====  ======  =====  =====
0            3                       22      1     2       2      30
1            6                       137     none  4       2      149
2            9                       61      none  2       2      74
3            1                       29      none  5       2      37
east region  9                                                    9
===========  ======================  ======  ====  ======  =====  =====

Each tap's local tree is built by ``clock_tree_synthesis`` with the tap as the
clock, so that the builder's latency balancing covers the gated branches and
the free registers of that tap. With the taps given by ``-clk_nets`` the
builder builds no tree behind a clock gate that is not also listed, and with
the gates listed it leaves them unbalanced against the free registers
(attempt p1 below). The builder's own balancing works on its own estimate and
left the heads of one tap up to 0.43 ns apart, so the stage then delays every
head of a tap (a clock gate, or the highest buffer with no gate below it) to
the tap's latest head with ``sg13g2_buf_4`` buffers at its input. The local
trees are buffered every 200 um, because at 100 um they took 0.4 ns longer.
Before the heads are balanced, every local net whose registers see more than
80 ps at the slow corner on the placement estimate drives them in groups of
100 um, each from a ``sg13g2_buf_8`` of its own, the group beside the net's
driver too, so that every register of the net keeps the same number of stages.
Some gates' registers spread over 1.8 mm, and the routed nets there ran up to
1.7 times slower than estimated.

Each line is then tuned to its due time. The registers' mean arrival is set
by the latest of every tap and every tile pin plus the tile's insertion, each
with its line at its shortest. Every tap is due at that mean, every tile pin
2.088 ns before it (the tile's ``max_clock_tree_path`` of ``clk_core`` from its
slow Liberty view) and every line buffer macro 0.7 ns before it. A line takes a
buffer more or less for every 0.1 ns that it is early or late, and is then
lengthened or shortened at its count. A line longer than its span runs east
past its end and turns back.

The trunk's buffers stand 175 to 1,050 um apart, with 700 um as the nominal
step. Every clock net, the local trees included, is held to Metal4 and Metal5
by ``set_routing_layers -clock`` and is estimated on those layers by
``set_wire_rc -clock`` (``flow/boxfish_dof/layers.tcl``). The builder's own
wide rule is taken off the local trees as before.

The line buffer macros are fed from the column's strip, so they share the
clock path of their capture registers up to that point. Their clock leads the
mean register arrival by 0.7 ns at the slow corner. That lead covers the
macros' hold time on ``A_DIN`` and ``A_ADDR`` (up to 1.05 ns at the slow corner)
together with the capture registers' own clock-to-output, and the hold repair
of the stage adds the rest.

The repair stage after routing keeps the tree as built. ``eco_clock_edits``
(set to 0 in the top's session) turns off its clock step, which moved late
branches, delayed early ones and split far sinks. The tile has no repair stage
and does not set it.

The installed global router offers no clock-first pass and no order or layer
range for a single net: ``global_route`` has no such option, and its log shows
no such step (``Found 2550 clock nets`` in run boxfish_dof-r12). It takes the
clock nets' layer range from ``set_routing_layers -clock`` and routes them
together with every other net. The trunk's nets carry the rule
``clock_trunk``, but whether the global router charges its width and spacing
was not checked.

Latency budget
--------------

The budget was set before the first attempt from the plan's trunk speed of
0.3 ns per mm, a root of 0.1 ns and the tile's insertion of 2.088 ns, with the
mean register arrival at 4.0 ns. Reach is the distance from the pin along the
spine.

==================  =======  ======  ========================  ==============================  =========
branch              reach    root    trunk                     below the trunk                 arrival
==================  =======  ======  ========================  ==============================  =========
column 0            0.1 mm   0.10    0.03                      up to 3.87 for the local trees  4.00
column 1            1.4 mm   0.10    0.42                      up to 3.48                      4.00
column 2            2.7 mm   0.10    0.81                      up to 3.09                      4.00
column 3            4.0 mm   0.10    1.21                      up to 2.69                      4.00
east region         5.3 mm   0.10    1.58                      up to 2.32                      4.00
tile 3 pin          4.6 mm   0.10    1.39                      2.09 tile insertion             3.58
==================  =======  ======  ========================  ==============================  =========

Tile 3's pin is the farthest that must lead the registers, so it sets the
least mean that the trunk allows, 3.58 ns on the plan's figures. The stage
built the following (attempt a19, slow corner, without derates, in ns), with
the time at which each column's strip is reached. The root and the fan take
about 0.3 ns. Each tap's line is longer than its span, to bring the tap to the
mean.

==============  ==========  ==================  ==================  =========================
branch          strip       tap (line's end)    local tree          registers, mean of taps
==============  ==========  ==================  ==================  =========================
column 0        0.50        1.88 to 2.88        0.46 to 1.36        3.24 to 3.35
column 1        0.70        1.74 to 2.44        0.82 to 1.50        3.24 to 3.27
column 2        0.99        2.03 to 2.44        0.82 to 1.23        3.26 to 3.32
column 3        1.27        1.82 to 2.49        0.77 to 1.41        3.23 to 3.29
east region                 2.25                1.03                3.28
tile pins                   1.16 to 1.21        2.09 tile           3.25 to 3.29
==============  ==========  ==================  ==================  =========================

Tile 3's line at its shortest reached the pin at 1.166 ns, so the trunk runs
at about 0.25 ns per mm with the root, and the registers were due at 3.255 ns
(3.268 ns built) instead of the 3.58 ns of the budget. The local trees take 0.5 to 1.5 ns below their
taps against the 2.3 to 3.9 ns that the budget left.

Results
-------

The figures of the tree stage come from the project's clock report
(``scripts/clock_report.tcl``, called as ``flow/common/layout_checks.mk`` calls
it) on the stage's database, with a SPEF written by ``estimate_parasitics
-placement -spef_file`` in a session of the top's own settings. Those of the
global route come from the same report on the stage's database, with a SPEF
written by ``estimate_parasitics -global_routing -spef_file``. Both estimates
give one set of parasitics for every corner, and the report drops the
constraints' derates. The port register skew is measured in a session that
reads the functional constraints with their derates and takes each register's
arrival midway between early and late, against the mean of every register, as
sign-off does. On run boxfish_dof-r12's final database with sign-off's
parasitics that session gives sign-off's own figures, 0.427, 0.260 and
0.168 ns at the slow, typical and fast corners, on the same register.

=====================================  ===================  ==============  ==============  =================
item                                   run boxfish_dof-r12  a19, tree       a19, global     target
                                                            stage           route
=====================================  ===================  ==============  ==============  =================
mean register insertion, slow          6.56 ns              3.268 ns        3.272 ns        at most 4.0 ns
delay gates in clock paths             chains               none            none            none
register spread, slow                  1.06 ns              0.450 ns        0.428 ns        at most 0.5 ns
register spread, fast                  0.53 ns              0.253 ns        0.269 ns        at most 0.5 ns
port register skew, slow               0.427 ns             0.164 ns        0.129 ns        at most 0.3 ns
port register skew, typical            0.260 ns             0.119 ns        0.080 ns        at most 0.3 ns
port register skew, fast               0.168 ns             0.104 ns        0.066 ns        at most 0.3 ns
tiles against the mean, slow           -0.21 to +0.48 ns    +0.18 to +0.22  +0.11 to +0.22  within 0.25 ns
tiles against the mean, fast           -0.07 to +0.23 ns    +0.03 to +0.08  +0.02 to +0.04
line buffer macros, slow               5.61 to 6.50 ns      2.56 to 2.63    2.52 to 2.60
register clock pin slew, typical       105 ps               70 ps           90 ps           at most 150 ps
clock branches moved after routing     many                 none            none            none
global route overflow                  0                                    0               none
setup, hold (flow's own figures)       -0.009, -0.061 ns    +0.113, -0.020  -0.001, +0.051
cells (flow's own figures)             34,221 and 35,719    33,515          34,716
=====================================  ===================  ==============  ==============  =================

The r12 column is the routed, signed-off database (the clock report of run
boxfish_dof-r12 and sign-off), except setup and hold, which are those of its
global route stage, and cells, which are those of its tree and global route
stages. The slew of the new tree is the worst at any register clock pin at
the typical corner on the same estimates; every other clock pin of the tree
stays within 130 ps at the tree stage, and at global route the inputs of the
group buffers behind three of the packet decoder's staging gates read up to
266 ps. The tiles' offsets are the clock report's: each tile's
pin arrival plus the tile's mean insertion in its own clock report (2.287 ns at
the slow corner), against the top's mean. That insertion is taken with the
``sg13g2_buf_2`` that drives ``clk_core`` in the tile's own constraints. Driven
by a ``sg13g2_buf_16``, as in the top, the tile's registers arrive 2.013 ns
after its pin on average (the tile's final database, slow corner, without
derates), so the true offsets are about 0.27 ns lower than the table's, and the
tile pins, fed 2.088 ns ahead from the Liberty view, sit between the two.

Attempts
--------

The attempts ran the tree stage on run boxfish_dof-r12's placed database in
folders of their own under ``build/boxfish_dof/exp/`` on four threads, with
the environment that ``boxfish_dof.mk`` gives a stage. The figures are at the
slow corner without derates unless a corner is named.

*p1, probes.* Five taps on ``clk_core`` with the column sinks moved to them.
With the taps and the 89 gate nets in ``-clk_nets`` the builder balanced
nothing (``inserted 0 delay buffers`` for each tap) and the free registers ran
up to 0.7 ns ahead of the gated ones. With the taps alone it built no tree
behind any gate (registers up to 8.9 ns). With ``-skip_nets`` on the pin's net
it built nothing below it. With each tap made a clock of its own for the
builder's run, it balanced each tap's gates and free registers::

    [INFO CTS-0033] Balancing latency for clock tap_0_clock
    [INFO CTS-0036]  inserted 40 delay buffers

*a1.* Root, two fan buffers and a line of 400 um steps to each column's tap,
all lines as long as the east one, taps as clocks. The registers came at
4.62 to 5.30 ns, mean 4.86 ns. The local trees took 1.1 to 2.4 ns, a line's
stage 0.16 ns, and the tile lines reached the pins at 2.3 ns, so tile 3 alone
held the mean above 4.4 ns.

*a2, a3.* Steps of 700 um, lines from their shortest, tile lines from the
root; a3 with the local trees buffered every 200 um, which took 0.4 ns off
them. A trunk stage of 750 um still took 0.30 ns, because the placement
estimate takes every clock net at the kit's average clock wire, 3.6 times the
resistance of Metal5.

*a4 to a6.* The trunk's nets were estimated on Metal5 and Metal4. Read alone,
a parasitics file of the trunk dropped every other net's estimate (a4, a5);
a6 wrote the whole estimate, replaced the trunk's nets and read it back. Tile
3's line fell to 1.25 ns and the mean to 3.41 ns, but the registers spread
0.89 ns: the heads of one tap lay up to 0.5 ns apart, and the line tuner
oscillated where a line changed its buffer count.

*a7, a8.* An estimate before the builder's run changed nothing in its
balancing, so the builder does not see the wires of the tree it builds.

*a9, a10 (a11 its commit, the same database).* The heads of each tap padded to
its latest with ``sg13g2_buf_4``, and the tuner reworked to change a line's
count first and its length after. Mean 3.575 ns, spread 0.39 ns slow and
0.36 ns fast, port register skew 0.116 and 0.117 ns, tiles +0.19 ns. Its global
route had no overflow and ended at +0.026 ns setup and -0.481 ns hold, but on
its estimate the registers spread 1.01 ns and the tiles came up to +0.48 ns.
The router had taken the trunk along the spine on Metal3::

    *D_NET clock_tile_line_3_5_clock 0.107312
    3 clock_tile_line_3_5_clock:3 clock_tile_line_3_5_clock:4 0.888935

that is 1.56 ohm per um on a stage of 570 um, against the 0.68 of Metal5 that
the lines were tuned for.

*a12, a13.* Every clock net held to Metal4 and Metal5 and estimated there, the
trunk's patched estimate dropped. Tree stage: mean 3.268 ns, spread 0.44 ns,
port register skew 0.106 and 0.163 ns. Global route: no overflow, setup
-0.180 ns, hold -0.325 ns, and on its estimate a spread of 0.63 ns slow and
0.56 ns fast with port register skew 0.305 and 0.333 ns. Every gate of columns
0, 2 and 3 had moved by the same amount as its own input (+0.25 to +0.49 ns
for column 2), so the routed wires above the gates were longer: the column
trees ran from the spine across the bank, which no clock layer can cross
north to south.

*a14.* A global route inside the tree stage, whose routed-minus-estimated
difference corrected each head and line before they were balanced and tuned
again. Its route was not that of the global route stage. The corrections
reached +0.64 ns, and the global route stage then read a spread of 1.03 ns
with a mean of 3.99 ns. It was dropped.

*a15, a16.* A tap for each band (section *Design*). Tree stage: mean
3.267 ns, spread 0.400 ns slow and 0.249 ns fast, port register skew 0.116 and
0.083 ns. Global route: no overflow, setup +0.027 ns, hold +0.040 ns, mean
3.276 ns, spread 0.392 ns slow and 0.284 ns fast, port register skew 0.070,
0.047 and 0.044 ns. The tree stage of a16, the commit of a15, wrote the same
database byte for byte. On the global route's estimate 49 clock pins on 12
local nets were over 150 ps at the typical corner (400 ps at worst, behind the
packet decoder's staging gates). The repair stage, whose clock step buffered
such sinks after routing in run r12 (116 pins over 150 ps at its global
route), no longer does so.

*a17.* Far groups of registers given a ``sg13g2_buf_8`` where the slow corner
read over 120 ps at the tree stage (32 buffers). At global route 10 pins on
4 nets were still over 150 ps (203 ps at worst).

*a18.* The same over 80 ps (93 buffers). At global route no register clock
pin was over 104 ps, but the tree stage spread 0.513 ns and the global route
left a port register skew of 0.271 ns: a skid register alone in its far group
sat behind one more buffer than its neighbours.

*a19.* Every group of a slow net driven, the one beside the driver too (99
buffers). Tree stage and global route as in the table of results. The tree
stage of a20, the commit of a19, wrote the same database byte for byte.

Running the stage alone
-----------------------

Run the tree stage on a placed database with the environment that
``boxfish_dof.mk`` gives a stage, writing to a folder of your own, for
example::

    mkdir -p build/boxfish_dof/exp/a19/reports
    PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 BUILD=build/boxfish_dof SDC=flow/sdc/boxfish_dof_func.sdc \
        TILE_LEF=build/dof_tile/dof_tile.lef TILE_LIB_SLOW=build/dof_tile/dof_tile_slow.lib \
        TILE_LIB_TYP=build/dof_tile/dof_tile_typ.lib TILE_LIB_FAST=build/dof_tile/dof_tile_fast.lib \
        DESIGN=boxfish_dof FLOW_LEVEL=flow/boxfish_dof REPORTS=build/boxfish_dof/exp/a19/reports \
        SCAN_CHAINS=4 SCAN_SPLIT=y SCAN_STRIPE_PITCH=60 FLOW_COMMON=flow/common PDK_ROOT=$PDK_ROOT \
        STAGE_INPUT=build/boxfish_dof/8_detail_place.odb STAGE_OUTPUT=build/boxfish_dof/exp/a19/9_cts.odb \
        openroad -no_init -no_splash -threads 4 -exit flow/common/cts.tcl

The stage prints each tap, the heads of the local trees before and after
padding, and each line's buffers, length, due time and arrival. The picture
above comes from::

    STAGE_INPUT=build/boxfish_dof/exp/a19/9_cts.odb PICTURE=build/boxfish_dof/exp/a19/clock_tree.png \
        openroad -no_init -no_splash -exit flow/boxfish_dof/clock_picture.tcl
    PICTURE=build/boxfish_dof/exp/a19/clock_tree.png klayout -zz -r flow/boxfish_dof/clock_picture.py

and was copied to ``runs/boxfish_dof_clock_tree.png``.

First full run
--------------

``make build/boxfish_dof/boxfish_dof.gds`` at the flow's thread counts (4, and
8 from the tree stage on) ran on a copy of run boxfish_dof-r12's build with
the tree of attempt a19. The tile's tree stage wrote r12's database again,
byte for byte. The top's tree stage and global route gave a19's figures again
(global route: no overflow, setup -0.001 ns, hold +0.051 ns). Detailed route
left no violation, and the antenna stage cleared its 77 nets in three rounds.
The repair stage began at better setup and worse hold than release 1.1's run
(r14 began at -0.514 ns and -0.123 ns)::

    eco: before: setup -0.102 ns (TNS -0.45 ns) at slow_1p08V_125C, hold -0.166 ns (TNS -3.59 ns) at fast_1p32V_m40C

It stopped in the incremental global route of its first round, after adding
805 cells::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_line_0_upper_16_clock
    [ERROR GRT-0183] Net drive_187_out: heap underflow during 3D maze routing.

The router dropped the trunk rule of one clock net to relieve congestion and
then failed on a data net beside it. The sign-off command's notes on tool
traps (``signoff help closing``) report the same error on a clock net during
repair in another kit, and that it went away once the tree's non-default rules
were taken off. That was not tried here. The repair stage, the final
database, the GDS and sign-off of the new tree have not run.

What was run and what was not
-----------------------------

The tree stage and the global route stage were run for each attempt named
above on four threads; the global route for a11, a13, a14, a15, a17, a18 and
a19. Detailed
route, the antenna and repair stages, the final database, extraction and
sign-off were not run on the new tree, so the routed figures, power, clock
slew at the registers, DRC and the repair stage without its clock step are
not known. The typical corner was measured only for the port register skew
and the clock pin slew. With the old and the new ``flow/common/cts.tcl`` the tile's tree
stage wrote the same database byte for byte, on two threads each; the tile's
stages at their own thread count were not run. The specification, the
integration notes and the views still describe the tree of release 1.1.

Open points:

* The stage takes 2 minutes on four threads, of which the tuning of 30 lines
  is most. A few lines stay up to 0.07 ns from their due time, each already at
  its fewest buffers and shortest length.
* The group buffers behind three of the packet decoder's staging gates see up
  to 266 ps at their inputs at global route. No register clock pin is over
  90 ps, but a later stage may want those nets split once more.
* The 18 taps follow where placement put the clock gates. A gate placed far
  from its registers, such as the packet decoder's staging gates, still has a
  subtree across the column, which routed up to 0.2 ns longer than estimated.
* The trunk is estimated and routed on Metal4 and Metal5 but its rule's width
  is not credited in the estimate, so routed lines will be faster than tuned.
  At global route the tiles moved 0.01 to 0.07 ns early against the taps.
* The local trees' nets on Metal4 and Metal5 leave Metal2 and Metal3 to the
  signals. Their pin access from Metal1 is left to the detailed router, which
  has not been run on them.
