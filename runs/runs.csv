run,date,rtl,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
trial-synthesis,2026-12-19,first draft (uncommitted),synthesis,,,,,,2410,,"12,179 cells, 4,711 flops, RULES_PER_BUCKET 8; cell area with scan flops"
trial-place,2026-12-19,first draft (uncommitted),placement,+74.8,0,,,,2410,45.8,"SS, ideal clocks, scan flops in; R13: no leaf address register"
cts-a,2026-12-19,draft of 23:03 (uncommitted),clock tree,,,,,,,,"SRAM clock pins hung on copies of leaf buffers: 60-70 ps late, dropped"
cts-b,2026-12-19,draft of 23:03 (uncommitted),clock tree,,,,,,,,"SRAM clock pins on the register tree: 284-293 ps against registers 283-293 ps, kept"
route-1,2026-12-19,draft of 23:03 (uncommitted),detailed route + GDS,+48.4,0,-25.3,0,0,,47.0,"sign-off slack/electrical/clocks: shift hold from scan_in[0] and a missing port buffer fail; IR 3.91% VDD"
route-2,2026-12-20,df8098c,detailed route + GDS + views,+28.2,0,+7.6,0,0,,47.4,"sign-off timing, power/IR/grid and decks groups pass, on two successive layouts of the commit; IR 1.08% VDD, 1.03% VSS"
signoff-1,2026-12-20,3f2b1f2,whole sign-off,+44.1,0,+6.8,0,0,3126,47.3,"FAIL: structure (lockup latches not listed), crossings (not listed), record (no row)"
signoff-2,2026-12-20,ce15817,whole sign-off,+44.1,0,+6.8,0,0,3126,47.3,"SIGNOFF PASS; IR 1.07% VDD, 1.03% VSS; 90.5 mW at TT"
signoff-3,2026-12-20,98fb7b3,fresh clone: make signoff (synthesis to GDS and views, own checks, whole sign-off),+44.1,0,+6.8,0,0,3126,47.3,"SIGNOFF PASS, 29 passed incl. record; own checks pass; 18 min in all; 46.0% at the start of placement"
