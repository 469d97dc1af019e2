Sign-off runs
=============

Each level is judged by the installed command ``signoff`` in full, every mode
at every corner, tile first. The figures of the passing runs are recorded in
``runs/signoff.csv``, which the command wrote with ``--record``.

Tile
----

The first whole run, on dof_tile-r2 (``signoff run signoff/dof_tile.toml``),
failed on five things of its own besides the pending rows of the trial
netlist:

* gatesim: from the third random start, every run reported an output high
  during reset. From a random start a gated register keeps its value in
  simulation until its reset takes an edge. The bench now leaves the power-up
  reset out of its output check and still checks every later reset.
* routing and drc: 30,421 M2.d and 1,975 M3.d minimum-area errors and two
  M2.b spacing errors, from the router's patches that extraction had taken out
  before the final database was written.
* electrical: nine clock buffers drove 16 pins against the fanout limit of 8.
* antenna: six nets over the ratio (up to 230 against 200).

The causes and fixes are in the record *Tile routing*. The run on dof_tile-r3
(``signoff run signoff/dof_tile.toml -D build=build/dof_tile_r3 -j 5 --record``)
ended ``SIGNOFF PASS dof_tile: 27 passed``, with frozen, macros, rebuilt,
levels, goals, faults and record not applicable.

=============================  ==========================================
figure                         dof_tile-r3
=============================  ==========================================
setup slack                    +0.147 ns (func, slow_1p08V_125C)
hold slack                     +0.028 ns (shift, fast_1p32V_m40C)
placed cells                   42,837, 679,155 um2, 66.6% of the core
die and core                   1247.52 x 831.60 um, core 1237.92 x 824.04 um
clock latency and skew         2.29 ns mean, 0.33 ns between registers
port skew                      0.21 ns
clock slew                     111 ps
wire                           1.67 m, 290,062 vias
power on the workload          22.5 mW, of it 12.5 mW in the clock
static drop                    0.88 mV, 0.073% (limit 1.5%)
DRC                            0
coverage                       99.0% of lines, 97.3% of branches
mutants                        93.3% (all), 75.0% (control)
=============================  ==========================================

Top
---

The whole run on boxfish_dof-r1 (``signoff run signoff/boxfish_dof.toml -D
tile=build/dof_tile_r3 -j 8``, on the views of dof_tile-r3) ended SIGNOFF FAIL.
Apart from rows of the trial netlist's pending list that no longer failed,
its failures were:

=============  ================================================================
check          result
=============  ================================================================
slack          setup -4.748 ns (func, slow), hold -0.352 ns (fast), output
               hold -0.14 ns on ``scan_out[2]``
electrical     881 pins over the slew limit, 276 over the capacitance limit
clocks         port register skew 1.105 ns against 0.5 ns
antenna        55 nets over the ratio
crossings      the shift-mode entry for ``rst_n`` matched nothing
record         no row for the top in ``runs/signoff.csv``
=============  ================================================================

The crossing entry was removed, and ``signoff run signoff/boxfish_dof.toml -D
tile=build/dof_tile_r3 --only crossings`` then passed it. Equivalence, RTL
match, gate-level simulation, structure, placement, DRC, LVS, grid, drop,
power, parasitics, corners, macros and levels failed only on their stale
pending rows, and every other item of theirs passed. The figures are in the
record *Top routing*.

Own checks
----------

============================  ==========================================  ==================
check                         result                                      self-test
============================  ==========================================  ==================
scan shift, tile              PASS, chains 1967 and 1967                  PASS (cut, swap)
scan shift, top               PASS, 12 chains, 21,058 scan flops          as above
reset, four-state, RTL        PASS                                        PASS
reset, four-state, netlist    PASS on both levels' final netlists         as above
slices after routing          PASS, 908 of 908 in place and locked        PASS
flat timing                   FAIL, setup -4.748 ns, hold -0.352 ns       PASS
clock report                  figures only (below)                        PASS
IR drop per rail, summed      PASS, VDD 2.11 mV, VSS 2.16 mV (0.18%)      PASS
TopMetal2 spacing (TM2.bR)    PASS, no line wider than 5 um               PASS
clock-path slew               not applicable: no SDC limits it            none
============================  ==========================================  ==================

