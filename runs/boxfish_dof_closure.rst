Top closure
===========

The top of run boxfish_dof-r1 failed sign-off on setup (-4.748 ns), hold
(-0.352 ns), 881 slew and 276 capacitance pins over their limits, a port
register skew of 1.105 ns and 55 antenna nets, and its final stage had been
run by hand. The classes were worked in the order below, each at its cause,
on development runs in their own build folders with the views of the signed-off
tile (dof_tile-r3). Every figure of this record comes from the flow's own
sessions unless a sign-off run is named. The flow's figures are taken with
``scan_en`` free, at the slow corner for setup and the fast corner for hold,
and count pins, not nets.

Clock-gate enables
------------------

r1's worst paths ran from the skid head registers to the packet decoder's
staging clock gates::

    Startpoint: g_layer[0].u_skid.head_q[0]$_DFF_PN0_
    Endpoint: u_decoder.g_layer[0].g_staged[0].u_gate_staged.u_icg
         3.6851    0.2153    0.4767    8.5734 ^ _15992_/Y (sg13g2_nor2_2)
       501.2848    6.4811    4.8361   17.6098 ^ _32196_/Y (sg13g2_nor4_2)
                                     -4.7482   slack (VIOLATED)

The enable was decoded from the head in the gate's own cycle, and its last
gate drove 501 fF to the clock gate at a slew of 6.5 ns. The gate sat at
4.39 ns in the tree against 5.45 ns at the head register. The skid buffer now
gives its next head, and the decoder registers every staging, width and
commit enable one cycle ahead from it, so the word is still written in the
cycle in which it is taken (design review finding 12). The enable registers
that feed only a gate are moved beside it before legalization (23 of them).
After that the decoder's gates are no longer among the failing endpoints. The
registered enables' own inputs (``lN_data`` and ``lN_valid`` through the next
head) became the worst paths at the clock tree stage, at +0.010 ns before
routing.

Clock tree
----------

The tree builder put the 89 clock gates and the four tile clock pins on one
tree, clustered in groups of four up to 2.5 mm across, and the registers on a
second one, then balanced the two with 217 delay buffers. With the tree
estimated at placement, the top's registers spread over 2.02 ns, from 4.40 to
6.43 ns, and the gates from 4.40 to 5.90 ns. Neither level balancing (obsolete
in this version), obstruction awareness, more sink clustering levels nor a
smaller delay-buffer derate changed a figure.

The gates and tile pins are now clustered within 100 um, in groups of up to
eight, and a balancing pass follows the builder. It walks the tree from
``clk_core`` and puts a chain of delay cells in front of each branch, sized by
the time that every sink below it lacks to the latest register. A tile pin is
due the tile's insertion delay from its slow Liberty (2.06 ns) ahead of the
registers. The chains are ``sg13g2_dlygate4sd3_1`` steps of about 0.62 ns and
``sg13g2_buf_2`` steps of 0.13 ns, ended by a ``sg13g2_buf_4``. The delay gate
was chosen because it scales from the slow to the fast corner as the tree does
(0.47 against 0.44), where a buffer chain scales by 0.55.

==========================  ==============================  ===============================
clock tree stage            before balancing                after balancing
==========================  ==============================  ===============================
registers, slow, derated    6.330 to 7.541 ns               7.238 to 7.631 ns
branches delayed                                            173, by 268 cells
==========================  ==============================  ===============================

The routed figures per branch are in the clock report of the run of record
and in the specification's clocking section.

Global route
------------

The first route of the balanced tree ended with 8 overflowed edges (Metal2 1,
Metal3 3, Metal5 4), all at the two mouths of bank 0's upper pin channel
(x = 201.6 and 741.6 um, y = 1130 to 1217 um), each one track over::

    comment: capacity:25 usage:26 overflow:1
    bbox = (201.6000, 1144.8000) - (208.8000, 1152.0000) on Layer -

The channel carries every net between its two macros' pins and the strip on
Metal3 and Metal5 only. With Metal3 holding back 0.15 instead of 0.2 and Metal5
0.05 instead of 0.1, the same placement routed with no overflow, so the global
route now runs without ``-allow_congestion`` and fails on any overflow. Its
repair rounds then ran in about three minutes::

    route: round 1 starts at -0.784 ns
    route: round 2 starts at -0.388 ns

The clean run of commit fd4efb9 (run boxfish_dof-r6, section *Clean run
boxfish_dof-r6*) stopped at this stage on the same channel. Its clock tree
differed from r5's, and the global route ended with 19 edges over (Metal2 4,
Metal3 7, Metal4 1, Metal5 7) and ``GRT-0116``. Seven were in bank 0's upper
pin channel under the slot 3 line buffer, one or two tracks over at its west
mouth (x = 201.6 um) and at x = 799.2 um; eleven were edges without capacity
on the south-west corner of that macro, crossed by the layer 0 decoder's
clock net ``clknet_5_10_0_u_decoder.g_layer[0].pending_clk``, whose buffer
stood south of the channel (256.8, 1186.9 um) and whose four registers stood
300 um north in the strip. The channel's margin of one or two tracks was thus
spent again by a different placement. On that run's clock tree database, the
first global route reported no overflow on any layer with Metal3 holding back
0.10, and none with Metal2 at 0.30 as well. Metal3 now holds back 0.10
(commit b328285); Metal2 stays at 0.35, since it carries the cells' pin
access.

A later trial repaired slew and load to half their limits at the clock tree
stage. It filled the 20 um gaps between each bank's macro pairs with buffers,
and the global route overflowed on 940 edges there (Metal3 596, Metal2 208).
The margins were taken out again.

Slew, capacitance and long nets
-------------------------------

