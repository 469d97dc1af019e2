Top routing
===========

The top is taken to GDS by ``make boxfish_dof-views`` on the views of the
signed-off tile (dof_tile-r3): scan stitching of its own four chains and the
diodes at the tile boundary at detailed placement, the clock tree with the
line buffer clocks, global route, fill and detailed route, the antenna stage
on the routed database, the final database, extraction, views and a GDS that
takes in the tile's GDS and the kit's SRAM layout. This record follows run
boxfish_dof-r1. The layout of record is now that of run boxfish_dof-r5, whose
closure is given in the run record *Top closure*.

.. image:: boxfish_dof_routed.png
   :width: 700

Metal1 to TopMetal2 of the routed top (boxfish_dof-r1). The congestion map of
its global route follows. Macros and tiles count as full.

.. image:: boxfish_dof_congestion.png
   :width: 700

Line buffer clocks
------------------

The tree builder put the 16 SRAM clock pins on a tree of their own. The flow
takes them off the net before the tree is built and hangs each on the branch
that feeds its capture gate through one buffer. With buffers added until the
macro was within 0.1 ns of its capture registers (four or five more each),
the clock tree stage found 1,987 hold violations and inserted 1,505 hold
buffers, many on ``A_DIN`` and ``A_ADDR``, whose hold time is up to 1.05 ns at
the slow corner. The macros now keep the early clock of
the single buffer, 0.59 to 0.64 ns ahead of their capture registers, which
covers part of that hold time and adds to the read path. The clock tree stage
of boxfish_dof-r1 then inserted 719 hold buffers.

Global route
------------

Since the routed tile's abstract blocks Metal1 to Metal4 over each tile, the
spine and the bank channels carry every route east and west. With 50% of
Metal2 and 30% of Metal3 held back, and the tree's wide rule on its nets, the
global route did not converge in 50 rounds. Less is now held back (Metal2
0.35, Metal3 0.2, Metal4 and Metal5 0.1), the tree is routed at the default
rule, and the global route may end with overflow for the detailed router to
settle. In run boxfish_dof-r1 it ended with 13 overflowed edges (3 on Metal3,
10 on Metal5), 9.4% of the routing resources used and 5.29 m of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3         1827223        222270           12.16%             1 /  0 /  3
    Metal5         2071353        144830            6.99%             1 /  0 / 10
    Total          6701149        629291            9.39%             2 /  0 / 13

With that overflow left in, every resizer change is rerouted incrementally
through the congestion rounds. Neither ``repair_design`` nor ``repair_timing``
finished its first pass over the top's 33,700 nets within 25 minutes, so the
top skips the repair rounds at global route. The antenna repair found 679
violations and added 400 jumpers and 581 diodes.

Results
-------

================  ======  =====  ===========  =========  =========  ========
stage             cells   util.  setup (ns)   TNS (ns)   hold (ns)  overflow
================  ======  =====  ===========  =========  =========  ========
clock tree        33,287  58.2%  -0.278       -5.88      -0.038
global route      34,008  58.3%  -1.761       -9.96      -0.697     13
================  ======  =====  ===========  =========  =========  ========

These figures are the flow's own for run boxfish_dof-r1, with ``scan_en``
released, and include the SRAM macros in the utilization. At global route the
worst setup paths run from ``g_layer[0].u_skid.head_q[0]`` to the clock gates
of the packet decoder's staging registers (-1.761 ns), and the worst hold paths
run inside the skid buffers, from ``spare_q`` to ``head_q`` (-0.697 ns at the
fast corner), where the registers sit on differently gated branches.

The detailed route of boxfish_dof-r1 ended with no violation and 64 antenna pin
violations. The antenna stage then stopped with DRT-1231 (``A_DIN[0]`` of a
line buffer had no access point once diodes stood beside it), so
``flow/common/final.tcl`` was run by hand on the detailed route, with the same
environment as its stage. Its extracted timing in the flow's own mode read
-3.645 ns of setup (TNS -22.70 ns) and -0.378 ns of hold. The final stage
renamed 16 nets that had the same names as the line buffer clock buffers,
which Yosys refused in the first sign-off attempt.

The whole sign-off run (``signoff run signoff/boxfish_dof.toml -D
tile=build/dof_tile_r3 -j 8``) gave:

=============================  ==========================================
figure                         boxfish_dof-r1
=============================  ==========================================
setup slack                    -4.748 ns at slow_1p08V_125C, 129 endpoints
hold slack                     -0.352 ns at fast_1p32V_m40C, 213 endpoints
placed cells                   34,008 (20,944 logic), 690,377 um2
utilization                    58.3% of the core with the macros
die and core                   6274.56 x 2509.92 um, core 6254.40 x 2487.24 um
clock latency and skew         5.53 ns mean, 1.82 ns between registers
port skew                      1.11 ns (limit 0.5)
wire                           4.61 m
power on the workload          180.6 mW, of it 142.1 mW in the macros
static drop                    1.28 mV, 0.107%
DRC, LVS                       0, clean
antenna                        55 nets over the ratio
=============================  ==========================================

This run left these items open at the top: setup on the skid buffers' paths
to the decoder's staging clock gates, hold between differently gated
branches, 881 pins over the slew limit and 276 over the capacitance limit on
long bank and spine nets, the clock skew, and the antenna nets. All of them
called for a repair on the routed database, and the skew for a tree that
balances the gated branches of the top. The run record *Top closure* gives
their fixes. In release 1.0 (run boxfish_dof-r5) only the port register
skew is still open (0.596 ns against 0.5 ns).