The layout checks ran on the sign-off runs' netlists and parasitics (the
tile's of dof_tile-r3, the top's of boxfish_dof-r1), the scan shift and the
netlist reset check on the flow's final netlists. Flat timing read both levels
at the slow and fast corners in both modes. It found the same worst paths as
the top's own run, because the tile's paths keep their margin. The clock
report gave, at the slow corner, register latency 2.08 to 2.41 ns in the tile
(0.33 ns of skew) and 4.82 to 6.64 ns at the top (1.82 ns), the SRAM clocks at
4.56 to 5.39 ns and the tile pins at 3.04 to 3.24 ns. The tile's insertion
delay is 2.29 ns, and each tile's registers land within 0.21 ns of the top's
mean register arrival.

Closure runs
------------

The clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit 58e81b8 took
127 minutes from an empty build folder. It passed the tile (dof_tile-r4, the
same final database as dof_tile-r3) and failed the top (boxfish_dof-r3), and
it stopped there without the own checks, which ``make signoff`` now runs in
any case. Run boxfish_dof-r4 (commit 8ee0fc4) rebuilt the top's repair stage
onward in a copy of that build and ended ``SIGNOFF FAIL boxfish_dof (not
signed off): 27 passed; failed: slack; open: clocks, electrical``, the slack
item failing only on its stale pending row. Its own checks were run by
``make -k sim-checks layout-checks`` in the same build:

============================  ==========================================  ==================
check                         boxfish_dof-r4                              self-test
============================  ==========================================  ==================
scan shift, tile              PASS, chains 1967 and 1967                  PASS (cut, swap)
scan shift, top               PASS, 12 chains, 21,083 scan flops          as above
reset, four-state, RTL        PASS                                        PASS
reset, four-state, netlist    PASS on both levels' final netlists         as above
slices after routing          PASS, 908 of 908 in place and locked        PASS
flat timing                   PASS, setup +0.023 ns, hold +0.036 ns       PASS
clock report                  PASS (figures below)                        PASS
IR drop per rail, summed      PASS, tile 0.073%, top 0.107% a rail        PASS
TopMetal2 spacing (TM2.bR)    PASS, no line wider than 5 um               PASS
============================  ==========================================  ==================

The clock report of r4 gives the top's registers at 5.88 to 7.05 ns at the
slow corner (mean 6.42 ns, 1.17 ns apart) and 2.59 to 3.13 ns at the fast
corner, the SRAM clocks at a mean of 5.84 ns, and each tile's registers within
0.41 ns of the top's mean. On r3 the own checks ran without ``-k``: scan
shift, the reset checks, the slices and the clock report passed, flat timing
failed at -0.598 ns as the top's own sign-off did, and the IR sum and the
TopMetal2 check behind it were not run.

Release 1.0
-----------

Release 1.0 was built by ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit
8e91e5a in a fresh clone with an empty build folder. The run took 157
minutes, the own checks included. ``signoff run signoff/NAME.toml --release``
was then run at both levels in the same checkout, against the record. The
tile's figures were unchanged, so its release run followed at once on commit
8e91e5a. The top's figures were committed to ``runs/signoff.csv`` first, with
the open item in ``signoff/pending``, and its release run read that commit of
the release branch, whose flow and RTL are those of 8e91e5a. A release
admits no open item, so the pending row of the port register skew counts as a
failure there.

===========  ===============================================================  ================================================================
level        ``--record`` run                                                 ``--release`` run
===========  ===============================================================  ================================================================
dof_tile     dof_tile-r5: SIGNOFF PASS, 28 passed                             SIGNOFF PASS, 29 passed, 539 s
boxfish_dof  boxfish_dof-r5: SIGNOFF FAIL, 29 passed, failed: clocks          SIGNOFF FAIL, 30 passed, failed: clocks, 1206 s
===========  ===============================================================  ================================================================

=============================  ==========================  ==========================
figure                         dof_tile-r5                 boxfish_dof-r5
=============================  ==========================  ==========================
setup slack (func, slow)       +0.147 ns                   +0.049 ns
hold slack (fast)              +0.028 ns                   +0.004 ns
placed cells                   42,837 (37,442 logic)       36,351 (21,060 logic)
cell area, utilization         679,155 um2, 66.6%          733,146 um2, 58.5% with macros
clock latency, mean            2.29 ns                     6.56 ns
port register skew             0.21 ns                     0.596 ns (limit 0.5 ns)
clock slew at registers        111 ps                      90 ps
power on the workload          22.5 mW                     181.4 mW
static drop, worst rail        0.073%                      0.107%
DRC, LVS, antenna              0, clean, pass              0, clean, pass
=============================  ==========================  ==========================

The own checks of that run, by ``make signoff`` after the sign-off:

