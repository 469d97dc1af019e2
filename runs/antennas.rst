Antennas at the hard blocks
===========================

The top's flow puts an ``sg13g2_antennanp`` diode beside every input pin of
the four tiles and sixteen line buffers, and beside every gate that one of
their outputs drives. The placement stage adds them ahead of repair, so that
the fanout limit of 8 counts them, and adds one again after repair wherever a
pin moved onto a new net. The tree stage adds those of the clock pins, once
the line buffers hang on clock lines of their own, and each round of the
repair stage on the routed top adds one wherever its repair moved a pin
(``flow/boxfish_dof/block_antennas.tcl``). A pin counts as guarded when a
diode on its net stands within 30 um of it. The router's own antenna repair
then works on the rest of the nets as before.

Cause
-----

Sign-off's ``antenna`` check and OpenROAD's ``check_antennas`` read the
routed database. There a line buffer shows only the gate area of each input
(``ANTENNAGATEAREA`` in its LEF) and none of its own wire behind the pin,
which takes up to 41% of the ratio, and the tile's abstract carries no
antenna data at all. The kit's deck, run on the GDS, sees the whole net, but
counts a driver or diode as protection however high the metal that joins it
to the gate, so it passes a gate whose lower metal meets its driver only
through a higher layer. A copy of that deck edited to count a driver or diode
only from the metal that joins it, run on the GDS of run boxfish_dof-r24,
found one net over the limit of the technology LEF::

    g_layer[1].u_bank.g_slot[3].u_sram.u_macro/A_ADDR[6] (net net21948): 252 on Metal4, against 200

Only the tile pins had diodes then, placed after repair, and a line buffer
input had none. Because any new route can move such a fault to another net,
every pin of both kinds of hard block now gets one, tie-off inputs of the
line buffers (``A_BM``, ``A_DLY`` and the BIST inputs) included.

The project's check ``dof_tile-antenna-strict`` and
``boxfish_dof-antenna-strict`` (in ``make signoff``) runs that stricter copy,
written from the kit's deck at run time, and reads every one of its
categories. A ratio over the limit of 200 but not over 220 is accepted for
this measurement and listed, and anything over 220 fails. Its self-test in ``make ci`` includes a gate on a long Metal1 line
joined to its diode only on Metal2, which the kit's deck passes and the
check fails.

Run r25
-------

Run r25 (``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit f493e72 in a
fresh clone with an empty build folder) is the first with the diodes at every
hard block pin.

============================================  ==================  ==================
figure                                        boxfish_dof-r24     boxfish_dof-r25
============================================  ==================  ==================
diodes at placement, before and after repair  tile pins only      6,506 and 3
diodes at the clock pins after the tree       none                52
cells and utilization after the tree          not kept            43,277, 58.5%
setup at placement (slow corner)              +0.089 ns           +0.089 ns
setup at global route                         -0.186 ns           -0.186 ns
detailed route violations                     0                   0
nets over the ratio after detailed route      111                 95
antenna stage rounds (route time)             3 (986 to 1228 s)   3 (701 to 1151 s)
============================================  ==================  ==================

The GDS of r25's antenna stage (``11_antenna.odb``, before the repair stage),
streamed outside the flow with the GDS stage's own commands and read by the
strict check at commit 11b3bf6, had no ratio over 220. Six gates stood just
over 200, each on Metal4 (24 items in 4 categories, the deck ran 58 minutes)::

    gate: standing, ratio 200.97, from Ant.b_Metal4 in 4 categories, gate at (1345.580, 104.615) to (1345.710, 105.035) um in boxfish_dof
    gate: standing, ratio 200.51, from Ant.b_Metal4 in 4 categories, gate at (3197.645, 1648.725) to (3197.775, 1649.725) um in boxfish_dof

These are the inputs of ``hold21615`` and ``hold21607`` (delay cells on the
input ports ``l1_data[4]`` and ``l1_data[5]`` at the south edge) and of the
buffer ``place20166``, nets without a hard block, which ``check_antennas``
had found within the ratio on the same database. No gate inside or beside a
line buffer or tile was at or over 200.

The GDS of the repair stage's first round (``11_eco.round1.odb``, copied
while the stage ran, streamed and checked the same way) gave the same result:
PASS, the same six gates at 200.09 to 200.97 on Metal4, and nothing over 220
(the deck ran 53 minutes). That round added 136 diodes where its repair had
moved a guarded pin onto a new net, and the second round 52. The stage kept
its second round, at +0.082 ns of setup and +0.054 ns of hold by the flow's
own measure, with 8 slew, 1 capacitance and 4 fanout pins over their limits.

Final GDS of r25
----------------

The top of r25 was finished at commit e552fdb, whose top flow files are
those of f493e72: ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh
clone with the build folder of r25 reused every finished stage by content key,
ran the final stage again and wrote ``boxfish_dof.gds``. The strict check read
a copy of that GDS (``scripts/layout_checks/antenna_strict.py`` by hand, the
deck ran 2,305 s on four threads) and passed with no ratio over 220. The same
six gates stand just over 200 on Metal4, each listed in four categories (24
items), none inside or beside a line buffer or tile::

    antenna_strict: PASS no ratio over 220, 6 standing up to 220: ratio 200.97, from Ant.b_Metal4 in 4 categories, gate at (1345.580, 104.615) to (1345.710, 105.035) um in boxfish_dof

The project's own check ``boxfish_dof-antenna-strict`` then read the flow's
``boxfish_dof.gds`` in the same ``make signoff`` (the deck ran 2,614 s) with
the same result, and ``dof_tile-antenna-strict`` passed the tile's GDS with no
violation in 31 categories (866 s).

The net of the fault quoted under Cause (``A_ADDR[6]`` of
``g_layer[1].u_bank.g_slot[3]``) has a diode beside the pin and is not among
them. Sign-off's own ``antenna`` check passed on the routed database of r25
(1 of 1 items).

What was not run
----------------

The check was not run again on the GDS of run r24, whose build is gone, so the
one net quoted under Cause comes from that measurement alone.

Run r26
-------

Run r26, the first layout of the join of commit fa16761, has the same diodes.
The strict check, run by hand on a copy of its top GDS while the top's
sign-off ran (the deck ran 2,672 s on four threads), found no ratio at or over
200 in any of the 31 categories::

    antenna_strict: 0 violations in 31 categories
    antenna_strict: PASS no ratio over 220

The check of r26's own ``make signoff`` was stopped unfinished when the
session that ran it ended, so the run by hand above is r26's only result.

Run r27
-------

Run r27 adds the electrical repair stage to r26's routed top. Its passes
add 181 ``sg13g2_buf_8``, 6 delay cells ahead of them and 14 at hold
endpoints, and 19 diodes at hard-block pins that the hold repair and the new
drivers moved onto new nets; every pass repairs antennas until ``check_antennas`` finds no net
over the ratio (run record *Top closure*, section Electrical repair stage).
The strict check, run by hand on a copy of the top GDS of r27 while the top's
sign-off ran (the deck ran 2,917 s on four threads), found no ratio at or
over 200 in any of the 31 categories::

    antenna_strict: 0 violations in 31 categories
    antenna_strict: PASS no ratio over 220