r1 had no repair of slew and load after placement: the clock tree stage
repaired timing only, and the global route skipped its rounds. The top now
repairs them after the tree and in every routed round. That was not enough.
On the detailed route the flow still counted 291 slew and 69 capacitance pins
over their limits at the slow corner, for example::

    _26453_/Y  sg13g2_o21ai_1 @ 378,1166 um  g_layer[0].u_stack.older[83]
        wire capacitance 0.298 pF estimated at global route, slew 4.50 ns
    _31965_/Y  sg13g2_o21ai_1  wire 0.152 pF estimated, 0.296 pF extracted

The stack's multiplexers sit in the upper pin channel beside the capture
registers and drive the stack registers in the spine. Their wires run round
the slot 3 macro through the strip, and the extracted wires of these nets
carry 1.6 to 1.9 times the capacitance of the estimates. At the fast corner
the line buffers' inputs have a limit of 0.38 ns, and the hold delay cells on
``A_DIN`` and ``A_ADDR`` drove the 1.5 mm of the bank at up to 0.72 ns.

``repair_design`` on the extracted wires found the nets (152 over their slew
limit) and fixed few of them. It models a net by its Steiner tree, straight
over a macro, and ``sg13g2_o21ai_1`` has no larger size. The repair stage
therefore puts a ``sg13g2_buf_8`` beside the driver of every net that the
extracted wires put over its limit at either corner, after the resizer's own
steps. On the development database:

=============================  ==========  ==========  ==========
figure (flow, slow corner)     before      round 1     round 2
=============================  ==========  ==========  ==========
slew pins over the limit       291         72          45
capacitance pins over          69          8           2
setup                          -0.656 ns   -0.184 ns   +0.093 ns
hold (fast corner)             -0.072 ns   +0.045 ns   +0.043 ns
=============================  ==========  ==========  ==========

Without the drivers, the first round left 230 slew pins and the second found
nothing more to change.

Hold
----

The hold buffers of the clock tree stage and of the routed rounds use a
margin of 0.06 ns, and the repair stage repairs hold at the fast corner with
0.05 ns without giving up setup (``-setup_margin 0``). With the balanced tree,
r1's misses between the skid buffers' differently gated branches and at
``scan_out[2]`` are gone: in boxfish_dof-r3 every hold item of sign-off passes,
in both modes at every corner.

Antennas and the stage run by hand
----------------------------------

r1's antenna stage stopped after its diodes::

    [ERROR DRT-1231] Pin g_layer\[2\].u_bank.g_slot\[3\].u_sram.u_macro/A_DIN[0] does not have access point

No new diode stood within 104 um of the pin, and its net was not among the 55
that the repair touched. The slot 3 macros' pin edge lies on a gcell line
(y = 1209.6 um = 168 x 7.2 um). An incremental detailed route splits the wire
at the window edge, and the window that holds only the wire's end finds no
access point of the pin inside itself. Before each detailed route of the
antenna and repair stages, the nets that reach a macro pin across a gcell
line are now routed again from their guides (about 1,380, all at the slot 3
macros, none in the tile). On r1's detailed route the stage then ended with 0
antenna nets and 0 routing violations in two rounds. Moving the slot 3 row off
the grid would save about four minutes a route, but it costs the spine a row
or the die a row, so it was not done.

Repair on the routed database
-----------------------------

The stage ``11_eco`` runs between the antenna stage and the final stage. It
extracts the database in a session of its own, because extraction takes the
router's minimum-area patches out of the wires it reads, and reads the SPEF at
every corner. Each round repairs slew, load and fanout, then setup and hold,
drives the nets still over their limits from a buffer beside their driver,
legalizes only new and resized cells (a resized capture register may move a
few sites and is fixed again), unroutes every net whose pins changed, routes
again with the antenna repair, and is judged on its own extraction. It stops
after two rounds, when a round meets every limit, or when a round gains
nothing, and writes the best round that routed with no violation and no net
over the antenna ratio: the one whose worse of setup and hold slack is best.
A far group whose loads are all buffer inputs gets no buffer of its own. The
clock network is held out of repair.

Clean run boxfish_dof-r3
------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
58e81b8, with ``build/`` an empty folder under ``/var/cache``, built the tile,
then the top on it, and ran sign-off at both levels. The tile (dof_tile-r4)
came out identical to dof_tile-r3 (the same final database, setup +0.147 ns,
hold +0.028 ns) and passed: ``SIGNOFF PASS dof_tile: 28 passed``. The top
failed on these items, against r1:

=======================  ==================================  ==================================
item                     boxfish_dof-r1                      boxfish_dof-r3
=======================  ==================================  ==================================
setup                    -4.748 ns, 129 endpoints            -0.430 ns, 18 endpoints
hold                     -0.352 ns, 213 endpoints            met in both modes
slew, slow corner        881 pins                            153 pins (line buffer inputs)
capacitance              276 pins                            29 pins
port register skew       1.105 ns                            0.551 ns (6 of 342 registers)
clock-pin slew, typical  405 ps, 28 pins                     219 ps, 5 pins
antenna                  55 nets                             0 (the check passes)
global route overflow    13 edges                            0
stage run by hand        final stage                         none
=======================  ==================================  ==================================

The repair stage of r3 judged itself on nominal extraction (its own figures
were +0.096 ns of setup and 148 pins over their limits at both corners), while
sign-off takes 1.12 times the capacitance at the slow corner. Its buffers
stood only beside drivers, which leaves the far end of the 1.3 mm write data
and address nets to the lower macro pair over the line buffers' input limit.
Both were changed for the next run.

Run boxfish_dof-r4
------------------

.. image:: boxfish_dof_r4_routed.png
   :width: 700

Metal1 to TopMetal2 of the routed top of boxfish_dof-r4, and the congestion
map of its global route, with no overflowed edge. Both pictures were made by
``make boxfish_dof-routed-picture`` in the run's build folder.