============================  ==========================================  ==================
check                         release 1.0                                 self-test
============================  ==========================================  ==================
scan shift, tile              PASS, chains 1967 and 1967                  PASS (cut, swap)
scan shift, top               PASS, 12 chains, 21,083 scan flops          as above
reset, four-state, RTL        PASS                                        PASS
reset, four-state, netlist    PASS on both levels' final netlists         as above
slices after routing          PASS, 908 of 908 in place and locked        PASS
flat timing                   FAIL, func slow setup -0.056 ns             PASS
clock report                  PASS (figures in the specification)         PASS
IR drop per rail, summed      PASS, 0.176% VDD, 0.180% VSS                PASS
TopMetal2 spacing (TM2.bR)    PASS, no line wider than 5 um               PASS
============================  ==========================================  ==================

Flat timing passed the other three sessions (func fast, shift slow and fast;
worst hold +0.014 ns at the fast corner). Its failing path runs from
``u_decoder.cfg_addr[0]`` to ``u_tile_0/cfg_wdata_q[0]``, which the top's own
sign-off passes on the tile's Liberty view. The record *Top closure* gives the
cause of this miss and of the port register skew.


Main line, run r8
-----------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit ed130e9 in a fresh clone
with an empty build folder took 161 minutes, the own checks included. It is
the third clean run after release 1.0: the run of fd4efb9 (r6) stopped at the
top's global route on overflow, and that of 33739a9 (r7) on ``GRT-0228`` in a
repair round there (record *Top closure*). No ``--release`` run was made,
since the top fails.

===========  ===============================================================
level        ``--record`` run
===========  ===============================================================
dof_tile     dof_tile-r8: SIGNOFF PASS, 28 passed
boxfish_dof  boxfish_dof-r8: SIGNOFF FAIL, 29 passed, failed: clocks
===========  ===============================================================

=============================  ==========================  ==========================
figure                         dof_tile-r8                 boxfish_dof-r8
=============================  ==========================  ==========================
setup slack (func, slow)       +0.147 ns                   +0.021 ns
hold slack (fast)              +0.028 ns                   +0.026 ns
placed cells                   42,837 (37,442 logic)       36,822 (21,060 logic)
cell area, utilization         679,155 um2, 66.6%          745,996 um2, 58.6% with macros
clock latency, mean            2.29 ns                     6.88 ns
port register skew             0.21 ns                     0.707 ns (limit 0.5 ns)
clock slew at registers        111 ps                      110 ps
power on the workload          22.5 mW                     182.4 mW
static drop, worst rail        0.073%                      0.125%
DRC, LVS, antenna              0, clean, pass              0, clean, pass
=============================  ==========================  ==========================

The own checks of that run, by ``make signoff`` after the sign-off. The
self-tests of the layout checks run in ``make ci`` (``layout-checks-selftest``),
not in this run:

============================  ==========================================  ==================
check                         run r8                                      self-test
============================  ==========================================  ==================
scan shift, tile              PASS, chains 1967 and 1967                  PASS (cut, swap)
scan shift, top               PASS, 12 chains, 21,083 scan flops          as above
reset, four-state, RTL        PASS                                        PASS
reset, four-state, netlist    PASS on both levels' final netlists         as above
slices after routing          PASS                                        in ``make ci``
flat timing                   FAIL, func slow setup -0.306 ns             in ``make ci``
clock report                  PASS (figures in the specification)         in ``make ci``
IR drop per rail, summed      PASS, 0.194% VDD, 0.180% VSS                in ``make ci``
TopMetal2 spacing (TM2.bR)    PASS, no line wider than 5 um               in ``make ci``
============================  ==========================================  ==================

Flat timing passed the other three sessions (func fast, shift slow and fast;
worst hold +0.011 ns at the fast corner). Its worst path runs from
``u_decoder.cfg_addr[1]`` to ``u_tile_0/cfg_wdata_q[2]`` (TNS -0.726 ns),
which the top's own sign-off passes on the tile's Liberty view. The record
*Top closure* gives the cause of this miss and of the port register skew.

Main line, run r9
-----------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit eb0ffce in a fresh clone
with an empty build folder took 183 minutes, the own checks included (a
development repair stage ran beside it on four threads for its first two
hours). Both levels pass sign-off and every own check passes. The pending row
of the top's port register skew was taken out before the run. Changes since
r8: the repair stage delays early clock branches, and the tile's Liberty views
carry input checks timed with the derates and state a 0.4 ns input slew
(record *Top closure*, section *Clean run boxfish_dof-r9*).

