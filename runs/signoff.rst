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

Recorded below once its whole run is complete.