.. image:: boxfish_dof_r4_congestion.png
   :width: 700

The repair stage of commit 8ee0fc4 extracts each round at both corners as
sign-off does (``adjust_rc`` 1.12 and 0.88 on the nominal rules) and gives
every group of loads more than 300 um from its driver a ``sg13g2_buf_8`` of
its own. ``make -j2 signoff SIGNOFF_FLAGS=--record`` of that commit ran in a
copy of r3's clean build folder, where the content keys rebuilt the repair
stage and everything after it and left the rest. The stage's own figures, on
the scaled extraction:

=============================  ==========  ==========  ==========  ==========
figure (flow)                  before      round 1     round 2     round 3
=============================  ==========  ==========  ==========  ==========
slew pins, slow / fast         522 / 71    89 / 24     9 / 0       1 / 0
capacitance pins, slow         119         17          2           0
setup                          -1.428 ns   -0.087 ns   +0.016 ns   +0.015 ns
hold (fast corner)             -0.040 ns   -0.000 ns   -0.001 ns   +0.036 ns
=============================  ==========  ==========  ==========  ==========

Sign-off of r4 against r3:

=======================  ==================================  ==================================
item                     boxfish_dof-r3                      boxfish_dof-r4
=======================  ==================================  ==================================
setup                    -0.430 ns, 18 endpoints             +0.054 ns (func, slow corner)
hold                     +0.017 ns                           +0.036 ns (fast corner)
slew                     153 / 62 / 60 pins, slow/typ/fast   1 pin at the slow corner
capacitance              29 pins                             0
port register skew       0.551 ns                            0.625 ns (6 of 342 registers)
clock-pin slew, typical  219 ps, 5 pins                      225 ps, 2 pins
antenna, DRC, LVS        pass                                pass
=======================  ==================================  ==================================

The run ended ``SIGNOFF FAIL boxfish_dof (not signed off): 27 passed; failed:
slack; open: clocks, electrical``. Every setup and hold item passed; the slack
check failed only on the pending row that r3 had left for it. The top has
36,376 placed cells (21,060 logic), 58.5% of the core with the macros, a
clock latency of 6.42 ns and 181.4 mW on the workload.

The one slew pin is the input of a buffer that the last round put at a far
group of loads, with no round left to drive its own input. The clock items
are the tree's: the balancing pass works on placement estimates, and the
routed clock wires spread the top's registers from 0.39 ns to about 1.07 ns,
which puts the six layer 3 enable registers 0.625 ns after the mean. A
balancing pass on the routed clock wires, inside the repair stage, is the next
step for both.

Clock repair on the routed wires
--------------------------------

On the routed database of r4 the six layer 3 enable registers sat under
``clkbuf_leaf_39_clk_core_regs``, fed through the balancing pad
``clock_pad_23`` from a trunk net of 0.49 pF and six loads::

     6    0.486    0.142    0.138   16.065 ^ clkbuf_3_5_4_clk_core_regs/X (sg13g2_buf_16)
     1    0.019    0.075    0.509   16.573 ^ clock_pad_23/X (sg13g2_buf_4)
     6    0.031    0.035    0.120   16.693 ^ clkbuf_leaf_39_clk_core_regs/X (sg13g2_buf_16)

The pad was sized at placement for 0.15 ns and took 0.51 ns on the routed
wire. ``u_decoder.cfg_we`` and ``g_layer[2].u_stack.col_valid`` hung on a
repair buffer of the tree (``max_length19325``) 430 um above them and 925 um
apart, at 0.276 ns of clock slew at the slow corner. The one slew pin was the
input of a far-load buffer on the test mode net, which crosses the die
(4.5 mm, 1.0 pF), and whose five far-load buffers all hung on the one wire from
the driver.

Within a gated branch every leaf arrives within a few picoseconds of the
others, so moving single registers to nearby leaves gains nothing. The repair
stage therefore moves whole branches. In its first rounds it finds each
buffer or clock gate whose registers arrive on average more than a window
after the mean, none of them before it, and connects its input to an earlier
net up the buffers above it, within 300 um beyond its present wire and a
fanout of 8. The highest such branch moves first and nothing below it moves
in the same round. A clock net whose registers see more than 0.15 ns of slew
at the slow corner gets a ``sg13g2_buf_8`` at each group of registers more than
100 um from its driver. Far-load buffers of a data net are now chained, each
fed from the nearest buffer already placed, and the antenna repair repeats up
to six times a round.

Development run boxfish_dof-r5a ran that stage (commit e9a7fa8, a window of
0.35 ns, clock moves in the first two rounds) on the antenna database of r4 in
its own build folder, then the final stage and sign-off. The stage moved 13
branches in its first round and 2 in its second:

=============================  ==========  ==========  ==========  ==========  ==========
figure (flow)                  before      round 1     round 2     round 3     round 4
=============================  ==========  ==========  ==========  ==========  ==========
slew pins, slow / fast         522 / 71    69 / 15     8 / 2       4 / 2       0 / 0
capacitance pins, slow         119         17          2           0           0
setup                          -1.428 ns   -0.264 ns   -0.007 ns   +0.070 ns   +0.070 ns
hold (fast corner)             -0.040 ns   -0.045 ns   +0.035 ns   +0.035 ns   +0.035 ns
=============================  ==========  ==========  ==========  ==========  ==========

Its sign-off passed setup (+0.070 ns), hold (+0.035 ns), every slew,
capacitance and fanout item and the clock-pin slew (88 ps at the typical
corner). The port register skew fell from 0.625 to 0.514 ns, now on three
layer 3 skid registers (``head_valid``, ``in_ready``, ``spare_valid_q``) at
6.989 ns against the mean of 6.475 ns. Their trunk net had taken on a moved
branch, which delayed its own sinks, and the clock moves had stopped after the
second round. The fourth round left one net over the antenna ratio
(``A_DIN[30]`` of a line buffer, 284 against 200). The run's DRC session was
killed by the kernel for memory while other sign-off runs shared the machine,
and its tile had not been judged in that folder, so DRC, LVS and the levels
were not decided there. The stage of the next run therefore moves branches
in its first three of five rounds, at a window of 0.3 ns.