===========  ===============================================================
level        ``--record`` run
===========  ===============================================================
dof_tile     dof_tile-r9: SIGNOFF PASS, 28 passed
boxfish_dof  boxfish_dof-r9: SIGNOFF PASS, 30 passed
===========  ===============================================================

=============================  ==========================  ==========================
figure                         dof_tile-r9                 boxfish_dof-r9
=============================  ==========================  ==========================
setup slack (func, slow)       +0.147 ns                   +0.058 ns
hold slack (fast)              +0.028 ns                   +0.015 ns
placed cells                   42,837 (37,442 logic)       37,495 (21,060 logic)
cell area, utilization         679,155 um2, 66.6%          749,897 um2, 58.6% with macros
clock latency, mean            2.29 ns                     6.54 ns
port register skew             0.21 ns                     0.473 ns (limit 0.5 ns)
clock slew at registers        111 ps                      102 ps
power on the workload          22.5 mW                     181.8 mW
static drop, worst rail        0.073%                      0.107%
DRC, LVS, antenna              0, clean, pass              0, clean, pass
=============================  ==========================  ==========================

The own checks of that run, by ``make signoff`` after the sign-off. The
self-tests of the layout checks run in ``make ci`` (``layout-checks-selftest``),
not in this run:

============================  ==========================================  ==================
check                         run r9                                      self-test
============================  ==========================================  ==================
scan shift, tile              PASS, chains 1967 and 1967                  PASS (cut, swap)
scan shift, top               PASS, 12 chains, 21,083 scan flops          as above
reset, four-state, RTL        PASS                                        PASS
reset, four-state, netlist    PASS on both levels' final netlists         as above
slices after routing          PASS                                        in ``make ci``
flat timing                   PASS, func slow setup +0.147 ns             in ``make ci``
clock report                  PASS (figures in the specification)         in ``make ci``
IR drop per rail, summed      PASS, 0.176% VDD, 0.180% VSS                in ``make ci``
TopMetal2 spacing (TM2.bR)    PASS, no line wider than 5 um               in ``make ci``
============================  ==========================================  ==================

Flat timing: func at the slow corner +0.147 ns setup and +0.102 ns hold, at
the fast corner +3.188 ns setup and +0.015 ns hold; shift alike. The worst
flat setup path is the tile's own.

``signoff run signoff/NAME.toml --release -j 4`` then ran at both levels in
the run's checkout, updated to commit 33980e3 (the record of r9; flow and RTL
those of eb0ffce), each into ``build/release/NAME``:

===========  ==============================================================================
level        ``--release`` run
===========  ==============================================================================
dof_tile     SIGNOFF PASS, 29 passed, 455 s (third attempt, below)
boxfish_dof  SIGNOFF PASS, 31 passed, 1080 s (second attempt, below)
===========  ==============================================================================

The first release run of the tile ended ``SIGNOFF FAIL ... failed: coverage``:
its coverage build's ``make`` was terminated (exit -15) by a kill issued here
while stopping a mistaken ``make THREADS=2 handoff`` in the same checkout,
which had started to rebuild the tile's synthesis because the thread count is
part of each stage key (its stage key was restored; of the build, only three
intermediate files of the synthesis flow under ``build/dof_tile/orfs`` had been
rewritten, and no database, netlist or view). The first release run of the top
then failed only on ``levels``, which read that tile report. A second tile
run into another folder passed (29 passed), and the third, into
``build/release/dof_tile``, passed before the top's second run. No release has
been cut from these runs: at the time the top's fast Liberty view failed the
hand-off read-back, which commit d653797 mended afterwards without touching
what sign-off reads (record *Hand-off views*, section *Run r9*).


Release 1.1
-----------

Release 1.1 was built by ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit
e3bc87c in a fresh clone with an empty build folder, ``build`` being a link to
a new folder under ``/var/cache``. The run (dof_tile-r14 and boxfish_dof-r14)
took 267 minutes, the own checks included, with development runs of up to
eight threads beside it. Every database of both levels, from the floorplan to
the top's final database, is the same byte for byte as in run r12 of commit
2c100b6, whose flow and RTL are those of e3bc87c. The figures therefore differ
from those of run r9 exactly as r12's do (record *Top closure*, section *Clean
runs boxfish_dof-r12 and r13*): the top's tree stage no longer mirrors its
cells, the static ``test_mode`` net is buffered, and slew and load are repaired
to 10% inside the limits, so the top is routed and repaired differently.

