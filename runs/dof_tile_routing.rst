Tile routing
============

The tile is taken from its placed netlist to GDS by ``make dof_tile-views``:
scan stitching and repair at detailed placement, the clock tree, global route
with repair rounds and antenna diodes, fill and detailed route, an antenna
repair stage on the routed database, then the final database, extraction with
the kit's rules and the views. The stages from the clock tree on run at eight
threads (``BACK_THREADS``), the earlier ones at four. Timing in this record is
the flow's own, with ``scan_en`` released so that shift paths get hold repair.
The layout of record is dof_tile-r3, built in ``build/dof_tile_r3``.

.. image:: dof_tile_routed.png
   :width: 600

Metal1 to Metal4 of the routed tile (dof_tile-r3). The congestion map of its
global route follows, blue for empty routing cells and red for full ones. The
routing cells by the input pins in the south-west corner are full.

.. image:: dof_tile_congestion.png
   :width: 600

Weak buffers on the reciprocal steps
------------------------------------

The first run after stitching (dof_tile-r0) placed with setup at -0.632 ns.
The worst path, from ``u_window.divisor[11]`` to ``u_reciprocal.state_g1[50]``,
ran through 42 cells, ten of them ``sg13g2_buf_1`` fanout buffers that
``repair_design`` had inserted at 0.25 to 0.46 ns each::

    0.869  fanout10986/X    (sg13g2_buf_1)
    7.302  fanout9867/X     (sg13g2_buf_1)
    8.283  fanout9850/X     (sg13g2_buf_1)
    9.354  fanout9838/X     (sg13g2_buf_1)
    9.979  u_reciprocal.state_g1[50]$_DFF_PN0_/D

With ``sg13g2_buf_1`` kept out of repair at every stage the same placement
gave +0.112 ns, and repair to a setup margin of 0.3 ns gave +0.300 ns (run
dof_tile-r1).

Port budgets after the clock tree
---------------------------------

dof_tile-r1 met setup after the tree (+0.039 ns) and read -1.994 ns (TNS
-20.21 ns) at global route, on the premultiply paths from ``col_taps_q`` to
``u_entry.luma_product_a``, after three repair rounds. Its stages read the
constraints once, before the tree, so the port budgets counted from an ideal
clock while the registers sat 1.95 to 2.50 ns down the tree.

The clock tree stage now reads the constraints again once the tree is built,
and the later stages read them with ``::clock_tree_built`` set, so every
budget counts from the register nearest the tree's mean arrival, as in
sign-off. dof_tile-r2 then reached global route at +0.010 ns. A 50% density
blockage at the input corner, tried before that, made the premultiplies
spread and placed at -2.960 ns. It was dropped.

Slice registers, fanout and patches
-----------------------------------

The sign-off run of dof_tile-r2 and the slice check found four faults in the
flow. Each was fixed for dof_tile-r3.

* The resizer unlocks a register that it tries to resize. One slice register
  was left ``PLACED``, though in place, after the antenna diodes at global
  route. Marking the registers ``dont_touch`` stopped ``repair_design`` from
  buffering their nets (RSZ-3006), so the flow puts every slice register back
  at its place, orientation and size after each repair.
* The root buffers of nine gated branches drove 16 pins against the kit's
  fanout limit of 8 (sign-off electrical check). The clock tree stage now
  splits such nets among copies of their buffer (18 buffers), and every net
  is held to a fanout of 8 with ``set_max_fanout``.
* Sign-off found 30,421 Metal2 and 1,975 Metal3 minimum-area errors (M2.d,
  M3.d) and two Metal2 spacing errors (M2.b). The routed database had 63,786
  minimum-area patches and the GDS had 255. ``extract_parasitics`` takes the
  router's patches out of the wires, and the final stage wrote its database
  and DEF after extraction. The final stage now writes them first.
* Six nets stayed over the antenna ratio (up to 230 against 200). The antenna
  stage on the routed database takes the fill out, adds diodes, fills again
  and routes again, and keeps the patches (63,799 in its database).

A margin of 50% in the global route's antenna repair, up from 20%, left 11
nets over the ratio after detailed routing (run dof_tile-r3) instead of 6, so
the margin is not what decides it. The antenna stage cleared both in two
rounds.

Results
-------

===============  =========  =====  ===========  ==========  ========  ========
run, stage       cells      util.  setup (ns)   TNS (ns)    hold      overflow
===============  =========  =====  ===========  ==========  ========  ========
r1 placed        41,115     60.7%  +0.300       0.00        +0.028
r1 clock tree    43,560     67.7%  +0.039       0.00        +0.066
r1 global route  43,695     67.9%  -1.994       -20.21      +0.061    0
r2 clock tree    42,755     66.4%  +0.327       0.00        +0.066
r2 global route  42,795     66.5%  +0.010       0.00        +0.062    0
r2 extracted                       +0.384       0.00        +0.017
r3 clock tree    42,771     66.5%  +0.335       0.00        +0.059
r3 global route  42,822     66.6%  +0.010       0.00        +0.065    0
r3 extracted                       +0.344       0.00        +0.019
===============  =========  =====  ===========  ==========  ========  ========

Utilization counts standard cells without fill over the core. Setup is at
slow_1p08V_125C and hold at fast_1p32V_m40C. dof_tile-r3's global route took
three repair rounds (-0.475, -0.012, then +0.010 ns) and 2.34 m of wire.
Detailed routing ended with no violation. The register clock latency is 1.94
to 2.48 ns at the slow corner (0.55 ns of skew) and 0.84 to 1.09 ns at the
fast corner.

The sign-off runs of these layouts are in the run record *Sign-off runs*.
