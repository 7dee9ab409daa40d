run,date,rtl,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
trial-synthesis,2026-12-19,first draft (uncommitted),synthesis,,,,,,2410,,"12,179 cells, 4,711 flops, RULES_PER_BUCKET 8; cell area with scan flops"
trial-place,2026-12-19,first draft (uncommitted),placement,+74.8,0,,,,2410,45.8,"SS, ideal clocks, scan flops in; R13: no leaf address register"
cts-a,2026-12-19,draft of 23:03 (uncommitted),clock tree,,,,,,,,"SRAM clock pins hung on copies of leaf buffers: 60-70 ps late, dropped"
cts-b,2026-12-19,draft of 23:03 (uncommitted),clock tree,,,,,,,,"SRAM clock pins on the register tree: 284-293 ps against registers 283-293 ps, kept"
route-1,2026-12-19,draft of 23:03 (uncommitted),detailed route + GDS,+48.4,0,-25.3,0,0,,47.0,"sign-off slack/electrical/clocks: shift hold from scan_in[0] and a missing port buffer fail; IR 3.91% VDD"
route-2,2026-12-20,df8098c,detailed route + GDS + views,+28.2,0,+7.6,0,0,,47.4,"sign-off timing, power/IR/grid and decks groups pass, on two successive layouts of the commit; IR 1.08% VDD, 1.03% VSS"
signoff-1,2026-12-20,3f2b1f2,whole sign-off,+44.1,0,+6.8,0,0,3126,47.3,"FAIL: structure (lockup latches not listed), crossings (not listed), record (no row)"
signoff-2,2026-12-20,ce15817,whole sign-off,+44.1,0,+6.8,0,0,3126,47.3,"SIGNOFF PASS; IR 1.07% VDD, 1.03% VSS; 90.5 mW at TT"
signoff-3,2026-12-20,98fb7b3,"fresh clone: make signoff (synthesis to GDS and views, own checks, whole sign-off)",+44.1,0,+6.8,0,0,3126,47.3,"SIGNOFF PASS, 29 passed incl. record; own checks pass; 18 min in all; 46.0% at the start of placement"
eco-1,2026-12-20,2d5e6d2 (eco/eco1/rtl.patch),ECO 1 on the routed base + sign-off logic/timing/layout/decks,+44.1,0,+6.8,0,0,3131,47.4,"33 cells added, 0 moved; first placement -12.7 ps in the flow's timer (runs/eco.rst), fixed by placing gates at their drivers and loads"
eco-2,2026-12-20,4162609 (eco/eco2/rtl.patch),ECO 2 on the ECO 1 layout + sign-off logic/timing/layout/decks,+44.1,0,+6.7,0,0,3137,47.4,"41 cells added, 0 moved, 87 nets routed again; a first sign-off read a base layout that make eco-views had rebuilt in the ECO folder"
fresh-1,2026-12-20,3855502,fresh clone: make signoff (three revisions to GDS and views; own checks; three whole sign-off runs),+44.1,0,+6.8,0,0,3126,47.3,"base SIGNOFF PASS; ECO 1 and ECO 2 FAIL in bench and the checks that run it (their bench patches were not yet written); 43 min"
signoff-eco1,2026-12-20,1ec5ab1,whole sign-off of ECO 1 (--record),+44.1,0,+6.8,0,0,3131,47.4,"SIGNOFF PASS; 90.6 mW; IR 1.08%; mutants 28 of 30 and 19 of 20"
signoff-eco2,2026-12-20,0117052,whole sign-off of ECO 2 (--record),+44.1,0,+6.7,0,0,3137,47.4,"SIGNOFF PASS; 90.7 mW; IR 1.08%; mutants 28 of 30 and 20 of 20"
ci-2,2026-12-20,b6b58da,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 9 min: function group of the base, flow to global placement, equivalence, early sign-off, both revisions' benches"
fresh-2,2026-12-20,b6b58da,fresh clone: make signoff (three revisions to GDS and views; own checks; equivalence; three whole sign-off runs),+44.1,0,+6.7,0,0,3137,47.4,"SIGNOFF PASS for base (28 passed), ECO 1 and ECO 2 (29 passed each, record included); 45 min; survivors: capture gate (all), level 2 node valid reset (ECO 1 draw)"
closure-1,2026-12-20,1834ba8,base to GDS (make flow-final) and sign-off timing (--only timing),+37.1,0,+5.1,0,,3202,46.0,"macro corner factors in the constraints; read cycle closes at SS; shift timed as one tester clock, lockup latches' hold at FF +21.6 to +37.2 ps"
closure-base,2026-12-20,f69c5d6 (bench change in progress),whole sign-off of the base (--record),+37.1,0,+5.1,0,0,3202,47.5,"SIGNOFF PASS (28 passed); 90.8 mW; IR 1.08%; mutants 29 of 30 and 20 of 20"
closure-eco1,2026-12-20,f69c5d6 (bench change in progress),make ecos and whole sign-off of ECO 1 (--record),+4.7,0,+5.4,0,0,3208,47.5,"SIGNOFF PASS (29 passed); 38 cells added, 0 moved; 90.9 mW; IR 1.08%; mutants 29 of 30 and 19 of 20"
closure-eco2,2026-12-20,f69c5d6 (bench change of 9b88c7e),whole sign-off of ECO 2 (--record),+4.8,0,+6.1,0,0,3214,47.5,"SIGNOFF PASS (29 passed); 42 cells added, 0 moved, 92 nets routed again; 91.0 mW; IR 1.08%; mutants 29 of 30 and 20 of 20"
ci-3,2026-12-20,36ec2a0,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 11 min (651 s): function group, corner factor check, flow to global placement, equivalence, early sign-off, both revisions' benches"
release-1.0,2026-12-20,36ec2a0,fresh clone with an empty build folder: make signoff (three revisions to GDS and views; own checks; equivalence; three whole sign-off runs) and signoff run --release on each,+37.1,0,+5.1,0,0,3202,47.5,"SIGNOFF PASS for base (29 passed), ECO 1 and ECO 2 (30 each), record included; --release PASS on all three; make signoff 60 min, 107 min with the release runs; ECO 1 and ECO 2 setup +4.7 and +4.8 ps"
drc-seeds,2026-12-20,9b88c7e (layouts),signoff run --only drc --seed 1 to 4 on each revision,,,,,0,,,"12 runs pass, 0 judged markers; 165 distinct windows over four seeds, 187 with the default draw, of 459; 31 of 38 ECO 1 and 41 of 42 ECO 2 added cells in drawn windows"
ci-4,2026-12-20,dcfa74f,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 10 min (572 s) on the release commit"
spare-1,2026-12-20,working tree of 94c5eed,routed (base and late changes),+30.2,0,+4.1,0,,,,"first spare plan, spare flops in the chains: ECO 1 and ECO 3 -0.4 ps at SS; ECO 3's proof left 33 spare flops undecided; trial -35.0 ps (runs/spares.rst)"
spare-2,2026-12-20,working tree of 94c5eed,routed (base and late changes),,,,0,,,,"spare flops off the chains, ECO 1's match gate NOR2x2 and range gates at their loads: ECO 1 +3.6 ps; trial -40.4 ps"
spare-3,2026-12-20,1f868cc,routed (base and late changes),+48.0,0,+3.8,0,0,3267,47.7,"second plan: ECO 1 +48.0 ps, trial +29.1 ps; whole runs of base and ECO 3 failed only electrical (a hold buffer's slew 0.325 ns at SS)"
spare-4,2026-12-20,5e4f271,routed (base and late changes),+19.7,0,+0.2,0,,,,"slew repaired with 10% in hand: electrical clean, hold +0.2 ps at FF on a control port input referenced to a ctl_clk spare flop"
spare-5,2026-12-20,f1ec301,routed (base and late changes),+41.7,0,+7.7,0,,,,"spare flops on core_clk only: ECO 1 -6.4 ps at SS, trial -27.7 ps"
spare-6,2026-12-20,e7a2d25,routed (late changes),,,,0,,,,"ECO 1's match gate beside its load: ECO 1 +17.5 ps; trial -37.1 ps"
spare-7,2026-12-20,4773048,routed (base and late changes),+39.1,0,-2.4,0,,,,"third plan: setup met (trial +19.7 ps), hold -2.4 ps at FF into leaf macro 3's write data"
spare-8,2026-12-20,ceb58e9,routed (base and late changes),+40.5,0,+9.9,0,,,,"hold to 20 ps and design rules repaired after the hold repair: ECO 1 +40.4 ps, ECO 3 +40.3 ps, trial +27.5 ps, all with electrical clean"
signoff-base-1.1,2026-12-20,ceb58e9,whole sign-off of the base with spares (--record),+40.5,0,+9.9,0,0,3435,48.0,"SIGNOFF PASS (28 passed); 91.4 mW; IR 1.08%; mutants 29 of 30 and 20 of 20; 386 spare cells"
signoff-eco1-1.1,2026-12-20,ceb58e9,whole sign-off of ECO 1 (--record),+40.4,0,+9.9,0,0,3442,48.0,"SIGNOFF PASS (29 passed); 38 cells added, 0 moved, 86 nets routed again; mutants 29 of 30 and 19 of 20"
signoff-eco2-1.1,2026-12-20,ceb58e9,whole sign-off of ECO 2 (--record),+40.3,0,+9.7,0,0,3448,48.0,"SIGNOFF PASS (29 passed); 42 cells added, 0 moved, 92 nets routed again; mutants 29 of 30 and 20 of 20"
signoff-eco3-1.1,2026-12-20,ceb58e9,whole sign-off of ECO 3 (--record),+40.3,0,+9.7,0,0,3448,48.0,"SIGNOFF PASS (30 passed); metal only: 0 cells added or moved, frozen base layers, placement and clock tree unchanged, 5 nets routed again; fault base_id_expected caught by the bench"
drc-eco3-seed2,2026-12-20,ceb58e9 (layout),signoff run --only drc --seed 2 on ECO 3,,,,,0,,,"pass, 0 judged markers; with the default draw it covers every wire of the five nets that ECO 3 rewired"
ci-5,2026-12-20,88d3c49,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 30 min on a machine busy with four sign-off runs: function group, corner factors, flow to global placement with spares, equivalence, early sign-off, the three late revisions' benches"
ci-6,2026-12-20,bcdcc7e,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 26 min on the release commit, on a machine busy with the release run"
release-1.1,2026-12-20,bcdcc7e,fresh clone with an empty build folder: make signoff (four revisions to GDS and views; own checks; equivalence; four whole sign-off runs; spare trial) and signoff run --release on each,+40.5,0,+9.9,0,0,3435,48.0,"SIGNOFF PASS for base (29 passed), ECO 1 (30), ECO 2 (30) and ECO 3 (31), record included, figures equal to runs signoff-base-1.1 to signoff-eco3-1.1; trial +27.5 ps setup, +9.9 ps hold; all four release runs PASS; 138 min"
ci-7,2026-12-20,b5dc0a8,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 15 min (896 s)"
correlation-1.1,2026-12-20,bcdcc7e,make flow-correlate CORRELATE_WIRE_VALUES=platform on run release-1.1's base and sign-off timing,,,,,,,,"near-critical hold spread, flow minus sign-off, p99.5: placement D 13.6 / SI 9.1 / macro write data 53.2 ps; global route 9.5 / 6.2 / 42.1; flow's extraction 2.9 / 2.5 / 6.1 (runs/correlation.rst)"
correlation-1.1-rules,2026-12-20,bcdcc7e,make flow-correlate on run release-1.1's base with estimates that follow the extraction rules,,,,,,,,"placement 5.6 / 4.4 / 25.6 ps; global route 6.7 / 4.8 / 28.0"
hold-1,2026-12-20,6a5f45e (uncommitted flow),routed GDS,,,,0,,,,"rules estimates, hold margin 7 ps after the tree and global routing, routed hold repair at 3 ps, macros +3.5 ps: 4,395 hold cells (2,047 on scan inputs alone)"
hold-2,2026-12-20,(uncommitted flow),routed GDS,,,,0,,,,"no hold repair at the tree stage: 3,755 hold cells (1,769 on scan inputs alone)"
hold-3,2026-12-20,(uncommitted flow),routed GDS,,,,0,,,,"scan chains in clock tree order: 2,362 hold cells (133 on scan inputs alone); routed netlist not equal to the RTL (the scan output moved with a buffer that also drove logic); sign-off's power check failed on 5 wrong results"
b1,2026-12-20,(uncommitted flow),tree stage,,,,,,,,"hold-3 with the chain ordering skipped: placed netlist EQUIVALENT"
b2,2026-12-20,(uncommitted flow),tree stage,,,,,,,,"chain ordering with the scan output moved by the buffers that serve it alone: EQUIVALENT"
hold-4,2026-12-20,(uncommitted flow),routed GDS and signoff --only timing and power (h4),+30.0,0,+5.9,0,,,,"2,337 hold cells (132 on scan inputs alone); 89.9 mW; EQUIVALENT; scan shift through 8 chains"
e3,2026-12-20,(uncommitted flow),routed GDS,,,,0,,,,"hold-4 with HOLD_SLACK_MARGIN 3: 2,294 hold cells"
e4,2026-12-20,(uncommitted flow),routed GDS,,,,0,,,,"hold-4 with HOLD_SLACK_MARGIN 0: 2,242 hold cells"
e5,2026-12-20,(uncommitted flow),global route,,,,,,,,"RECOVER_POWER 100: the stock recovery step stops with STA-0103 (report_power names no scene)"
e6,2026-12-20,(uncommitted flow),routed GDS and signoff --only timing and power,+25.8,0,+4.6,0,,,,"repair_timing -recover_power 100, setup margin 20 ps, after global routing: 89.825 mW against 89.896, not kept"
hold-5,2026-12-20,6c6c006,routed GDS and signoff --only timing and power (h5),+22.9,0,+3.5,0,,,,"routed margin 4 ps, macros 6.5 ps: 2,311 hold cells; ECO 1 on it -28.6 ps (h5-eco1), spare trial -7.4 ps (trial-h5); with SLVT swaps of 31 cells ECO 1 +22.9 ps"
hold-6,2026-12-20,c9e76d4,routed GDS and signoff --only timing and power (h6),+46.5,0,+7.3,0,,2953,47.0,"placement kept from hold-4 by the stamp fault; 100 ps setup reserve on the rule match registers: 2,228 hold cells, SLVT 8.02%, 89.97 mW; ECO 1, 2, 3 +46.5 ps with frozen checks clean; spare trial +46.5 / +7.3 ps"
correlation-1.2a,2026-12-20,c9e76d4,make flow-correlate on hold-6's base and run h6's sign-off timing,,,,,,,,"superseded by correlation-1.2 (hold-6 kept hold-4's placement): placement 6.5 / 4.4 / 24.0 ps; global route 6.8 / 4.2 / 22.2; flow's extraction 3.6 / 2.4 / 5.4"
signoff-base-1.2a,2026-12-20,c9e76d4,whole signoff run --record on hold-6's layout (superseded),+46.5,0,+7.3,0,0,2953,47.0,"SIGNOFF PASS, 28 passed; 36 min beside two others"
signoff-eco1-1.2a,2026-12-20,c9e76d4,whole signoff run --record on hold-6's layout (superseded),+46.5,0,+7.3,0,0,2960,47.0,"SIGNOFF PASS, 29 passed; 38 added, 0 moved, 0 resized"
signoff-eco2-1.2a,2026-12-20,c9e76d4,whole signoff run --record on hold-6's layout (superseded),+46.5,0,+7.3,0,0,2966,47.0,"SIGNOFF PASS, 29 passed; 42 added, 0 moved"
signoff-eco3-1.2a,2026-12-20,c9e76d4,whole signoff run --record on hold-6's layout (superseded),+46.5,0,+7.3,0,0,2966,47.0,"SIGNOFF PASS, 30 passed"
ci-8,2026-12-21,a4f6f72,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 14 min (817 s)"
release-1.2a,2026-12-21,76422a1,fresh clone with an empty build folder: make signoff,routed GDS (base and late changes),,,,0,,,"stopped by hand after 12 min, in its whole sign-off runs: its base DEF differed from hold-6's, which the recorded runs had signed off; cause: the placement stage's stamp did not hash the constraints (fixed in c14b6cd); exit status of make signoff not reached"
hold-7,2026-12-21,c14b6cd,routed GDS,+24.2 (flow),0,+4.3 (flow),0,,,,"the base rebuilt with the placement stage redone: DEF equal to release-1.2a's; 2,495 hold cells (112 on scan inputs alone); SLVT 5.27%; ECO 1 and ECO 2 without threshold swaps"
signoff-base-1.2,2026-12-21,c14b6cd,whole signoff run --record,+25.8,0,+7.1,0,0,2982,47.0,"SIGNOFF PASS, 28 passed; 89.97 mW"
signoff-eco1-1.2,2026-12-21,c14b6cd,whole signoff run --record,+25.8,0,+7.6,0,0,2989,47.0,"SIGNOFF PASS, 29 passed; 38 added, 0 moved, 0 resized; rule match +53.6 ps"
signoff-eco2-1.2,2026-12-21,c14b6cd,whole signoff run --record,+25.9,0,+5.7,0,0,2995,47.1,"SIGNOFF PASS, 29 passed; 42 added, 0 moved"
correlation-1.2,2026-12-21,c14b6cd,make flow-correlate on hold-7's base and signoff-base-1.2's timing,,,,,,,,"near-critical hold, p99.5: placement D 5.1 / SI 3.7 / macro write data 7.7 ps; global route 5.0 / 3.0 / 16.3; flow's extraction 3.0 / 1.6 / 4.4; sign-off's SPEF through the flow's timer within 0.2 ps"
signoff-eco3-1.2,2026-12-21,c14b6cd,whole signoff run --record,+25.9,0,+5.7,0,0,2995,47.1,"SIGNOFF PASS, 30 passed; 0 added, 0 moved, 5 nets; frozen base layers; fault caught"
ci-9,2026-12-21,76422a1,fresh clone: .ci/run with an empty HOME (make ci),,,,,,,,"stopped by hand with release-1.2a before it ended; no verdict"
ci-10,2026-12-21,eef30ac,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 14 min (810 s) on the release commit, beside the release run"
release-1.2,2026-12-21,eef30ac,fresh clone with an empty build folder: make signoff (four revisions to GDS and views; own checks; equivalence; four whole sign-off runs; spare trial) and signoff run --release on each,+25.8,0,+7.1,0,0,2982,47.0,"make signoff exit 0 after 5,133 s; SIGNOFF PASS for base (29 passed), ECO 1 (30), ECO 2 (30) and ECO 3 (31), record included, figures equal to signoff-base-1.2 to signoff-eco3-1.2; 2,495 hold cells; trial +25.8 ps setup (rule match +60.8), +7.5 ps hold; all four release runs PASS; 117 min in all"
g1400-1,2026-12-21,af7577e,grade at 714 ps: synthesis to GDS with the released margins (make grade-final),+17.9,0,+7.7,0,0,3030,47.1,"flow's routed figures; 2,700 hold cells; SLVT 8.57%; first synthesis at 714 ps estimated +1.9 ps"
signoff-g1400-1,2026-12-21,af7577e,whole signoff run of g1400-1,+25.2,0,+6.0,0,0,3030,47.1,"not a verdict: slack and every layout check passed; gatesim, power, ir and mutants read cases that a concurrent make was rewriting"
correlation-g1400-1,2026-12-21,af7577e,make grade-correlate on g1400-1 and signoff-g1400-1,,,,,,,,"hold spread of the flow's extraction, p99.5 / largest: register D 3.8 / 6.0, SI 1.9 / 4.1, macro write data 6.0 / 6.0 ps"
g1400-2,2026-12-21,9ed3531,grade: routed hold margin 6.5 ps; no extra hold uncertainty at the macros,+14.5,0,+8.4,0,0,2984,47.0,"flow's routed figures; 2,235 hold cells; SLVT 9.61%"
signoff-g1400-2,2026-12-21,9ed3531,whole signoff run --record of g1400-2,+19.8,0,+8.5,0,0,2984,47.0,"SIGNOFF PASS at 714 ps, 29 passed; 697.5 M lookups/s; 99.95 mW at TT over the workload (1,155.5 nJ); IR 1.19%"
correlation-g1400-2,2026-12-21,9ed3531,make grade-correlate on g1400-2 and signoff-g1400-2,,,,,,,,"hold spread p99.5 / largest: register D 4.3 / 4.6, SI 1.8 / 3.1, macro write data 7.9 / 7.9 ps; setup read up to 3.0 ps optimistic (macro address)"
g1400-m4,2026-12-21,9ed3531,g1400-2 with the routed hold margin at 4 ps (scratch build),+14.5,0,+8.4,0,0,2984,47.0,"the layout of g1400-2 bit for bit: the routed margins cost no cell"
g1400-a,2026-12-21,9ed3531,1.5 ps more hold uncertainty at the macros in every repair; routed setup margin 3 ps (scratch build),+12.2,0,+8.9,0,0,,,"flow's routed figures; 2,874 hold cells (+639)"
g1400-b,2026-12-21,9fdd0d0,the same 1.5 ps for the routed repair alone; routed setup margin 3 ps (final settings),+14.5,0,+8.4,0,0,2984,47.0,"the layout of g1400-2 bit for bit"
trace-1.2,2026-12-21,b232691,make flow-path-classes on release-1.1 and release-1.2 sign-off timing; hold cells by what they serve,,,,,,,,"G2: setup +40.5 -> +25.8 ps from the read cycle's compare sizing (LVT gates) and level 3's SRAM clock; other-logic hold cells are write data behind repeaters"
g1400-c,2026-12-21,92924e7,g1400-b with the placement stage's repair held to setup (scratch hook; not kept),+19.3,0,+6.6,0,0,,,"3,341 hold cells against 2,235: the repair after global routing inserted 3,108 against 1,688"
ci-11,2026-12-21,cc13ced,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 16 min (937 s); the grade's sources and bench included (697.5 M lookups/s)"
ci-12,2026-12-21,1f49194,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 14 min (852 s) on the release commit, beside the release run"
release-1.3,2026-12-21,1f49194,fresh clone with an empty build folder: make signoff (five layouts to GDS and views; own checks; equivalence; five whole sign-off runs; spare trial) and signoff run --release on each,+19.8,0,+8.5,0,0,2984,47.0,"grade g1400 figures; make signoff exit 0 after 5,947 s; SIGNOFF PASS for base (29 passed), ECO 1 (30), ECO 2 (30), ECO 3 (31) and grade (30), record included; every DEF equal to the project build and every figure to the recorded runs; trial +25.8 / +7.5 ps; all five release runs PASS; 135 min in all"
trace-1.3,2026-12-21,b9411f7,flow/table_clocks.tcl on release-1.3's base and grade sign-off timing; crossing endpoints in both timers,,,,,,,,"D1: level 3's table on a leaf and pad buffer of its own, 3 nets shared with its node register, 35.2 ps of read clock cost; D2: correlate.py took the ctl_clk group's line on the flow's side, timers agree within 0.7 ps"
r6-1,2026-12-21,f51b869,make grade-final GRADE=r6 (derivative floorplan; tree as built; spare islands from the plan),+26.9,0,+7.8,0,0,2713,45.84,"flow routed figures; sign-off timing +34.6 / +7.6 ps (signoff-r6-1, --only); 1,947 hold cells; 15,974 standard cells"
correlation-r6-1,2026-12-21,f51b869,make flow-correlate on r6-1 and signoff-r6-1,,,,,,,,"hold spread largest 6.3 ps register D, 6.7 ps scan, 6.8 ps macros' write data; setup never better"
r6-2,2026-12-21,f51b869,r6-1 with each table's clock leaf on its capture registers' gate net and spare islands from r6-1's density,+42.6,0,+8.7,0,0,2702,45.85,"sign-off timing +47.5 / +8.7 ps (signoff-r6-2); 1,747 hold cells; 15,944 standard cells; read clock cost -8 to +0.4 ps at levels 3 to 10"
correlation-r6-2,2026-12-21,f51b869,make flow-correlate on r6-2 and signoff-r6-2,,,,,,,,"hold spread largest 4.3 ps register D and scan, 3.9 ps macros; setup up to 4.4 ps better at a macro enable"
r6-3,2026-12-21,5d6f00f,r6-2 with routed margins 7 ps hold (8.5 ps at the macros' pins) and 4.5 ps setup,+42.6,0,+8.7,0,0,2702,45.85,"DEF equal to r6-2's bit for bit"
signoff-r6,2026-12-21,5d6f00f,whole sign-off run of r6-3 with --record,+47.5,0,+8.7,0,0,2702,46.7,"SIGNOFF PASS (28 passed); 81.2 mW at TT; IR 1.06%; coverage 100%; mutants 29 of 30 and 19 of 20"
r6-neg-2,2026-12-21,c6619c4,"sign-off bench (--only lock,design,bench) on two broken copies of the derivative RTL made outside the project, and on the unbroken copy",,,,,,,,"parked cut-off write acknowledged early: ctl_reset fails (lands after the next acknowledge); stale word in partition 1 after a cut-off write: ctl_reset fails (old word after the new); unbroken: 11 of 11 runs pass"
ci-14,2026-12-21,367572a,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 15 min (893 s); the derivative's sources and bench included"
release-1.4,2026-12-21,c6619c4,fresh clone with an empty build folder on a new machine: make signoff (six layouts to GDS and views; own checks; equivalence; six whole sign-off runs; spare trial) and make signoff-release,+47.5,0,+8.7,0,0,2702,46.7,"derivative r6 figures; make signoff exit 0 after 4,281 s; SIGNOFF PASS for base (29 passed), ECO 1 (30), ECO 2 (30), ECO 3 (31), grade (30) and derivative (29), record included; every figure equal to the recorded runs; DEFs and views equal to a second build on the same machine; trial +25.8 / +7.5 ps; all six release runs PASS; 112 min in all"
ci-15,2026-12-21,c6619c4,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 31 min (1,877 s) on the release commit, beside the release run; a first try with the whole environment cleared stopped in 125 s on the unset FLOW_HOME"
ci-16,2026-12-21,0914e92,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 11 min (631 s) on the release documentation, whose changes after c6619c4 are documents only"
sdc-before,2026-12-21,d2dfc99 (constraints of release 1.4) with the new constraint check,final layouts (constraint check only),,,,,,,,"the constraint check in OpenSTA fails in shift on all six final netlists (9,128 to 9,760 unconstrained endpoints; 9,749 in the base) and on the four hand-off SDC files; the router's check_setup printed nothing on the base's clock tree stage"
shift-1,2026-12-21,d9cef0c and 135e85c (working tree before commit),make signoff in the project's checkout (six layouts; own checks; equivalence; six whole sign-off runs),+25.8,0,+7.1,0,0,2982,47.0,"base figures; shift constraint on the scan registers' SE pins, scan_en bounded like the reset ports; three earlier forms stopped at sign-off (exceptions and crossing checks, the 833 ps bound, the port budget); every check passed on all six but the record (exceptions 11 to 13, excepted endpoints 242 to 718, timed endpoints 23,780 to 24,018), renewed by signoff --record; shift setup +155.9 ps (scan_en), hold +7.1 ps, chain hops +8.1 ps"
ci-17,2026-12-21,135e85c,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 9 min (563 s) beside run release-1.5; the constraint check of flow, func and shift on the placed netlist clean, and seen to fail on the copy that holds scan_en on the port (9,750 report lines)"
release-1.5a,2026-12-21,135e85c,fresh clone under /var/cache with an empty build folder: make signoff,make signoff (six layouts; own checks; equivalence; six whole sign-off runs; spare trial),+25.8,0,+7.1,0,0,2982,47.0,"make signoff exit 0; SIGNOFF PASS for all six with the lock check not applicable (no locked files beside a clone outside the project's parent folder); stopped during make signoff-release and begun again as release-1.5; figures and DEFs equal release-1.5's"
release-1.5,2026-12-22,135e85c,fresh clone beside the project with an empty build folder: make signoff (six layouts to GDS and views; own checks with the constraint check; hand-off SDC checks; equivalence; six whole sign-off runs; spare trial) and make signoff-release,+25.8,0,+7.1,0,0,2982,47.0,"base figures; make signoff exit 0 after 2,649 s; SIGNOFF PASS for base (29 passed), ECO 1 (30), ECO 2 (30), ECO 3 (31), grade (30) and derivative (29), lock and record included; shift setup +155.9 ps (scan_en under the 833 ps bound), hold +7.1 ps; every figure but shift setup equal to release-1.4; DEFs equal to shift-1; trial +25.8 / +7.5 ps; make signoff-release PASS on all six in 1,978 s; 4,627 s in all"
ci-18,2026-12-22,89d4a6c,fresh clone: .ci/run with an empty HOME (make ci),placement (CI stage),,,,,,,"pass in 8 min (488 s) on the release 1.5 documentation, whose changes after 135e85c are documents only"