``signoff run signoff/NAME.toml --release -j 4`` ran at both levels in the
same checkout, each into ``build/release/NAME``: the tile's once the tile's
sign-off of the ``--record`` run had passed, and the top's once the top's GDS
was written, beside that run's own top sign-off. The record check compared
the figures with ``runs/signoff.csv`` as committed, since the ``--record`` run
had not yet written the top's row, and the new row lies within its 2%.

===========  ===============================================  ===============================================
level        ``--record`` run                                 ``--release`` run
===========  ===============================================  ===============================================
dof_tile     dof_tile-r14: SIGNOFF PASS, 28 passed            SIGNOFF PASS, 29 passed, 14 minutes
boxfish_dof  boxfish_dof-r14: SIGNOFF PASS, 30 passed         SIGNOFF PASS, 31 passed, 30 minutes
===========  ===============================================  ===============================================

Not applicable at both levels: ``frozen`` (the configuration freezes
nothing), ``rebuilt`` (no rebuilt view is listed) and ``faults`` (no fault is
listed), and in the tile ``macros`` and ``levels``. The ``--record`` runs also
give ``record`` as not applicable, since they write the figures rather than
compare them.

=============================  ==========================  ==========================
figure                         dof_tile-r14                boxfish_dof-r14
=============================  ==========================  ==========================
setup slack (func, slow)       +0.147 ns                   +0.024 ns
hold slack (fast)              +0.028 ns                   +0.036 ns
placed cells                   42,837 (37,442 logic)       37,003 (21,060 logic)
cell area, utilization         679,155 um2, 66.6%          745,746 um2, 58.6% with macros
clock latency, mean            2.29 ns                     6.56 ns
port register skew             0.21 ns                     0.427 ns (limit 0.5 ns)
clock slew at registers        111 ps                      105 ps
power on the workload          22.5 mW                     181.9 mW
static drop, worst rail        0.073%                      0.108%
DRC, LVS, antenna              0, clean, pass              0, clean, pass
=============================  ==========================  ==========================

The own checks of that run, by ``make signoff`` after the sign-off. The
self-tests of the layout checks run in ``make ci`` (``layout-checks-selftest``),
not in this run:

============================  ==========================================  ==================
check                         release 1.1                                 self-test
============================  ==========================================  ==================
scan shift, tile              PASS, chains 1967 and 1967                  PASS (cut, swap)
scan shift, top               PASS, 12 chains, 21,083 scan flops          as above
reset, four-state, RTL        PASS                                        PASS
reset, four-state, netlist    PASS on both levels' final netlists         as above
slices after routing          PASS, 908 of 908 in place                   in ``make ci``
flat timing                   PASS, func slow setup +0.024 ns             in ``make ci``
clock report                  PASS (figures in the specification)         in ``make ci``
IR drop per rail, summed      PASS, 0.177% VDD, 0.180% VSS                in ``make ci``
TopMetal2 spacing (TM2.bR)    PASS, no line wider than 5 um               in ``make ci``
============================  ==========================================  ==================

Flat timing: func at the slow corner +0.024 ns setup and +0.066 ns hold, at
the fast corner +3.249 ns setup and +0.028 ns hold; shift at the slow corner
+0.134 ns hold and at the fast corner +0.028 ns hold. The worst flat setup path
is the one that sign-off reports at the top, from
``g_layer[3].u_skid.head_q[32]`` to ``u_decoder.g_layer[2].take_q[1]``.

.. image:: boxfish_dof_r14_routed.png
   :width: 600

The routed top of run boxfish_dof-r14, release 1.1.

Main line, runs r16 to r18
--------------------------

Run r16 was a clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit
a199374, the first with the join's mended realignment, in a fresh clone with
an empty build folder. It signed off the tile again (dof_tile-r16, SIGNOFF
PASS, 28 passed, the figures of dof_tile-r15) and was stopped in the top's
repair stage after two rounds. The stage began at -1.321 ns setup and
-0.069 ns hold and ended its rounds at -0.540 and -0.012 ns, then -0.386 and
-0.030 ns. The worst setup path ran from the sequencer's ``x_zero`` through
the join's split test, which added the line counts of two fields and compared
the sum with H, and the pop of the held beat into
``u_decoder.g_layer[0].take_q[0]``. The hold misses that were left lay on
endpoints whose nets the resizer timed on its own placement estimate, where
they met. Commit 7fcfc67 compares the line count with a register set at the
first stray ``lN_sof`` instead, and commit 42c17b5 puts an
``sg13g2_dlygate4sd1_1`` ahead of every endpoint that the extracted wires
leave under 0.05 ns of hold after the resizer's own repair, where setup has
1 ns to spare.