Clean run boxfish_dof-r5
------------------------

.. image:: boxfish_dof_r5_routed.png
   :width: 700

Metal1 to TopMetal2 of the routed top of boxfish_dof-r5, made by ``make
boxfish_dof-routed-picture`` in the run's build folder, with the congestion
map of its global route below.

.. image:: boxfish_dof_r5_congestion.png
   :width: 700

``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit 8e91e5a ran in a fresh
clone with an empty build folder under ``/var/cache`` and took 157 minutes,
the own checks included. The tile came out as before (dof_tile-r5, SIGNOFF
PASS). The top's clock tree stage did not repeat r3's database from the same
inputs at the same thread count: its figures at the stage were equal, but the
global route that followed differed (35,188 cells against 35,306), so r5 is a
new layout and not a copy of r5a. Its repair stage ran five rounds and moved
25, 7 and 1 clock branches in the first three:

=============================  ==========  ==========  ==========  ==========  ==========  ==========
figure (flow)                  before      round 1     round 2     round 3     round 4     round 5
=============================  ==========  ==========  ==========  ==========  ==========  ==========
slew pins, slow / fast         458 / 79    94 / 18     7 / 2       3 / 0       0 / 0       0 / 0
capacitance pins, slow         118         17          3           1           0           0
setup                          -1.947 ns   -0.493 ns   -0.013 ns   -0.023 ns   -0.009 ns   -0.016 ns
hold (fast corner)             -0.175 ns   -0.003 ns   -0.006 ns   +0.017 ns   +0.017 ns   +0.022 ns
=============================  ==========  ==========  ==========  ==========  ==========  ==========

The stage's last setup paths start at ``scan_en``, which sign-off holds, and
at the reset synchronizer. Sign-off of r5 ended ``SIGNOFF FAIL boxfish_dof
(not signed off): 29 passed; failed: clocks``:

=======================  ==================================  ==================================
item                     boxfish_dof-r4                      boxfish_dof-r5
=======================  ==================================  ==================================
setup                    +0.054 ns                           +0.049 ns (func, slow corner)
hold                     +0.036 ns                           +0.004 ns (fast corner)
slew, capacitance        1 slew pin                          0
port register skew       0.625 ns (6 of 342 registers)       0.596 ns (5 of 342 registers)
clock-pin slew, typical  225 ps, 2 pins                      90 ps worst, 0 pins
antenna, DRC, LVS        pass                                pass
=======================  ==================================  ==================================

The five late port registers are the layer 3 skid control registers
(``head_valid``, ``in_ready``, ``spare_valid_q``, at 7.16 ns against the mean
of 6.564 ns) and two output registers. Their leaves also drive a dummy load of
the tree builder (``clkload28``), a buffer with its output open, and the clock
step took a branch with such a load for one it could not judge, so it never
moved them. The step now looks through such loads (commit 3d5777d). On r5's
routed database it then finds the two leaves 0.63 and 0.55 ns after the mean
and feeds them about 0.5 ns earlier. That correction has not been through a
clean run.

The own checks of r5 all passed but flat timing, which failed at the slow
corner in the functional mode by 0.056 ns on ``u_decoder.cfg_addr[0]`` to
``u_tile_0/cfg_wdata_q[0]``, a path that the top's own sign-off passes on the
tile's Liberty view. The tile's views are written on the flow's nominal
extraction, while sign-off and the flat check take the tile's capacitance
1.12 times at the slow corner. The hand-off read-back measured the slow view
16 to 42 ps optimistic against that extraction on the arcs it compared. The
fix is to write each corner's view on the extraction scaled as sign-off
scales it. It has not been made.

Development run boxfish_dof-r6a ran the corrected stage (commit 3d5777d) on
the antenna database of r5 in its own build folder, then the final stage and
``signoff run signoff/boxfish_dof.toml --only clocks,slack,electrical,antenna``.
The step moved 26, 6 and 1 branches in its first three rounds, the two hidden
leaves among them. The port register skew fell from 0.596 to 0.302 ns and
the clock check passed, with setup +0.052 ns, hold +0.002 ns and the antenna
check passing too. The moves of the third round cost 0.49 ns of setup in that
round, and the fifth and last round left two slew pins (``_21793_/Y``, 2.834 ns
against 2.507 ns) and one capacitance pin (300.4 fF against 300 fF), on which
the electrical check failed. DRC, LVS and the other checks were not run. The
next run needs the correction with rounds enough to repair what the third
round's moves disturb, and a clean build. The stage now allows seven rounds
(commit 01007a4), which no run has used yet.


Timing views on each corner's parasitics
----------------------------------------

The flat timing miss of r5 came from the tile's Liberty views, which were
written on the nominal extraction. Sign-off extracts with the same rules and
the same cut resistances, then reads the SPEF at the slow corner with its
capacitance unit at 1.12 pF and at the fast corner at 0.88 pF; the bodies of
the flow's ``dof_tile.spef`` and sign-off's typical SPEF of dof_tile-r5 are
byte for byte equal. ``flow/common/spef_corner.py`` now writes each corner's
SPEF from the nominal one in the same way (``<level>_slow.spef``, ``_typ``,
``_fast``), and each level's views stage reads its corner's file, one corner a
session (commit fd4efb9). On dof_tile-r5's routed tile, 549 of the slow
view's 762 delay and constraint arcs moved by more than 5 ps (first table
value): the insertion delay by +16 to +24 ps, the inputs' setup and hold by up
to 21 ps, and ``rst_n``, whose net spans the tile, by +223 ps of setup. At the
fast corner the insertion delay fell by 9 to 17 ps, so the old fast view had
given the top's hold checks at tile outputs 10 ps or so more than sign-off
does. The hand-off read-back of the new views against the routed database on
the same SPEF passed (186 figures within 2.50 ps). The top's
Liberty views are now also written without the SDC's driving cell (commit
8ea6103), as the tile's are.

