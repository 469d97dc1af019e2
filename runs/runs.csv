run,date,level,stage,R,cells,area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,notes
boxfish_dof-p0,2026-12-24,boxfish_dof,global place,4,,,,,,,,,flow development netlist with the 16 line buffer macros; repair_design stopped on the macros' A_DOUT capacitance limit (RSZ-0169); line buffer Liberty taken from the kit's reference libraries since
boxfish_dof-p1,2026-12-24,boxfish_dof,global route,4,29120,558044,54.3,-0.457,-0.700,-0.227,84,,estimated tile abstract 900 x 600 um with estimated pin timing; Metal2 0.65 and Metal3 0.5 overflow at the bank channel mouths
boxfish_dof-p2,2026-12-24,boxfish_dof,global route,4,29120,558044,54.3,-0.457,-0.700,-0.227,0,,same placement with Metal2 0.5 and Metal3 0.3; wire length 4.96 to 4.34 m
boxfish_dof-p3,2026-12-24,boxfish_dof,detailed place,4,29124,558080,54.3,0.561,0.000,-0.227,0,,soft blockage in the pair gaps and repair after legalization; largest legalization move 354 to 8 um
boxfish_dof-p4,2026-12-24,boxfish_dof,detailed place,4,29256,559169,54.3,1.117,0.000,-0.229,0,,capture registers fixed at their A_DOUT pins (pin to register 320 to 16 um); supplies joined after placement
boxfish_dof-p5,2026-12-24,boxfish_dof,global route,4,28811,549484,54.2,1.084,0.000,-0.252,0,,newer top RTL with the tile RTL read as a black box; estimated tile abstract as in p1 to p4
boxfish_dof-p6,2026-12-24,boxfish_dof,global route,4,28427,547834,57.7,0.605,0.000,-0.256,8,,tile views written from the tile flow's placed database (1275.84 x 850.5 um); setup repaired to a 0.3 ns margin after legalization; compositor placed in the column surplus east of bank 2
boxfish_dof-p7,2026-12-24,boxfish_dof,global route,4,28352,548137,57.7,0.771,0.000,-0.253,0,,soft blockage over each column surplus; compositor and output stage in the east region; wire length 4.86 to 4.62 m
boxfish_dof-p8,2026-12-24,boxfish_dof,global route,4,28049,545733,57.7,1.090,0.000,-0.236,0,,p7's flow rebuilt from an empty build folder on the RTL list of designs/boxfish_dof.json (later top RTL revision) with the same tile views
dof_tile-s3,2026-12-24,dof_tile,synthesis,3,38053,534064,,,,,,,commit 3f2e137 with the reach set from make; cells and area without ABC buffers; 75525 with them
dof_tile-s4,2026-12-24,dof_tile,synthesis,4,39902,561901,,,,,,,commit 3f2e137 at its default reach; 79015 cells with ABC buffers; same netlist at 2 and 4 threads
dof_tile-s5,2026-12-24,dof_tile,synthesis,5,41738,594451,,,,,,,commit 3f2e137 with the reach set from make; 82353 with ABC buffers
dof_tile-s6,2026-12-24,dof_tile,synthesis,6,43591,626435,,,,,,,commit 3f2e137 with the reach set from make; 85816 with ABC buffers
dof_tile-p1,2026-12-24,dof_tile,detailed place,4,42420,635688,59.6,-0.143,-2.32,0.031,0,,earlier RTL state; no slices; global route setup -1.059 ns
dof_tile-p2,2026-12-24,dof_tile,detailed place,4,42412,635590,59.5,-0.377,-4.95,0.081,0,,same netlist as p1; slices with a bit every other row; quotient paths 0.23 ns longer; global route setup -1.162 ns
dof_tile-p3,2026-12-24,dof_tile,detailed place,4,42415,635621,59.6,-0.147,-1.23,0.025,0,,same netlist as p1; slices with a bit every row in the middle of the core (kept); global route setup -1.144 ns
dof_tile-p4,2026-12-24,dof_tile,detailed place,4,42925,645059,59.4,-0.326,-13.44,0.026,,,commit 3f2e137; repair stopped on reset recovery with the reset port at 6.0 ns
dof_tile-p5,2026-12-24,dof_tile,detailed place,4,42936,645085,59.4,-0.115,-2.57,0.026,0,,commit 3f2e137; reset port at 4.0 ns; worst path in u_reciprocal through 50 cells; global route setup -1.537 ns
dof_tile-p6,2026-12-24,dof_tile,detailed place,4,42954,649218,59.7,-0.126,-1.06,0.031,,,tile RTL edited after 3f2e137 (39967 cells without buffers); scan enables joined behind the scan_en port buffer; worst path u_reciprocal through 42 cells
dof_tile-p7,2026-12-24,dof_tile,detailed place,3,40309,607087,59.5,-0.168,-2.58,0.028,,,gather reach 3; one-bit slice registers and stage columns packed west to east; views for the top written from this placement
boxfish_dof-p9,2026-12-24,boxfish_dof,global route,3,28079,546702,57.3,0.310,0.000,-0.255,0,,gather reach 3; tile views from dof_tile-p7 (1247.52 x 831.60 um); die 6274.56 x 2509.92 um; hold misses on the SRAM inputs left for repair after the clock tree
dof_tile-r0,2026-12-24,dof_tile,detailed place,3,41112,612968,60.1,-0.632,-30.58,0.028,,,scan chains stitched; ten sg13g2_buf_1 fanout buffers on the worst reciprocal path
dof_tile-r1,2026-12-24,dof_tile,global route,3,43695,692299,67.9,-1.994,-20.21,0.061,0,,commit c47fcbf with sg13g2_buf_1 kept out; port budgets counted from an ideal clock after the tree; stopped before detailed routing
dof_tile-r2,2026-12-25,dof_tile,sign-off,3,42805,678188,66.5,0.261,0.000,0.026,0,32398,commit 0ad0cf9; budgets from the built tree; sign-off setup and hold at slow and fast; DRC count is M2.d 30421 + M3.d 1975 + M2.b 2 with the router's patches lost in extraction
dof_tile-r3,2026-12-25,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,commit 5111293 scripts; final database written before extraction; clock fanout split; antenna stage 11 nets to 0; every check passes but the record
boxfish_dof-r1,2026-12-25,boxfish_dof,sign-off,3,34008,690377,58.3,-4.748,-88.50,-0.352,13,0,commit 4dff7aa scripts with the tile of dof_tile-r3; global route ended with 13 overflowed edges and skipped its repair rounds; the antenna stage stopped with DRT-1231 and the final database was written from the detailed route with 55 antenna nets; DRC and LVS clean
boxfish_dof-r2a,2026-12-25,boxfish_dof,global route,3,34357,693197,58.3,-1.569,-7.07,-0.687,8,,decoder enables registered from the skid buffer's next head; tree balanced by branch (registers 7.105 to 7.533 ns at the tree stage); no repair rounds; overflow at the mouths of bank 0's upper pin channel
boxfish_dof-r2b,2026-12-25,boxfish_dof,global route,3,35358,714984,58.4,-0.378,-0.53,0.009,0,,r2a's tree with Metal3 0.15 and Metal5 0.05 held back and the repair rounds run; detailed route extracted by the flow at -0.649 ns and -0.094 ns with 397 slew capacitance and fanout pins over their limits
boxfish_dof-r2c,2026-12-25,boxfish_dof,global route,3,35305,715398,58.4,0.016,0.00,0.036,0,,enable registers beside their gates; slew repair in every routed round; 63 antenna nets after detailed routing and 0 after the antenna stage; before repair on the extracted wires 291 slew and 69 capacitance pins over at the slow corner
boxfish_dof-r2d,2026-12-25,boxfish_dof,global route,3,34749,711686,58.4,,,,940,,slew and load repaired to half their limits at the tree stage; buffers in the gaps between each bank's macro pairs; global route stopped on overflow and the margins were taken out
dof_tile-r4,2026-12-25,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,clean make signoff of commit 58e81b8 from a fresh clone; same final database as dof_tile-r3; SIGNOFF PASS
boxfish_dof-r3,2026-12-25,boxfish_dof,sign-off,3,35761,722743,58.5,-0.430,-3.35,0.017,0,0,clean make signoff of commit 58e81b8 on dof_tile-r4 in 127 minutes; fails on setup (cfg_wdata to the tiles) and slew (line buffer inputs of the lower pair) and capacitance; port register skew 0.551 ns; clock-pin slew 219 ps on 5 pins; antenna and hold met; repair stage on nominal extraction with drivers buffered only at the driver
boxfish_dof-r4,2026-12-25,boxfish_dof,sign-off,3,36376,733651,58.5,0.054,0.000,0.036,0,0,commit 8ee0fc4 by make in a copy of r3's clean build (content keys reran the repair stage onward); repair stage on extraction scaled to the sign-off corners with buffers at far load groups; setup and hold and capacitance and antenna met; 1 slew pin; port register skew 0.625 ns; clock-pin slew 225 ps on 2 pins; the slack item failed only on its stale pending row
boxfish_dof-r5a,2026-12-25,boxfish_dof,sign-off,3,36356,733453,58.5,0.070,0.000,0.035,0,,"development run in its own build folder: the repair stage of commit e9a7fa8 on the antenna database of r4, then the final stage and sign-off; 13 late clock branches moved in the first round and 2 in the second; clock-pin slew passes (88 ps worst at typ); port register skew 0.514 ns (3 layer 3 skid registers on a trunk net that a moved branch had joined); every slew, capacitance and fanout item passes; one antenna net left after the fourth round; its DRC session was killed by the kernel for memory and its tile was not judged in that folder, so DRC, LVS and the levels were not decided"
dof_tile-r5,2026-12-25,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,clean make -j2 signoff of commit 8e91e5a from a fresh clone with an empty build folder; same figures as dof_tile-r3 and r4; SIGNOFF PASS with --record and again with --release (29 passed)
boxfish_dof-r5,2026-12-25,boxfish_dof,sign-off,3,36351,733146,58.5,0.049,0.000,0.004,0,0,"clean make -j2 signoff of commit 8e91e5a on dof_tile-r5 in 157 minutes with the own checks; the clock tree stage gave a different database than in r3 from the same inputs; repair stage in 5 rounds moved 33 clock branches; SIGNOFF FAIL on the port register skew only (0.596 ns, layer 3 skid control registers on a leaf hidden from the clock step by a dummy load); every electrical item, antenna, DRC and LVS pass; own flat timing fails at -0.056 ns on cfg_addr to the tile's cfg_wdata_q"
boxfish_dof-r6a,2026-12-25,boxfish_dof,sign-off,3,,,,0.052,0.000,0.002,0,,"development run in its own build folder: the repair stage of commit 3d5777d (clock step looking through dummy loads) on the antenna database of r5, then the final stage and sign-off of clocks, slack, electrical and antenna only; port register skew 0.302 ns (clocks pass); setup and hold and antenna pass; electrical fails on 2 slew pins (2.834 ns against 2.507 ns) and 1 capacitance pin (300.4 fF against 300 fF) that the fifth and last repair round left; DRC, LVS and the other checks not run"
dof_tile-r6,2026-12-25,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,clean make -j2 signoff of commit fd4efb9 from a fresh clone with an empty build folder; same layout figures as dof_tile-r5; SIGNOFF PASS (28 passed); its timing views now written on each corner's scaled parasitics
boxfish_dof-r6,2026-12-25,boxfish_dof,global route,3,,,,,,,19,,clean make -j2 signoff of commit fd4efb9 on dof_tile-r6's new views; stopped at the global route with 19 edges over (GRT-0116): bank 0's upper pin channel 1 to 2 tracks over at x = 201.6 and 799.2 um and a decoder clock net across the corner of the slot 3 macro; the same clock tree database routed without overflow with Metal3 holding back 0.10 (commit b328285); not judged
dof_tile-r7,2026-12-25,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,clean make -j2 signoff of commit 33739a9 from a fresh clone with an empty build folder; same layout figures as dof_tile-r5 and r6; SIGNOFF PASS (28 passed)
boxfish_dof-r7,2026-12-25,boxfish_dof,global route,3,,,,,,,0,,"clean make -j2 signoff of commit 33739a9; first global route without overflow; the second repair round stopped with GRT-0228 (the incremental router counted an edge's usage below zero); the stage now routes such a round afresh (commit ed130e9), which on this run's clock tree database ended at setup -0.371 ns and hold +0.016 ns at global route; not judged"
dof_tile-r8,2026-12-25,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,clean make -j2 signoff of commit ed130e9 from a fresh clone with an empty build folder; same layout figures as dof_tile-r5 to r7; SIGNOFF PASS (28 passed); timing views on each corner's scaled parasitics
boxfish_dof-r8,2026-12-25,boxfish_dof,sign-off,3,36822,745996,58.6,0.021,0.000,0.026,0,0,"clean make -j2 signoff of commit ed130e9 on dof_tile-r8's views; clock tree and global route databases byte for byte those of r6 and r7; second repair round at global route routed afresh after GRT-0228; repair stage in 6 rounds moved 129, 4 and 3 clock branches; SIGNOFF FAIL on the port register skew only (0.707 ns at slow, 66 of 340 port registers early, the layer 0 skid head registers); setup, hold, every electrical item, antenna, DRC and LVS pass"
dof_tile-r9,2026-12-25,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,"clean make -j2 signoff of commit eb0ffce from a fresh clone with an empty build folder; same layout figures as dof_tile-r5 to r8; SIGNOFF PASS (28 passed); Liberty views with the input checks timed with the derates, setup at a stated input slew of 0.4 ns"
boxfish_dof-r9,2026-12-26,boxfish_dof,sign-off,3,37495,749897,58.6,0.058,0.000,0.015,0,0,"clean make -j2 signoff of commit eb0ffce on dof_tile-r9's views (tile inputs held to 0.4 ns); global route 0 overflow; repair stage in 7 rounds moved 59, 25 and 23 late clock branches and delayed 31, 19 and 11 early ones (122 delay cells); SIGNOFF PASS (30 passed); port register skew 0.473 ns at slow (limit 0.5); every own check passes, flat timing +0.147 ns"
dof_tile-r10,2026-12-26,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,"clean make -j2 signoff of commit 6dae640 in a fresh clone; every database and view of the tile the same byte for byte in runs r11, r12 and r13; SIGNOFF PASS (29 passed)"
boxfish_dof-r10,2026-12-26,boxfish_dof,repair,3,35795,724094,58.5,-1.483,-3.070,-0.125,0,,"clean make -j2 signoff of commit 6dae640 in a fresh clone; databases the same as r11 up to detailed placement; clock tree database differs from r11 in the orientation of six tree buffers (optimize_mirroring); global route ended at +0.106 ns setup and -0.345 ns hold; repair stage began at the figures given and stopped with a segmentation fault in the incremental global route of its second round; the own checks' make started the stage again, which was stopped; not signed off"
boxfish_dof-r11,2026-12-26,boxfish_dof,global route,3,,,,,,,,,"clean make -j2 of commit 6dae640 to global route in a second clone at another path, under env -i with an empty HOME; same databases as r10 up to detailed placement, clock tree database differs from r10 (six tree buffers flipped); stopped in global route"
dof_tile-r12,2026-12-26,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,clean make -j2 signoff of commit 2c100b6 in a fresh clone; every database and view the same byte for byte as dof_tile-r10 and r13; SIGNOFF PASS (29 passed)
boxfish_dof-r12,2026-12-26,boxfish_dof,sign-off,3,37003,745746,58.6,0.024,0.000,0.036,0,0,"clean make -j2 signoff of commit 2c100b6 in a fresh clone, 5 h 7 min beside other runs; top clock tree stage without optimize_mirroring; test_mode repaired and slew and capacitance repaired to 10% inside the limits; repair stage in 5 rounds; SIGNOFF PASS (31 passed with the record check); port register skew 0.427 ns at slow; every own check passes, flat timing +0.024 ns setup, +0.028 ns fast hold; make handoff and its self-test pass on a copy of the build at commit 2119293"
boxfish_dof-r13,2026-12-26,boxfish_dof,repair,3,,,,,,,0,,"clean make -j2 signoff of commit 2c100b6 in a fresh clone at another path under env -i with an empty HOME and no PDK_ROOT, started 2.4 h after r12; every database of both levels the same byte for byte as r12 up to the top's final database after the repair stage; sign-off still running when recorded"
dof_tile-r14,2026-12-26,dof_tile,sign-off,3,42837,679155,66.6,0.147,0.000,0.028,0,0,"release 1.1: clean make -j2 signoff SIGNOFF_FLAGS=--record of commit e3bc87c in a fresh clone with an empty build folder; every database the same byte for byte as dof_tile-r12; SIGNOFF PASS (28 passed, record written); signoff run --release SIGNOFF PASS (29 passed)"
boxfish_dof-r14,2026-12-26,boxfish_dof,sign-off,3,37003,745746,58.6,0.024,0.000,0.036,0,0,"release 1.1: clean make -j2 signoff SIGNOFF_FLAGS=--record of commit e3bc87c in a fresh clone with an empty build folder, 267 min with the own checks beside development runs; every database the same byte for byte as boxfish_dof-r12 up to 12_final.odb; SIGNOFF PASS (30 passed, record written); signoff run --release SIGNOFF PASS (31 passed); port register skew 0.427 ns at slow; every own check passes, flat timing +0.024 ns setup, +0.028 ns fast hold"
boxfish_dof-a19,2026-12-26,boxfish_dof,global route,3,34716,707843,58.4,-0.001,0.000,0.051,0,,"designed top clock distribution (record Clock distribution, attempt a19) on boxfish_dof-r12's placed database, tree stage and global route on four threads: mean register insertion 3.272 ns, spread 0.428 ns slow and 0.269 ns fast, port register skew 0.129, 0.080 and 0.066 ns, tiles +0.11 to +0.22 ns against the mean, on the global route's estimate; not routed further"
dof_tile-t7,2026-12-27,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"tile clock tree of sg13g2_buf_8 and sg13g2_buf_4 from an sg13g2_buf_8 root, registers beside a net's buffers behind a leaf buffer, global-route rounds to 0.15 ns setup (record Clock distribution, section The tile's tree, routed); stages from the tree stage on in a copy of dof_tile-r12's build, not a clean run; signoff run into its own folder: 28 passed, failed record only (area, power, setup beyond release 1.1's recorded figures); clock network 6.98 mW against 12.51 mW on the workload, port skew 0.150 ns"
boxfish_dof-a23,2026-12-27,boxfish_dof,sign-off,3,35911,725384,58.5,0.181,0.000,-0.023,0,0,"designed top clock distribution, trunk rule of twice the spacing, repair stage with the rule off (record Clock distribution, attempt a23), from the tree stage on in a copy of boxfish_dof-r12's build with dof_tile-r12's tile, not a clean run; SIGNOFF FAIL (29 passed; failed slack: hold -0.023 ns at 25 input registers at fast, and record: area); mean insertion 3.58 ns, spread 0.79 ns slow and 0.39 ns fast, port skew 0.310 ns, own clock network 27.07 mW"
boxfish_dof-a24,2026-12-27,boxfish_dof,sign-off,3,,679740,58.2,0.013,0.000,-0.112,0,0,"designed top clock distribution with local trees of sg13g2_buf_8, lines delayed by sg13g2_buf_4 stages and a calibrated clock wire estimate (record Clock distribution, attempt a24), on dof_tile-t7's tile, placed anew, repair stage e4 with setup in each scan mode; not a clean run; SIGNOFF FAIL (28 passed; failed slack: hold -0.112 ns slow, -0.046 ns fast at layer inputs to the skid spare registers; levels: the tile's run failed record; record: area, power); mean insertion 3.75 ns, spread 0.82 ns slow and 0.43 ns fast, port skew 0.200 ns, tiles -0.36 to +0.11 ns flat, own clock network 16.45 mW, sign-off power 150.75 mW"
boxfish_dof-a26,2026-12-27,boxfish_dof,repair (stopped),3,,,,,,,,,"flow of commit 735fe25 (tile mean insertion, tree-stage leaf levelling) from the tree stage on boxfish_dof-a24's placement and dof_tile-t7's tile; stopped in the repair stage's first round; registers routed before repair 3.410 to 4.105 ns (spread 0.695 ns, 0.647 ns with each line at a common mean), slow corner without derates (record Clock distribution, attempts a25 to a29)"
boxfish_dof-a27,2026-12-27,boxfish_dof,repair (stopped),3,,,,,,,,,"as a26 with each clock gate's loads halved into groups behind copies of the gate (57 gates split, 148 copies); stopped in the repair stage's first round; registers routed before repair 3.305 to 4.973 ns, groups under 16 registers up to 400 um wide 1.22 ns late"
boxfish_dof-a28,2026-12-27,boxfish_dof,sign-off (stopped),3,,,,,,0.015,0,,"as a27 with loads grouped by position within 100 um of each group's centre (70 gates split, 195 copies); repair stage 4 rounds to +0.054/+0.015 ns; sign-off stopped after timing, electrical and LVS (DRC not run): hold -0.0098 ns fast at l2_data[20] to the skid spare register, budgets counted from another register than sign-off's; electrical, equiv, structure, gatesim, clocks, ir, mutants, lvs passed; hold_ns is the repair stage's"
boxfish_dof-a29,2026-12-27,boxfish_dof,sign-off,3,36153,677207,58.2,-0.084,-0.084,0.028,0,0,"commit f192312: as a28 and each gate moved to its group with its enable register; not a clean run; SIGNOFF FAIL (27 passed; failed slack: setup -0.084 ns at l0_data[29]; electrical: 300.8 fF on capture_q[47]/Q; levels: the tile's run failed record; record: area, power); mean insertion 3.64 ns, spread 0.447 ns slow and 0.192 ns fast, port skew 0.236 ns, tiles +0.033 to +0.123 ns flat, own clock network 16.49 mW, sign-off power 150.80 mW, DRC 0 in 67 minutes"
boxfish_dof-a29e,2026-12-27,boxfish_dof,sign-off (stopped),3,,,,0.148,,0.034,0,,"repair stage of commit 53247ce (constraints read again on the extracted wires) run once more on boxfish_dof-a29's repaired database, one round; sign-off stopped after LVS (DRC not run): slack passed at every mode and corner (36 of 36), electrical failed on the same net (300.7 fF); wns_ns and hold_ns are the repair stage's"
boxfish_dof-a29f,2026-12-27,boxfish_dof,sign-off (timing group),3,,,,0.183,0.000,0.027,0,,"repair stage of commit c93ea21 (each check's full list) run once on boxfish_dof-a29e's final database: two buffers on capture_q[47]/Q; signoff run --only timing: 8 of 8 passed (electrical 19 of 19, slack 36 of 36), setup +0.183 ns slow, hold +0.027 ns fast; its whole sign-off run did not end before the stop"
dof_tile-r15,2026-12-27,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"clean make -j2 signoff SIGNOFF_FLAGS=--record of commit ef0a4b6 in a fresh clone with an empty build folder; final database and views the same byte for byte as dof_tile-t7; SIGNOFF PASS (28 passed, record written); clock network 6.98 mW, power 16.92 mW on the workload"
boxfish_dof-r15,2026-12-27,boxfish_dof,sign-off,3,36141,677196,58.2,-0.152,-0.152,0.022,0,0,"same clean run as dof_tile-r15; the same as boxfish_dof-a29 through the antenna stage; repair stage of 5 rounds ended at setup -0.153 ns on the 700 um net from _32339_ to u_decoder.g_layer[0].take_q[3] (record Clock distribution, section Clean run r15); SIGNOFF FAIL (29 passed; failed slack: setup -0.152 ns func slow); own checks pass but flat timing (func slow setup -0.228 ns, same path); mean insertion 3.63 ns slow, port skew 0.207 ns, clock skew 0.403 ns, power 150.86 mW, IR 0.086%; 237 minutes to the end of the own checks"
boxfish_dof-a30,2026-12-27,boxfish_dof,sign-off (timing group),3,,,,0.180,0.000,0.016,0,,"repair stage of commit b44507c (far nets of failing setup paths driven; before its rule for going on) on boxfish_dof-r15's antenna database in a copy of its build, not a clean run; 3 rounds, 131 far nets listed in round 1; ended with 10 slew and fanout misses of its third round; signoff --only timing: SIGNOFF FAIL (7 passed; failed electrical), setup +0.180 ns slow, hold +0.016 ns fast (record Clock distribution, section Clean run r15 and far nets on failing paths)"
boxfish_dof-a30b,2026-12-27,boxfish_dof,sign-off,3,36425,683238,58.2,0.177,0.000,0.017,0,0,"one more round of the repair stage of commit b44507c on boxfish_dof-a30's repaired database (the round that its rule for going on would run), in a copy of r15's build, not a clean run: 9 cells, 0 violations; SIGNOFF FAIL (30 passed; failed record only: area and power against release 1.1's figures); DRC 0, LVS clean, port skew 0.174 ns, power 150.94 mW, IR 0.085%; flat timing and clock report pass"
dof_tile-r16,2026-12-28,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"clean make -j2 signoff SIGNOFF_FLAGS=--record of commit a199374 in a fresh clone with an empty build folder; SIGNOFF PASS (28 passed, record written, no figure changed); the same figures as dof_tile-r15"
boxfish_dof-r16,2026-12-28,boxfish_dof,repair (stopped),3,,,,-0.386,,-0.030,0,,"same clean run as dof_tile-r16; repair stage before -1.321 ns setup and -0.069 ns hold, round 1 -0.540/-0.012, round 2 -0.386/-0.030, then stopped: the worst path ran from u_sequencer.x_zero through the join's split test and pop to u_decoder.g_layer[0].take_q[0]; hold misses left on endpoints that the resizer timed as met on its own estimate; mended by commits 7fcfc67 and 42c17b5; no sign-off and no own checks"
boxfish_dof-r17,2026-12-28,boxfish_dof,sign-off,3,38215,713174,58.4,0.110,0.000,0.051,0,0,"top of commit 42c17b5 from synthesis in the build of run r16, on the tile of dof_tile-r16, not a clean run; repair stage before -1.281 ns setup and -0.099 ns hold with 510 violations, 5 rounds, 0 violations after; signoff run at commit 8642735 (RTL and flow as 42c17b5): SIGNOFF FAIL, 29 passed, failed levels only (the tile's sign-off of r16 predates the top's RTL files), record open on its pending row; port register skew 0.180 ns, clock skew 0.361 ns, power 152.76 mW, IR 0.081%, DRC 0, LVS clean"
dof_tile-r18,2026-12-28,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"clean make -j2 signoff SIGNOFF_FLAGS=--record of commit 8642735 in a fresh clone with an empty build folder; final database, netlist, LEF and Liberty views the same byte for byte as those of dof_tile-r16, GDS and SPEF apart from their time stamps; SIGNOFF PASS (28 passed, record written, no figure changed); clock network 6.98 mW, power 16.92 mW, IR 0.055%"
boxfish_dof-r18,2026-12-28,boxfish_dof,sign-off,3,38215,713174,58.4,0.110,0.000,0.051,0,0,"same clean run as dof_tile-r18, top's sign-off with the empty pending list of commit 07a7c16; final database, netlist and DEF the same byte for byte as those of boxfish_dof-r17, GDS and SPEF apart from time stamps; repair stage 5 rounds from -1.281/-0.099 ns to +0.110/+0.051 ns; SIGNOFF PASS (30 passed, record written); port register skew 0.180 ns, clock skew 0.361 ns, mean insertion 3.60 ns slow, power 152.76 mW, IR 0.081%; own checks pass but the netlist reset check (scan_out[2] unknown at 1250 ns); 324 minutes to the end of the own checks"
dof_tile-r19,2026-12-29,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"clean make -j2 signoff SIGNOFF_FLAGS=--record of commit 5b60217 (new join at the top, tile RTL and flow unchanged) in a fresh clone with an empty build folder, started 04:59; final database, LEF and Liberty views the same byte for byte as those of dof_tile-r18; SIGNOFF PASS (28 passed); mutants 93.3%, control 75.0%, lines 99.0%, branches 97.3%; the top of this run was stopped in round 6 of its repair stage (setup -1.013 ns, hold -0.083 ns at its start, placement +0.189 ns; +0.036 ns setup and +0.015 to +0.051 ns hold from round 1 on, rounds 2 to 6 on the 92, 5, 6, 4 and 1 slew, capacitance or fanout misses that the round before left) and made no top record"
dof_tile-r20,2026-12-29,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"clean make -j2 signoff SIGNOFF_FLAGS=--record of commit d46a759 (join after its third mend at the top, tile RTL and flow unchanged) in a fresh clone with an empty build folder, started 16:47; final database, LEF and Liberty views the same byte for byte as those of dof_tile-r19 and r18; SIGNOFF PASS (28 passed); mutants 93.3%, control 75.0%, lines 99.0%, branches 97.3%; power 16.92 mW, clock network 6.98 mW, IR 0.055%; top placement +0.074 ns, its repair stage began at -2.401 ns setup and -0.204 ns hold"
boxfish_dof-r20,2026-12-29,boxfish_dof,repair,3,,,,-0.674,-12.670,0.050,0,0,"same clean run as dof_tile-r20 (commit d46a759); synthesis 26,104 cells; placement +0.074 ns; repair stage from -2.401/-0.204 ns (worst a 0.41 pF net at 6.0 ns slew into g_layer[0].u_stack.taps_2_q[130], fixed in round 1); rounds 1 to 4 at -0.267, -0.319, -0.414 and -0.674 ns setup (hold -0.063, -0.048, +0.051, +0.050 ns), every worst path u_join.g_layer[3].state_q[0] to u_join.beyond_q (rule 7 loss, maximum of the losers' positions, zone subtraction; in round 2 with eight rebuffer cells in series from the placement stage and 0.43 ns of clock skew against it); round 5 stopped in repair_design with RSZ-0074 (no global route tree for the net of u_join.g_layer[3].state_q[0]); the run was stopped there, no top sign-off; commit 38aa3f9 moves that maximum off the path"
boxfish_dof-r21,2026-12-30,boxfish_dof,antenna,3,,,,,,,0,,"clean make -j2 signoff SIGNOFF_FLAGS=--record of commit c8f6f94 in a fresh clone with an empty build folder, started 13:47; the top was routed (global route rounds at -0.464 and -1.560 ns, detail route with 0 violations) and was in its antenna stage when the run was stopped at 16:30, because commit eb87f68 had changed the join; its tile's final database, LEF and Liberty views are the same bytes as those of dof_tile-r22 and its tile sign-off was stopped unfinished; no figure of this run is used"
dof_tile-r22,2026-12-30,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"clean make -j2 signoff SIGNOFF_FLAGS=--record of commit eb87f68 (join after its fourth mend at the top, tile RTL and flow unchanged) in a fresh clone with an empty build folder, started 15:26; SIGNOFF PASS (28 passed); mutants 93.3%, control 75.0%, lines 99.0%, branches 97.3%; power 16.92 mW, clock network 6.98 mW, IR 0.055%; the figures of dof_tile-r20"
boxfish_dof-r22,2026-12-30,boxfish_dof,repair,3,,,,-0.204,-0.350,0.007,0,0,"same clean run as dof_tile-r22 (commit eb87f68); synthesis 25,686 cells; placement +0.146 ns; global route +0.033/+0.058 ns; detail route 0 violations; repair stage from -0.984/-0.076 ns on the extracted wires (10 failing endpoints, worst g_layer[1].u_stack.flags_1_q[8] to taps_2_q[126]); round 1 added 760 cells, detail route 575 s and five antenna repairs with full antenna routes of 445 to 596 s each (122, 7, 1, 1, 2 then 0 nets over the ratio) and ended at 19:22 at -0.204 ns setup (TNS -0.35 ns), +0.007 ns hold, with 76 slew, 21 capacitance and 12 fanout misses at the slow corner; worst path g_layer[3].u_skid.head_q[30] to u_join.further_q[11] (the new position compare of rule 7); the run was stopped there, no top sign-off"
dof_tile-r23,2026-12-31,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"clean make -j2 signoff SIGNOFF_FLAGS=--record of commit 88e97af (join after the mend of rule 7 for pixel beats ahead of the next field, tile RTL and flow unchanged) in a fresh clone with an empty build folder; SIGNOFF PASS (28 passed); mutants 93.3%, control 75.0%, lines 99.0%, branches 97.3%; power 16.92 mW, IR 0.055%; the figures of dof_tile-r20; its build folder was lost with the machine"
boxfish_dof-r23,2026-12-31,boxfish_dof,repair,3,38664,,58.4,-0.249,-0.550,,0,0,"same clean run as dof_tile-r23 (commit 88e97af); synthesis 25,809 cells; placement +0.089 ns; global route -0.186 ns (l2_data[25] to u_decoder.g_layer[2].take_q[3]); detail route 0 violations; antenna stage 111, 3, 1 and 0 nets over the ratio; repair stage from -1.353 ns setup (TNS -6.55 ns) and -0.296 ns hold; rounds 1 to 5 at -0.123, -0.047, -0.282, -0.046 and -0.249 ns setup (round 1 hold -0.015 ns, round 2 +0.050 ns); at round 5 the worst path ran from u_join.g_layer[1].u_skid.head_valid through five sg13g2_buf_8 far-load buffers in series to u_join.too_low[1]; the machine stopped after round 5 had been judged, no top sign-off; the stage then kept its last round, so commit 7305d4f keeps the best routed round and adds no far buffer ahead of buffer inputs alone"
dof_tile-r24,2026-12-31,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"run r24: make -j2 signoff-dof_tile dof_tile-views SIGNOFF_FLAGS=--record started at 04:52 in a fresh clone of 88e97af with an empty build folder under /var/cache, the clone moved to 7305d4f and 1f7de75 during the run (repair-stage script only, which the tile does not run), then make -j2 signoff SIGNOFF_FLAGS=--record at 91988bd reused every stage by content key and signed the tile off again; SIGNOFF PASS (28 passed) both times; final setup +0.403 ns at the flow's report; the figures of dof_tile-r20"
boxfish_dof-r24,2026-12-31,boxfish_dof,sign-off,3,,,,-0.083,-0.083,,0,,"same run as dof_tile-r24, top of commit 91988bd (join of d5f6422); synthesis 25,809 cells; placement +0.089 ns; global route -0.186 ns; detail route 0 violations; antenna stage 111, 3, 1 and 2 nets over the ratio (routes of 986 to 1228 s); repair stage from -1.353/-0.296 ns, round 1 -0.134/+0.028 ns (590 cells), round 2 -0.083/+0.037 ns (64 cells), round 2 kept; sign-off failed on slack (one endpoint, u_decoder.cfg_addr[1] to u_tile_0, -0.0832 ns func slow) and electrical (5 slew pins up to 2.647 ns against 2.507 ns, 2 capacitance pins up to 323.6 fF against 300 fF, 3 fanout drivers at 10 and 11 against 8); hold met at every corner and mode; the project's reset-x check and scan shift simulation pass on its netlists"
dof_tile-r25,2027-01-01,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"run r25: make -j2 signoff SIGNOFF_FLAGS=--record in a fresh clone with an empty build folder under /var/cache, the tile's stages started at commit 507f35e and went on at edb1611 and f493e72, whose tile files are the same (the start at edb1611 stopped in the top's placement stage with EST-0104, and the restart at f493e72 reused every finished stage by content key); SIGNOFF PASS (28 passed); the figures of dof_tile-r24; strict antenna check on its GDS PASS, 0 violations in 31 categories (15 min)"
boxfish_dof-r25,2027-01-01,boxfish_dof,sign-off,3,45447,758078,58.7,0.082,0.000,0.054,0,0,"same run as dof_tile-r25, top of commit f493e72 with a diode beside every hard block pin: synthesis 25,809 cells; 6,506 and 3 diodes at placement, 52 at the clock pins after the tree; placement +0.089 ns; global route -0.186 ns; detail route 0 violations; antenna stage 95, 4, 1 and 0 nets over the ratio (routes of 701 to 1151 s); repair stage from -1.265/-0.318 ns, round 1 -1.349/-0.036 ns (704 cells, 136 diodes), round 2 +0.082/+0.054 ns (173 cells, 52 diodes), round 2 kept; the first make stopped in the final stage, and make -j2 signoff SIGNOFF_FLAGS=--record in a fresh clone of e552fdb (same top flow files) with the same build folder reran the final stage and went on; SIGNOFF FAIL (28 passed): electrical open on 8 slew pins at the slow corner (g_layer[1].u_bank.g_slot[3].u_sram.u_macro/A_DIN[10] 1.212 ns against 0.5952 ns) and 1 capacitance pin (g_layer[2].u_bank.g_slot[0].capture_q[43]/Q 312.2 fF against 300 fF), slack failed only on the stale pending row of r24's setup miss; setup +0.082 ns func slow, hold +0.054 ns; power 153.1 mW, IR 0.081%, port register skew 0.152 ns; 45,447 placed cells, 24,064 logic cells; own checks: flat timing PASS (+0.082/+0.051 ns), strict antenna PASS on both levels' GDS (top: 6 gates standing at up to 200.97 on Metal4), IR sum, floorplan checks, clock report, TopMetal2 spacing, scan shift of both levels' netlists and reset check on the RTL and on the final netlists PASS"
dof_tile-r26,2027-01-01,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"run r26: make -j2 signoff SIGNOFF_FLAGS=--record in a fresh clone of fa16761 with a build folder under /var/cache that held a copy of r25's tile stages, all reused by content key (tile files unchanged); SIGNOFF PASS (28 passed); the figures of dof_tile-r25"
boxfish_dof-r26,2027-01-01,boxfish_dof,sign-off,3,45924,758338,58.7,0.007,0.000,0.024,0,0,"same run as dof_tile-r26, top of commit fa16761 (sixth mend of rule 7): synthesis 26,386 cells; placement -0.057 ns at the flow's report; global route rounds from -0.942 ns, ended -0.190 ns (u_decoder.cfg_addr[1] to u_tile_0 cfg_wdata[0]); antenna stage round 1 left 13 nets over the ratio; repair stage from -0.760/-0.091 ns (worst u_sequencer.field_open to u_decoder.g_layer[3].take_q[3]), round 1 +0.007/+0.024 ns with 25 slew, 28 capacitance and 16 fanout pins over at the flow's measure, round 2 -0.034/+0.034 ns with 9, round 1 kept; GDS written; the clone moved to 3ff64e2 (documents, pending list, bench) as the top's sign-off began; top sign-off met setup (slack 36 of 36) and found electrical open on 24 slew pins at the slow corner (_21678_/A_N 4.334 ns against 2.507 ns) and 22 capacitance pins (g_layer[3].u_bank.g_slot[0].capture_q[20]/Q 658.7 fF against 300 fF); SIGNOFF OPEN (29 passed, electrical open, nothing failed); setup +0.007 ns, hold +0.024 ns, power 152.6 mW, IR 0.081%, port register skew 0.234 ns, DRC 0, LVS clean, mutants 96.7% and 85.0%; strict antenna check on a copy of the top GDS by hand PASS, 0 violations (2,672 s); own checks of this make signoff: flat timing FAIL at func slow (setup -0.069 ns, l0_data[9] to u_decoder.g_layer[0].take_q[4]; hold +0.052 ns; other corners and shift pass), IR sum, floorplan checks, clock report, TopMetal2 spacing, scan shift of both levels, reset check on RTL and netlists and tile strict antenna PASS; the make's top strict antenna check was stopped unfinished when the session ended (the by-hand run above stands for it)"
dof_tile-r27,2027-01-01,dof_tile,sign-off,3,42850,651341,63.9,0.519,0.000,0.051,0,0,"run r27: make -j2 signoff SIGNOFF_FLAGS=--record in a fresh clone of 9fa4be8 (moved to 4a38142, records and pending list only, before the top's sign-off) on a copy of r26's build folder; every tile stage reused by content key; SIGNOFF PASS (28 passed); the figures of dof_tile-r25"
boxfish_dof-r27,2027-01-01,boxfish_dof,sign-off,3,46191,763507,58.7,0.096,0.000,0.044,0,0,"same run as dof_tile-r27, layout of r26 (join of fa16761) with the new electrical repair stage: every stage to the repair stage reused by content key from r26; electrical stage (6,351 s): input 24/1 slew and 22/6 capacitance pins at slow/fast, setup +0.007 ns, hold +0.024 ns; pass 1 148 buf_8 on 97 nets, 4 delay cells ahead of them, 13 at hold endpoints, 3 buffers sized up, 19 diodes: 1 capacitance pin, +0.095/+0.047 ns; pass 2 33 buf_8 on 20 nets, 2 delay cells, 1 at a hold endpoint: 0 misses, +0.096/+0.044 ns, kept; SIGNOFF PASS (30 passed): setup +0.096 ns func slow, hold +0.044 ns func fast, electrical 19 of 19, power 152.7 mW, IR 0.081%, port register skew 0.226 ns, DRC 0, LVS clean, mutants 96.7% and 85.0%; by hand: flat timing PASS (func slow +0.096/+0.093 ns, func fast hold +0.044 ns, shift passes), strict antenna on a copy of the top GDS PASS with 0 violations (2,917 s); in the make's own checks by the time of recording: reset check on the netlists, IR sum, floorplan checks of both levels with their self-tests, slices, tile scan shift and flat timing PASS (flat timing as by hand); top scan shift, tile strict antenna, clock report, TopMetal2 spacing and top strict antenna were running or not started when the session ended"