Run boxfish_dof-r17 built the top of commit 42c17b5 from synthesis in the
build folder of r16, on the tile of dof_tile-r16, so it was not a clean run.
``signoff run signoff/boxfish_dof.toml -j 4`` at commit 8642735, whose RTL
and flow are those of 42c17b5, judged it in a folder of its own: SIGNOFF
FAIL, 29 passed, failed ``levels`` only, because the tile's sign-off of r16
had read the top's earlier RTL files, and ``record`` open on its pending row.
``make -k sim-checks layout-checks`` on it gave the same own-check results as
r18 below.

Run r18 is the clean ``make -j2 signoff SIGNOFF_FLAGS=--record`` of commit
8642735 in a fresh clone, ``build`` being a link to a new folder under
``/var/cache``. It took 324 minutes, the own checks included, with the
sign-off of r17 and a CI run, each of four threads, beside it for part of the
time. ``make signoff`` ended with an error, from the netlist reset check
below. The
tile's figures repeat those of dof_tile-r15 and r16, so the ``--record`` run
left the tile's rows of ``runs/signoff.csv`` unchanged. While the top's repair
stage ran, the checkout was moved to commit 07a7c16, which only empties
``signoff/pending``. Its one row, the top's ``record``, would have had nothing
failing under it in a ``--record`` run, and sign-off fails such a row, as a
short ``signoff run signoff/boxfish_dof.toml --only lock,bench,record
--record`` showed on r17's checkout. No stage key reads the pending list, so
no stage ran again. The
final databases, netlists and DEF of both levels are the same byte for byte
as those of dof_tile-r16 and boxfish_dof-r17, and their GDS and SPEF differ
only in time stamps (GDS compared record by record with the time stamps of
the library and structure headers left out).

===========  ===============================================
level        ``--record`` run
===========  ===============================================
dof_tile     dof_tile-r18: SIGNOFF PASS, 28 passed
boxfish_dof  boxfish_dof-r18: SIGNOFF PASS, 30 passed
===========  ===============================================

Not applicable at both levels: ``frozen`` (the configuration freezes
nothing), ``rebuilt`` (no rebuilt view is listed) and ``faults`` (no fault is
listed), and in the tile ``macros`` and ``levels``. ``record`` is not
applicable in a ``--record`` run, which writes the figures rather than
compares them.

The top's repair stage (``flow/common/eco.tcl``) ran five rounds on the
extracted wires. The figures are the stage's own, at the slow corner for
setup and the worse corner for hold:

=======  ==========  ==========  ==========================================
round    setup       hold        cells added
=======  ==========  ==========  ==========================================
before   -1.281 ns   -0.099 ns   (510 violations of slew, load, fanout)
1        -0.819 ns   -0.016 ns   744, of them 119 delay cells, 517 buffers
2        +0.107 ns   +0.024 ns   170, of them 42 delay cells, 104 buffers
3        +0.114 ns   +0.017 ns   17
4        +0.111 ns   +0.051 ns   6
5        +0.110 ns   +0.051 ns   3, no violation left
=======  ==========  ==========  ==========================================

=============================  ==========================  ==========================
figure                         dof_tile-r18                boxfish_dof-r18
=============================  ==========================  ==========================
setup slack (func, slow)       +0.519 ns                   +0.110 ns
hold slack (fast)              +0.051 ns                   +0.051 ns
placed cells                   42,850 (37,442 logic)       38,215 (22,657 logic)
cell area, utilization         651,341 um2, 63.9%          713,174 um2, 58.4% with macros
clock latency, mean (slow)     2.35 ns                     3.60 ns
clock skew between registers   0.280 ns                    0.361 ns
port register skew             0.150 ns                    0.180 ns (limit 0.5 ns)
clock slew at registers        137 ps                      102 ps
power on the workload          16.9 mW, clock 7.0 mW       152.8 mW, clock 17.4 mW
static drop, worst rail        0.055%                      0.081%
coverage, lines and branches   99.0%, 97.3%                98.1%, 93.4%
mutants, all and control       93.3%, 75.0%                96.7%, 90.0%
DRC, LVS, antenna              0, clean, pass              0, clean, pass
=============================  ==========================  ==========================

The own checks of that run, by ``make signoff`` after the sign-off. The
self-tests of the layout checks and of the tile's floorplan check run in
``make ci``, the top's floorplan self-test in ``make signoff``:

