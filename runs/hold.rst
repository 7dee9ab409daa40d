Hold repair and area recovery for release 1.2
=============================================

Runs of 2026-12-20 that took the base from release 1.1's hold repair to release 1.2's. Each runs the flow from placement (or, for e3 to e6, from the tree stage) to the routed GDS in about 1.5 to 3 minutes on 8 threads. Hold cells are counted in the final netlist by ``scripts/hold_buffers.py``, which follows each cell named ``hold*`` through further hold cells to the pins it reaches. The flow's timing after routing is the routed repair's own line (``RCX-0910``/``RCX-0911`` in the route step's log, in ps, with the macros' extra hold uncertainty on). Sign-off figures come from ``signoff run --only timing,power`` (runs h4 to h6), which is not a whole run.

Where release 1.1's hold cells went
-----------------------------------

.. list-table:: Hold cells of the base by what they reach
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - all
     - scan only
     - scan and logic
     - macro pins
     - D only
     - other logic
   * - release-1.1
     - 7,343
     - 3,910
     - 916
     - 1,078
     - 710
     - 729
   * - hold-1
     - 4,395
     - 2,047
     - 66
     - 903
     - 532
     - 847
   * - hold-2
     - 3,755
     - 1,769
     - 17
     - 704
     - 514
     - 751
   * - hold-4
     - 2,337
     - 132
     - 0
     - 764
     - 596
     - 845
   * - hold-5
     - 2,311
     - 131
     - 0
     - 769
     - 578
     - 833
   * - hold-6
     - 2,228
     - 127
     - 0
     - 606
     - 606
     - 889
   * - hold-7 (released)
     - 2,495
     - 112
     - 0
     - 769
     - 706
     - 908

- hold-1: estimates that follow the extraction rules at every stage, hold margin 7 ps after the tree and after global routing (was 20), the routed repair on extracted wires at 3 ps, and 3.5 ps more hold uncertainty on the macros' clock pins. 4,395 cells.
- hold-2: no hold repair at the tree stage, since the setup repair after global routing rebuffered paths that the tree stage had padded (in hold-1 one hop had a hold cell and a ``rebuffer`` inverter pair after it, and 31 ps of slack at the end). 3,755 cells, 1,769 of them on scan inputs alone. A scan hop of hold-2 with a hold cell, read at FF: launch clock 147.0 ps, capture clock 165.9 ps less 10.9 ps of reconvergence credit, clock to QN 29.6 ps, SI hold 6.8 ps, 8 ps of uncertainty: +6.9 ps without the cell against the 7 ps margin, +18.8 ps with it. The clock paths of the two flops parted near the root, and the derates on the part they do not share took the 19 ps.
- hold-3: scan chains put in clock tree order after the tree (``flow/scan_order.tcl``): 2,362 cells, 133 of them on scan inputs alone. Sign-off's power check then failed: its workload simulation of the final netlist gave five wrong results, and ``make flow-equivalence-final`` found the routed netlist not equal to the RTL. Run b1 (the same flow with the ordering skipped, tree stage only) proved equal, so the fault was the ordering's: it moved the scan output onto the new last flop by the first pin on the old last flop's output net, which could be a buffer that also drove logic. Run b2 walked back from the scan output through buffers that serve it alone, and proved equal.
- hold-4: hold-3 with that fix. 2,337 cells; 4,431 of 4,782 core clock hops now join flops of one leaf, against 1,929. Sign-off (run h4): setup +30.0 ps, hold +5.9 ps, 89.9 mW; the routed netlist proved equal to the RTL and the scan shift simulation passed through all eight chains.
- e3, e4: hold-4 with a margin of 3 ps and 0 ps after global routing: 2,294 and 2,242 cells, so the margin there costs about 50 to 100 cells; it stays at the spread that the correlation gives (7 ps), and the routed repair does the rest.
- hold-5: the routed margin raised to 4 ps and the macros' extra uncertainty cut to 2.5 ps, from the correlation of hold-4's layout (run correlation on h4, the same method as correlation-1.2). 2,311 cells; sign-off (run h5): setup +22.9 ps, hold +3.5 ps. ECO 1 on it missed setup by 28.6 ps at its rule match (run h5-eco1), and the spare trial by 7.4 ps (trial-h5). With the threshold swaps of ``flow/eco_vt.tcl`` (31 cells of the missing paths to SLVT, the launching clock tree left alone) ECO 1 reached +22.9 ps at sign-off, its worst path then the base's.
- hold-6: hold-5 with 100 ps of setup uncertainty on the rule match registers' clock pins in the layout's constraints, the reserve for the late changes (specification, Timing margins). 2,228 cells, SLVT 8.02%; sign-off (run h6): setup +46.5 ps, hold +7.3 ps, 89.97 mW; ECO 1 +46.5 ps with no swap needed (its rule match +64.9 ps), ECO 2 and ECO 3 +46.5 ps, frozen checks clean, and the spare trial +46.5 ps setup and +7.3 ps hold. Its placement, though, was hold-4's (see hold-7).

- hold-7: the first attempt at run release-1.2 (release-1.2a, on commit 76422a1) built a base whose DEF differed from hold-6's, from the same committed files. The placement stage's stamp hashed the floorplan database but not the constraints, which reach placement through the floorplan's SDC, so hold-5 and hold-6 had kept hold-4's placement, made under hold-4's constraints (macros' extra hold uncertainty 3.5 ps, no setup reserve). release-1.2a was stopped before its sign-off runs, the stamp now hashes the constraints (commit c14b6cd), and the rebuilt base in the project's build equalled release-1.2a's DEF bit for bit. hold-7 is that base: 2,495 hold cells, 4,324 of the 4,782 core clock hops within one leaf (1,736 before the ordering), the routed repair reading setup +24.2 ps and hold +4.3 ps; ECO 1 and ECO 2 needed no threshold swap. Its sign-off figures are those of the whole runs signoff-base-1.2 to signoff-eco3-1.2 and of run release-1.2.

Power recovery
--------------

- e5: the stock flow's power recovery (``RECOVER_POWER`` = 100) stops at the global route step with ``STA-0103``: its ``report_power`` names no scene, and the flow has two corners.
- e6: ``repair_timing -recover_power 100`` with a setup margin of 20 ps, called from the global route step's hook on hold-4's flow: 89.825 mW against 89.896 mW at sign-off, 0.07 mW (0.08%) for setup 25.8 ps against 30.0. Not kept: the combinational cells are 3.1 mW of the 90, and the macros 76.3.

The macros' power is fixed by their Liberty and the workload, so the recovery open to the layout is in the standard cells' 13.6 mW, of which the hold cells' share fell with their count (release record).