Since the tile's views changed, the top is built again from its floorplan on
them, and the top's flow repairs against arcs that match sign-off's.

Clean run boxfish_dof-r6
------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit fd4efb9 from a fresh
clone with an empty build folder. The tile came out as in r5 (dof_tile-r6:
setup +0.147 ns, hold +0.028 ns, ``SIGNOFF PASS dof_tile: 28 passed``). The
top stopped at its global route with 19 edges over and ``GRT-0116`` after 34
minutes of the run, so the top was not judged and the own checks that need
it did not run. Section *Global route* gives the cause and the fix.

Clean run boxfish_dof-r7
------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit 33739a9 (Metal3 at 0.10,
no pending row) from a fresh clone with an empty build folder. The tile came
out as in r5 and r6 (dof_tile-r7, ``SIGNOFF PASS dof_tile: 28 passed``), and
the top's clock tree stage wrote the same figures as in r6 (registers 6.359 to
7.855 ns before balancing, 7.503 to 7.801 ns after, 128 branches delayed by
237 cells). Its first global route had no overflow. The second repair round
at global route then stopped with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (320, 219) usage=65535 limit=3400

The incremental router had counted one edge's usage below zero. The stage
now keeps the repairs of such a round, legalizes the placement and routes the
whole design afresh (commit ed130e9). The same stage of commit ed130e9 on
r7's clock tree database, in a folder of its own, met GRT-0228 at the same
edge in round 2, routed afresh without overflow, ran round 3 and the last
slew repair with the incremental router, and ended at setup -0.371 ns and
hold +0.016 ns (r5's stage ended at -1.231 ns and -0.173 ns). The run took
34 minutes to that stop; the top was not judged.

Clean run boxfish_dof-r8
------------------------

.. image:: boxfish_dof_r8_routed.png
   :width: 700

Metal1 to TopMetal2 of the routed top of boxfish_dof-r8, made by ``make
boxfish_dof-routed-picture`` in the run's build folder, with the congestion
map of its global route below.

.. image:: boxfish_dof_r8_congestion.png
   :width: 700

``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit ed130e9 from a fresh
clone with an empty build folder took 161 minutes, the own checks included.
The tile came out as in r5 to r7 (dof_tile-r8, SIGNOFF PASS). The top's
placement and clock tree databases were byte for byte those of r6 and r7, and
its global route database that of the stage's separate run above, so from the
same inputs at the same thread counts the stages repeat. Its second repair
round at global route met ``GRT-0228`` and was routed afresh. The repair stage
ran six rounds and stopped when the sixth gained nothing; its clock step moved
129, 4 and 3 branches in the first three:

=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
figure (flow)                  before      round 1     round 2     round 3     round 4     round 5     round 6
=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========
slew pins, slow / fast         296 / 34    42 / 2      3 / 0       0 / 0       0 / 0       0 / 0       0 / 0
capacitance pins, slow         85          2           0           0           0           0           0
setup                          -2.255 ns   -0.296 ns   -0.387 ns   -0.499 ns   -0.246 ns   +0.027 ns   +0.021 ns
hold (fast corner)             -0.071 ns   -0.047 ns   -0.045 ns   +0.048 ns   +0.051 ns   +0.051 ns   +0.051 ns
=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off ended ``SIGNOFF FAIL boxfish_dof (not signed off): 29 passed;
failed: clocks``. Setup is +0.021 ns, hold +0.026 ns, clock slew 110 ps at
the registers, no slew, capacitance or fanout pin over its limit, and antenna,
DRC and LVS pass. The one miss::

    port_skew/func/slow_1p08V_125C/clk_core: 0.70673 ns (at most 0.5),
    g_layer[0].u_skid.head_q[17]$_DFF_PN0_/CLK at 6.172, mean 6.879; 66 of 340 port registers over

At the typical and fast corners the same register is 0.404 and 0.254 ns from
the mean, within the limit. Unlike r5, the registers over the limit are early.
The clock step only feeds a late branch from an earlier net; it has no move
for an early one, so the layer 0 skid head registers, whose gated branch
averages 6.60 ns against the mean of 6.88 ns, stay where the routed tree left
them. This is the third well-founded attempt at this class that has not
closed it (balancing at the tree stage, r3 and r4; the clock step on the
routed wires, r5; the step through dummy loads, r8), so the item stays in
``signoff/pending`` with this run's figure. The next move is to delay early
branches after routing as well, by a delay cell at a branch's input or by
moving it onto a later net, with the hold and port budgets re-read after.

The own flat timing fails in ``func`` at the slow corner by 0.306 ns (TNS
-0.726 ns), on ``u_decoder.cfg_addr[1]`` to ``u_tile_0/cfg_wdata_q[2]``. The
repair stage saw the same path at -0.246 ns in its fourth round and repaired it
on the tile's view to +0.021 ns, which the top's sign-off confirms; the flat
timing puts it 0.33 ns lower. So the tile's view is still optimistic on this
input, though it is now written on the scaled parasitics. One part is known:
the timing model is written without the constraints' derates, and in the flat
path the tile's internal input path (a 0.97 ns hold delay cell and an input
buffer, 1.09 ns) is derated late by 5% and its internal capture clock (about
2.1 ns from the tile's pin to the register) early by 5%, about 0.16 ns
together. The other part is the input slew. The view's setup and hold
constraints are scalars, taken at the ideal input slew of a view written
without a driving cell, while in the top this input is driven by a
``sg13g2_buf_2`` with 0.754 ns of slew. The tile's first cell on the input,
the hold delay gate ``sg13g2_dlygate4sd3_1``, then takes about 0.81 ns instead
of about 0.55 ns by its slow Liberty table at 4 fF (input slews of 0.64 and
0.019 ns), some 0.26 ns more. The two parts overlap on that cell and were read
from tables and the flat path, not measured apart. The next step is to write
the views with the derates and a stated input slew, and to hold the top's nets
into tile pins to that slew by a maximum transition; neither has been made.

Clean run boxfish_dof-r9
------------------------

.. image:: boxfish_dof_r9_routed.png
   :width: 700

Metal1 to TopMetal2 of the routed top of boxfish_dof-r9, made by the command
of ``make boxfish_dof-routed-picture`` on the run's GDS, with the congestion
map of its global route below (the command of the congestion target on the
run's global route database).

.. image:: boxfish_dof_r9_congestion.png
   :width: 700

Two changes went into this run, one for each item that r8 left open.

*Early branches.* The repair stage's clock step now also delays early
branches: a buffer or clock gate whose registers arrive on average more than
0.3 ns before the mean register arrival, none after it, gets a chain of delay
cells ahead of its clock input, sized to bring its average to the mean
(``delay_early_branches`` in ``flow/common/eco_clocks.tcl``, set for the top
only). On r8's final database with sign-off's slow and fast SPEFs, outside the
build, the step chose 50 branches, and the worst skid head register moved from
0.72 to 0.22 ns before the mean (derated late arrivals on estimated wires for
the new nets).

*Tile views.* A views session on dof_tile-r8's routed database timed the
input checks that the timing model leaves out. ``cfg_wdata[2]``'s setup
constraint at the slow corner is -1.032 ns in r8's view (no derates, ideal
edge). At an input slew of 0.1, 0.2, 0.3, 0.4 and 0.754 ns it grows by 0.06,
0.11, 0.15, 0.18 and 0.28 ns, because the hold delay gate at the input is slow
to a slow edge; with the 5% derates on the tile's input path and capture clock
at 0.4 ns it is -0.710 ns. Of the 780 tile input pins of r8, 133 saw more than
0.4 ns (up to 1.89 ns). A trial ``repair_design`` on r8's final database, with
0.4 ns as each tile input's ``max_transition``, left 2 of the 133 over on
estimated wires, so the resizer honours a Liberty limit on a macro's input.
The tile's Liberty views now carry each input's checks timed with the derates
(hold at an ideal edge, setup at 0.4 ns) and state 0.4 ns as the input's
``max_transition`` (``flow/common/liberty_view.py``), so that the top repairs
and signs off the nets into the tile to that slew.

A development repair stage on r8's antenna database with both changes (first
form of the views, four threads) reached -0.030 ns setup and -0.016 ns hold in
its third round and was stopped in its fifth, once the clean run below had
passed its own repair stage; it is not a record.