============================  ==========================================  ==================
check                         run r18                                     self-test
============================  ==========================================  ==================
scan shift, tile              PASS, chains 1967 and 1967                  PASS (cut, swap)
scan shift, top               PASS, 12 chains, 21,263 scan flops          as above
reset, four-state, RTL        PASS                                        PASS
reset, four-state, netlist    FAIL, ``scan_out[2]`` unknown at 1250 ns    as above
slices after routing          PASS, 908 of 908 in place                   in ``make ci``
flat timing                   PASS, func slow setup +0.113 ns             in ``make ci``
clock report                  PASS                                        in ``make ci``
IR drop per rail, summed      PASS, 0.136% VDD, 0.131% VSS                in ``make ci``
TopMetal2 spacing (TM2.bR)    PASS, no line wider than 5 um               in ``make ci``
floorplan, tile and top       PASS, 11 and 13 items                       PASS, 9 bad tops
============================  ==========================================  ==================

Flat timing: func at the slow corner +0.113 ns setup and +0.098 ns hold, at
the fast corner +3.20 ns setup and +0.051 ns hold, and each tile's registers
within 0.053 ns of the top's mean arrival at the slow corner and 0.043 ns at
the fast corner. The clock report gives the top's registers at 3.43 to
3.79 ns at the slow corner (mean 3.60 ns) and 1.48 to 1.69 ns at the fast
corner (mean 1.57 ns), and the tile's at 1.96 to 2.24 ns and 0.82 to 0.96 ns.

The netlist reset check fails on the top's scan chain 2. Its last register,
``g_layer[0].u_stack.taps_2_q[30]``, drives ``scan_out[2]`` through a buffer
and loads bit 0 of the stacked line of age 1, which the column stack takes
from the line buffer. In the check's first field the stack reads words that
the line buffer has not written since power-up, and the SRAM model gives them
as unknown. A probe of the same simulation, outside the repository, printed
the read data of the layer's four macros each cycle from 1210 to 1280 ns:
two or more of them were unknown in the cycles before the register went
unknown at 1250 ns, and the register was known again at 1270 ns. Every other
output stayed known, and ``o_data`` was known in all 64 valid cycles. The
scan stitch orders each chain by placement. The earlier layouts passed this
check on the same stream, and which register ended their chain 2 was not
looked up. The check is left as it is, and its failure
stands as an open item of the main line.

Main line, run r24
------------------

Run r24 built both levels from an empty build folder in a fresh clone. The
tile's stages ran by ``make -j2 signoff-dof_tile dof_tile-views
SIGNOFF_FLAGS=--record`` from commit 88e97af, and the clone was moved to
commits 7305d4f and 1f7de75, which change only the repair stage's script, before
the top's repair stage began. ``make -j2 signoff SIGNOFF_FLAGS=--record`` at
commit 91988bd then found every earlier stage's content key unchanged, ran
the top's repair stage, final stage and GDS, and judged both levels. The tile
gave SIGNOFF PASS twice (dof_tile-r24, 28 passed). The top failed two checks:

==============  ======================================================================
check           result of boxfish_dof-r24
==============  ======================================================================
slack           FAIL, 35 of 36: func, slow corner, -0.0832 ns, one endpoint
                (``u_decoder.cfg_addr[1]`` to the configuration input of ``u_tile_0``)
electrical      FAIL, 15 of 19: 5 slew pins at the slow corner (worst
                ``g_layer[2].u_stack.taps_2_q[54]/D``, 2.647 ns against 2.507 ns),
                2 capacitance pins (``capture_q[45]`` of ``g_layer[2]``'s slot 0,
                323.6 fF against 300 fF), 3 drivers over the fanout limit of 8
                (``fanout21357`` 11, ``clkbuf_leaf_1_clock_tap_0_strip`` and
                ``clock_sram_line_0_1_3`` 10)
hold            met at every corner in both modes
==============  ======================================================================

Every other check of the top passed: SIGNOFF FAIL, 28 passed, failed
slack and electrical. Of the project's own checks in the same ``make
signoff``, flat timing failed at func slow (setup -0.0059 ns, hold
+0.132 ns) and the rest passed. The project's
four-state reset check passed on the final netlists (0 failures in 642
cycles, ``o_data`` not judged), and so did the scan shift simulation through
12 chains and 21,265 scan flops. Both were run by their scripts on the build
folder of r24 beside the sign-off. Chain 2 of the top now ends on
``g_layer[0].u_stack.taps_2_q[20]``, which the stitch found to be known
after reset.

Surviving mutants
-----------------

The ``mutants`` check passes at both levels with a few survivors. At commit
5ec9939, ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 2``
caught 28 of 30 mutants at the tile (control 15 of 20) and 30 of 30 at the top
(control 18 of 20), and set ``g_layer[1].u_bank.read_done_q`` never reset
aside by its rule for a RAM's idle pins. Each survivor was taken from the
specification to a port behaviour that would show it, and none was found.
Each mutation was then applied by hand to a copy of the RTL outside the
checkout, and the bench was built as sign-off builds it. Its nine runs, and
three seeds of a run that resets the block at random points in traffic with
stalls (60 resets a seed), were compared with the unmutated RTL cycle by cycle
at every port. No port differed in any run, though the mutated register did.
These runs and the random-reset bench are not in the repository, and no
survivor has a test that kills it.

In run boxfish_dof-r18 the top's check caught 29 of 30 mutants (control 18 of
20) and set mutant 6 aside by its rule for a RAM's idle pins. Its survivors
are ``u_sequencer.column_slot_q``, ``u_tile_2.a_valid`` and
``g_layer[1].u_bank.read_done_q``, each never reset. Run boxfish_dof-r17,
on the same RTL and netlist, set mutant 104 (``read_done_q``) aside instead
and caught 19 of 20 control mutants, so the set that the check draws and sets
aside differs from run to run. The reasons given below for ``column_slot_q``
and ``read_done_q`` come from the RTL alone, and no run of those mutated RTL
files was made.

================================================  ============================================================
survivor                                          why no port shows it
================================================  ============================================================
tile ``u_gate_out.enable``, ``cfg_we_q``; top     Each loads on every free-running clock edge from registers
``u_tile_2.a_valid``,                             that reset holds at 0. The synchronized reset releases on the
``g_layer[1].u_bank.read_done_q``                 second edge after ``rst_n`` rises, and ``rst_n`` is low for
(never reset)                                     at least two cycles, so each is 0 before reset ends. Only a
                                                  reset shorter than one clock, which the specification
                                                  forbids, shows ``u_gate_out.enable``.
top ``u_sequencer.column_slot_q`` (never reset)   It loads on the same gated edge that sets ``column_valid_q``,
                                                  at every column, and the column stack reads it only with
                                                  that valid bit, so no value from before the first column
                                                  after reset is read.
tile ``u_miss.chroma_last``,                      The first column after any reset is a field's first column
``u_position.index_last`` (never reset)           (``col_sof``), which sets the index to 0 and takes the right
                                                  neighbour's chroma. The stale value is overwritten at column
                                                  1 before it is read.
tile ``u_config.take`` inverted                   The shadow set changes only in the five writes after a field
                                                  start, at least R + 2 cycles after the last flush column,
                                                  and the first column of a field takes its coefficients from
                                                  the shadow set either way.
top ``u_tile_2.col_valid_q`` stuck at 1 in the    The extra takes fall only in idle cycles between a field's
configuration take                                first column and column 1, where no shadow write can fall.
tile ``tile_config`` offset-enable decode         The top writes all five words in order, and the last write
inverted                                          computes the offset from the two new words. The offset is
                                                  read only at a field's first column, two lines later.
tile ``u_reciprocal.remainder_carry_g3[4]``       The flip changes the quotient for 21 weight sums between 256
inverted                                          and 32,767 (the reciprocal alone, simulated for every sum).
                                                  None of them is among the 557 sums that R = 3 can produce.
================================================  ============================================================

Faults above the design's reach
-------------------------------

Sign-off's bench and mutants run the design at its gather reach of 3, where
code that exists only for larger reaches is not elaborated. One such fault
passed every check of the project: the line of ``tile_window`` that carries
``real_s`` from slot to slot (inside ``g_next``, which exists for R ≥ 4)
deleted. ``make bench-reach`` (in ``make ci``) now builds the whole design at
R = 4, 5 and 6 and runs all twelve bench runs at each, on golden vectors that
the reference model writes for that reach. At commit cc1253f the unmutated
RTL passed every run at each reach (490 s with four jobs, beside a layout
run). A copy of that tree with the line deleted, outside the checkout, failed
all twelve runs at R = 6 (``make bench-reach BENCH_REACHES=6``), since
``real_s`` in slots 2 and up is never set and no pixel leaves the tile::

    [30537] FAIL case sharp_flat: 256 golden pixels never left
    [43582] FAIL random seed 1: no progress for 30000 cycles, 3824 pixels still expected

The deleted line was not run at R = 4 or 5, where it also exists. Sign-off's
``mutants`` check draws its mutants at R = 3 only, so it still cannot draw
faults of this kind.