``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit eb0ffce from a fresh
clone with an empty build folder took 183 minutes, the own checks included;
until its repair stage ended, the development stage above ran beside it on
four threads. The tile came out as in r5 to r8 (dof_tile-r9, SIGNOFF PASS, 28
passed). The top's global route had no overflow and met its timing estimate
(+0.033 ns setup, -0.124 ns hold). The repair stage ran seven rounds and
stopped when the seventh gained nothing; its clock step moved 59, 25 and 23
late branches and delayed 31, 19 and 11 early ones in the first three, with
122 delay cells in all:

=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
figure (flow)                  before      round 1     round 2     round 3     round 4     round 5     round 6     round 7
=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
slew pins, slow / fast         481 / 58    87 / 16     3 / 2       2 / 0       0 / 0       0 / 0       0 / 0       0 / 0
capacitance pins, slow         104         7           2           0           0           0           0           0
setup                          -0.506 ns   -0.363 ns   -0.382 ns   -0.347 ns   -0.092 ns   -0.106 ns   +0.037 ns   +0.037 ns
hold (fast corner)             -0.123 ns   -0.015 ns   +0.002 ns   +0.013 ns   +0.013 ns   +0.013 ns   +0.013 ns   +0.013 ns
=============================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The slew pins before repair include the tile inputs now held to 0.4 ns (481
against r8's 296). The flow's worst setup paths of rounds 2 and 3 start at
``scan_en``, which the flow leaves free and sign-off holds.

Sign-off ended ``SIGNOFF PASS boxfish_dof: 30 passed``. Setup is +0.058 ns,
hold +0.015 ns (fast corner), clock slew 102 ps at the registers, no slew,
capacitance or fanout pin over its limit, and antenna, DRC and LVS pass. The
port register skew item::

    port_skew/func/slow_1p08V_125C/clk_core: 0.47314 ns (at most 0.5),
    g_layer[2].u_skid.head_valid$_DFF_PN0_/CLK at 7.01, mean 6.537; 0 of 341 port registers over

0.244 ns at the typical and 0.149 ns at the fast corner. The pending row of
this item was taken out before the run. The margin at the slow corner is
27 ps, and the worst port register is now a late one.

Every own check passed, the flat timing with it: ``func`` at the slow corner
+0.147 ns setup and +0.102 ns hold, at the fast corner +0.015 ns hold; the
worst flat setup path is now the tile's own (+0.147 ns, as its sign-off).
The project's clock report puts the top's registers at 6.13 to 7.02 ns at the
slow corner (spread 0.89 ns, against 1.48 ns in r8 and a target of about
0.5 ns), the SRAM clock pins at 5.66 to 6.32 ns and the tiles' registers at
6.27 to 7.17 ns (u_tile_3 0.63 ns after the top's mean).

Repeat of the clock tree stage
------------------------------

A clean ``make -j2 signoff`` of commit 6dae640 on another machine and user
rebuilt the tile and the top's netlist exactly but not r9's top, and failed
sign-off on two slew pins (below). Two clean runs of the same commit were then
made on one machine: boxfish_dof-r10 (checkout ``/work/cleanA``) and
boxfish_dof-r11 (checkout ``/work/x/cleanB``, ``env -i`` with an empty
``HOME``, run to the global route). Every database of both levels up to the
top's detailed placement was the same byte for byte, the tile's Liberty views
and abstract too. The netlists differ only in the source paths of their
attributes. The clock tree stage printed the same figures in both runs, which
are also those of the other machine's run::

    clocks: registers from 6.490 to 7.473 ns before balancing, 7.153 to 7.440 ns after, 121 branches delayed by 199 cells

but its databases differed. Dumped as instances and nets, the only differences
were the orientations of six ``sg13g2_buf_16`` tree buffers (``R0`` against
``MY``, ``MX`` against ``R180``, at the same locations). Two more sessions of
the stage on r10's placement, started by hand with another report folder,
agreed with each other and with neither run (four buffers against r10).

The stage ends with ``optimize_mirroring``, which flips a cell where that does
not lengthen its nets. The tool keeps its net boxes in a hash map keyed by the
nets' memory addresses and takes its candidates in that order, sorted by
length with ties left as they fall. Where two tree buffers share a net, the
first one flipped decides the second. The addresses move with the lengths of
the paths and strings that the session allocates before it reads the
database, so the order, and the flips, follow the checkout's path, the build
folder and the environment, not the inputs alone. Runs r6 to r8 repeated
byte for byte, and their sessions' paths and environment are not on record,
so whether they matched is not known.

The top's clock tree stage now leaves the cells as legalization orients them
(``mirror_after_tree`` in the top's session). Mirroring after the detailed
placement stage shortened the top's nets by 0.9% and the pass after the tree
by another 1.0%, so the tree stage's cells keep the first pass's orientation.
Two sessions of the changed stage on r10's placement, with different report
folders, paths and environment, wrote the same clock tree database, and the
global route stage on each of them wrote the same database again
(``route: round 1 starts at -1.058 ns``, ``round 3 starts at 0.022 ns`` in
both). The tile's stages, and the top's stages before the tree, keep the
mirroring pass. They repeated in every clean run on record (the tile since
r5), but the hazard is the same and stays listed.

Clean runs boxfish_dof-r12 and r13
----------------------------------

Commit 2c100b6 carries three changes besides the clock tree stage above.

*test_mode.* Sign-off of the other machine's run failed on
``u_tile_1/test_mode`` at 0.433 ns against the tile's stated 0.4 ns. The top's
sessions hold ``test_mode`` at 0 by case analysis, and the resizer skips every
net whose driver is constant, so no ``repair_design`` of the flow had ever
buffered that net across the die. It was left with what the repair stage's
long-net step gave it. Every slew and load repair now releases the case
analysis around ``repair_design`` and sets it again after
(``repair_design_free`` in ``flow/common/test_free.tcl``).

*Margin.* The same run left a line buffer's ``A_DIN[31]`` at 0.602 ns against
its 0.595 ns limit after the repair stage's last round, which only sign-off
judges. The top now repairs slew and capacitance to 10% inside the limits
(``repair_slew_margin``).

*Synthesis.* Under ``make -j2`` the tile's two synthesis steps, given to the
flow's make on one command line, once ran at once and the second found no
input. They now run in order.

``make -j2 signoff`` of 2c100b6 ran from fresh clones in ``/work/cleanT``
(r12) and, under ``env -i`` with an empty ``HOME``, in ``/work/x/y/cleanU``
(r13), both with empty build folders, the second started 2.4 hours after the
first. Every database of both levels, the tile's views and the top's final
database after its repair stage included, is the same in both runs; the
tile's databases are also those of r10 and r11. The clock tree stage printed
the same line as r10 and r11. Global route ended at -0.009 ns setup and
-0.061 ns hold, without overflow. The repair stage stopped after its fifth
round, which gained nothing:

=============================  ==========  ==========  ==========  ==========  ==========  ==========
figure (flow)                  before      round 1     round 2     round 3     round 4     round 5
=============================  ==========  ==========  ==========  ==========  ==========  ==========
slew pins, slow / fast         403 / 48    75 / 18     11 / 0      3 / 1       0 / 0       0 / 0
capacitance pins, slow         95          19          0           0           0           0
setup                          -0.514 ns   -4.972 ns   -0.257 ns   -0.205 ns   -0.075 ns   -0.089 ns
hold (fast corner)             -0.123 ns   -0.086 ns   -0.024 ns   -0.005 ns   +0.018 ns   +0.018 ns
=============================  ==========  ==========  ==========  ==========  ==========  ==========

The first round's -4.972 ns is one net that its new route took over 0.5 pF
(an ``sg13g2_o21ai_1`` at 8.2 ns of slew), which the second round buffered.
The one path left failing in the flow starts at ``scan_en``, which the flow
leaves free and sign-off holds. The clock step changed 116, 17 and 5 clock
branches in the first three rounds, 96 delay cells ahead of early branches in
all. The routing and antenna passes took 95 of the stage's 105 minutes.

Sign-off of r12 ended ``SIGNOFF PASS boxfish_dof: 31 passed``, the record
check included. Both slew pins of the other machine's run are gone
(electrical 19 of 19 items pass):

=============================  ===================  ===================
figure (sign-off)              boxfish_dof-r9       boxfish_dof-r12
=============================  ===================  ===================
setup, ``func`` slow           +0.058 ns            +0.024 ns
hold, fast                     +0.015 ns            +0.036 ns
port register skew, slow       0.473 ns             0.427 ns
clock slew at the registers    102 ps               105 ps
cells (logic)                  37,495 (21,060)      37,003 (21,060)
power on the workload, typ     181.8 mW             181.9 mW
IR drop (VDD)                  0.107%               0.108%
DRC, LVS, antenna              0, clean, pass       0, clean, pass
=============================  ===================  ===================

The worst setup path runs from ``g_layer[3].u_skid.head_q[32]`` to
``u_decoder.g_layer[2].take_q[1]``. Every own check passed: flat timing in
``func`` +0.024 ns setup and +0.066 ns hold at the slow corner and +0.028 ns
hold at the fast corner, summed IR, the slices, the scan shift of both levels,
the four-state reset and TopMetal2 spacing. The project's clock report puts the
top's registers at 6.14 to 7.20 ns at the slow corner, a spread of 1.06 ns
(0.89 ns in r9), with a mean of 6.56 ns and 2.87 ns at the fast corner. The
whole ``make -j2 signoff`` took 5 hours 7 minutes beside r10, r13, two stage
sessions and a CI run.

Electrical repair stage
-----------------------

The top of run r26 (commit fa16761) met setup at sign-off (+0.007 ns) but
left 24 pins over the slew limit and 22 outputs over the capacitance limit at
the slow corner. Most are the capture registers of the line buffers, whose
write data run round the macro pairs to the SRAM inputs (up to 658.7 fF on
``g_layer[3].u_bank.g_slot[0].capture_q[20]``, with a slew of 4.15 ns at the
next scan flop's ``SCD``). The repair stage buffers far loads by their
distance from the driver, not by the route, and its first round, kept for its
slack, had made these nets; its second round's nets were seen by no round.
The project's flat timing also failed on r26 at func slow by 0.069 ns, from
``l0_data[9]`` to ``u_decoder.g_layer[0].take_q[4]``, where the stage's
measure and sign-off read +0.007 ns: the flat timing counts the port budget
from another register than the tile views give, and the path's last
``sg13g2_buf_2`` (``place16599``) drove 0.136 pF at a 0.44 ns slew.

The flow now has a stage ``11_electrical`` between the repair stage and the
final stage (``flow/common/electrical_eco.tcl``). It extracts the repaired
database as sign-off does (capacitance 1.12 times at the slow corner, 0.88 at
the fast), lists every slew and load miss and every pin within 10% of its limit
in both scan modes at both corners, and drives each such net anew with
``sg13g2_buf_8`` cells: beside a weak driver that misses, at every load group
but the nearest where the driver misses, and at each group that holds a missed
load otherwise. A weak buffer that drives a slew over 0.25 ns on a functional
setup path with under 0.1 ns of slack is sized up to ``sg13g2_buf_8``. A new
buffer whose loads have under 0.2 ns of hold slack and over 1 ns of setup
slack is fed through an ``sg13g2_dlygate4sd1_1``. Each pass first repairs the
hold misses of the last pass's extracted wires to 0.05 ns, legalizes only the
new cells, routes incrementally with antenna repair, and is judged on its own
extraction. A pass after the first runs only where the last one left a miss or
unmet timing, up to three, and the stage keeps the best routed pass, its input
included (timing met first, then the fewest misses).

Its first run, on r26's repaired database in run r27 (commit 163040d without
the later rule for a second pass), showed the hold hazard: the buffer beside
``g_layer[1].u_bank.wdata_q[7]`` brought ``A_DIN[7]`` of
``g_layer[1].u_bank.g_slot[3]`` to -0.009 ns of hold at the slow corner, where
the SRAM's data inputs need about 1.04 ns of hold after its clock, so the
stage would have kept its input. The hold repair and the delay cells were
added, and run r27 started again (commit 9fa4be8):

=============================  ==========  ==========  ==========
figure (stage, r27)            input       pass 1      pass 2
=============================  ==========  ==========  ==========
slew pins, slow / fast         24 / 1      0 / 0       0 / 0
capacitance pins, slow / fast  22 / 6      1 / 0       0 / 0
pins within 10% of a limit     135         26          4
setup, worse scan mode, slow   +0.007 ns   +0.095 ns   +0.096 ns
hold, worse corner             +0.024 ns   +0.047 ns   +0.044 ns
=============================  ==========  ==========  ==========

Pass 1 added 148 ``sg13g2_buf_8`` on 97 nets, 4 delay cells ahead of them
and 13 at hold endpoints that the resizer left, sized up three buffers
(``place16599`` among them), and put 19 diodes beside hard-block pins left
without one within 30 um (one of them already so in the input, the others
moved onto new nets by the delay cells); one detailed route (629 s) and two
antenna routes (579 and 634 s).
The one miss left is ``u_decoder.g_layer[2].g_staged[2].word_q[5]`` at
0.323 pF against 0.3 pF, a net that no pin of the input listed.

Pass 2 repaired the hold of 7 endpoints under 0.05 ns (one delay cell where
the resizer left one), added 33 ``sg13g2_buf_8`` on 20 nets with 2 more delay
cells ahead of them, and left no slew or load miss, so the stage ended there
and kept it; one detailed route (577 s) and two antenna routes (526 and
592 s). The whole stage took 6,351 s on eight threads, beside the tile's
sign-off. The input's figures are those that sign-off gave r26 (24 slew and
22 capacitance pins at the slow corner, 1 slew and 6 capacitance pins at the
fast). The stage does not load the typical corner, whose SRAM input limit
(0.476 ns) is the tightest; the 10% margin is meant to cover it, and only
sign-off shows whether it does. The session's fanout count (9 outputs over 8)
includes the antenna diodes, which sign-off's does not count, and the stage
does not repair fanout.
