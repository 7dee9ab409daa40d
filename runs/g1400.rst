Runs of the 1.4 GHz grade
=========================

Runs of 2026-12-21 that laid out the grade ``nacrite_pce-g1400``, the late revision's RTL (ECO 1 to ECO 3) at 714 ps, on the released floorplan. Each layout run is ``make grade-final`` (or the flow's ``flow-final`` with the grade's constraints in a scratch build folder), from synthesis to GDS in about 2.5 minutes on 8 threads. Hold cells are counted in the final netlist by ``scripts/hold_buffers.py``; the flow's routed figures are the routed repair's own line (``RCX-0910`` in the routing step's log); sign-off's figures come from whole sign-off runs.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What changed
     - Result
   * - g1400-1
     - the released flow and margins, with the grade's constraints (core_clk 714 ps, crossing bounds 714 ps, no setup reserve on the rule match)
     - flow routed +17.9 ps setup, +7.7 ps hold; 2,700 hold cells
   * - signoff-g1400-1
     - whole sign-off run of g1400-1
     - timing passed (setup +25.2 ps at SS, hold +6.0 ps at FF in shift and +8.3 ps in func); gate simulation, power, IR drop and mutants failed, see below; not a verdict on the layout
   * - correlation-g1400-1
     - ``make grade-correlate`` on g1400-1 and signoff-g1400-1
     - hold spread largest 6.0 ps at register D pins and at the macros' write data
   * - g1400-2
     - routed hold margin 6.5 ps; no extra hold uncertainty at the macros' clock pins
     - flow routed +14.5 / +8.4 ps; 2,235 hold cells
   * - signoff-g1400-2
     - whole sign-off run of g1400-2 with ``--record``
     - SIGNOFF PASS, 29 passed; setup +19.8 ps, hold +8.5 ps
   * - correlation-g1400-2
     - ``make grade-correlate`` on g1400-2 and signoff-g1400-2
     - hold spread largest 7.9 ps at the macros' write data, 4.6 ps at register D; setup read up to 3.0 ps optimistic
   * - g1400-m4
     - g1400-2 with the routed hold margin at 4 ps
     - the layout of g1400-2, bit for bit
   * - g1400-a
     - 1.5 ps more hold uncertainty at the macros' clock pins in every repair; routed setup margin 3 ps
     - 2,874 hold cells; flow routed +12.2 / +8.9 ps
   * - g1400-b
     - the same 1.5 ps for the routed repair alone (``ROUTED_SDC``); routed setup margin 3 ps; the final settings
     - the layout of g1400-2, bit for bit; ``make grade-final`` at commit 9fdd0d0 gives it too
   * - g1400-c
     - g1400-b with the placement stage's timing repair held to setup (a scratch hook, not kept)
     - 3,341 hold cells; flow routed +19.3 / +6.6 ps

The grade met 714 ps at the first layout. Synthesis at the new period built shallower compares in SLVT cells, and the flow's repairs closed the rest with no RTL change and no setting of their own (1.4 GHz grade in the specification, with the budget of each class). The later runs set the grade's margins from its own correlation and measured their cost in cells, and g1400-c tried the flow without its hold repair at placement.

signoff-g1400-1 is not a verdict. While it ran, a second make of the grade (``make grade-place``, for the placement timing report) regenerated the grade's sources because a test script that the copy carries had changed, and deleted and rewrote the cases that the bench reads. The runs that read them at that moment found them empty ("holds no operations") in the gate simulation, the power and IR workload and the mutants' first run. Every other check passed. The whole run was made again on the next layout (signoff-g1400-2), with nothing else running on the sources.

Figures against the late revision
---------------------------------

The late revision of release 1.2 (ECO 3, run release-1.2) has the same RTL at 833 ps. The power figures are sign-off's at TT over the bench's workload at each design's own period, so the grade's are higher for the faster clock; over the same workload the grade takes 1,155.5 nJ against 1,216.3 nJ, 5.0% less, in 11.56 us against 13.49 us.

.. list-table:: Sign-off figures of the grade against the late revision of release 1.2 (written by scripts/run_figures.py)
   :header-rows: 1
   :widths: 40 26 26

   * - Figure
     - release-1.2, ECO 3 (833 ps)
     - signoff-g1400-2, grade (714 ps)
   * - core_clk period (ps)
     - 833
     - 714
   * - setup, func, SS (ps)
     - 25.9
     - 19.8
   * - hold, func, FF (ps)
     - 5.7
     - 8.5
   * - setup, shift, SS (ps)
     - 473.9
     - 378.6
   * - hold, shift, FF (ps)
     - 5.7
     - 8.5
   * - lookups (M/s)
     - 597.9
     - 697.5
   * - synthesized cells
     - 12,706
     - 12,839
   * - placed cells
     - 17,720
     - 17,665
   * - cell area (um2)
     - 2,994.7
     - 2,984.3
   * - utilization (%)
     - 47.1
     - 47.0
   * - wire length (um)
     - 274,832
     - 277,464
   * - vias
     - 185,141
     - 185,502
   * - core_clk insertion, SS (ps)
     - 282
     - 264
   * - core_clk skew, SS (ps)
     - 19.0
     - 18.1
   * - port registers from the mean arrival (ps)
     - 7.9
     - 6.1
   * - power, TT workload (mW)
     - 90.18
     - 99.95
   * - macros (mW)
     - 76.31
     - 83.45
   * - clock (mW)
     - 3.05
     - 3.84
   * - sequential (mW)
     - 7.60
     - 8.83
   * - combinational (mW)
     - 3.22
     - 3.84
   * - internal (mW)
     - 51.05
     - 59.80
   * - switching (mW)
     - 5.42
     - 6.43
   * - leakage (mW)
     - 1.711
     - 1.719
   * - static IR drop, worst rail (%)
     - 1.07
     - 1.19

.. list-table:: Hold cells, SLVT share and IR drop
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-1.2, ECO 3
     - signoff-g1400-2, grade
   * - hold cells
     - 2,495
     - 2,235
   * - on scan inputs alone / scan and logic / macro pins / D pins alone / other logic
     - 112 / 0 / 769 / 706 / 908
     - 81 / 0 / 630 / 786 / 738
   * - by what they serve: macro write data / macro address or enable / register D / scan input
     - 1,339 / 317 / 727 / 112
     - 1,116 / 237 / 801 / 81
   * - SLVT share of standard cells (``make check-vt``)
     - 5.42%
     - 9.61%
   * - static IR drop, VDD / VSS
     - 1.07% / 1.02%
     - 1.19% / 1.14%

Worst paths by class
--------------------

``make grade-path-classes``, and ``make flow-path-classes`` with ``PATHS_SIGNOFF`` at the late revision's sign-off run of release 1.2. Logic gives the cells that are not hold cells, with their count.

.. list-table:: Worst setup path of each class at SS (ps)
   :header-rows: 1
   :widths: 22 13 13 26 26

   * - Class
     - release-1.2, ECO 3 (833 ps)
     - signoff-g1400-2 (714 ps)
     - Logic / hold cells, ECO 3
     - Logic / hold cells, grade
   * - read cycle
     - +25.9
     - +19.8
     - 397.8 (13) / none
     - 282.6 (9, SLVT) / none
   * - child cycle
     - +54.8
     - +26.8
     - 270.6 (6) / 274.4 (7)
     - 262.6 (9) / 218.3 (5)
   * - flop levels
     - +45.7
     - +22.2
     - 648.0 (21) / none
     - 540.5 (20) / none
   * - rule match
     - +53.6
     - +36.1
     - 597.2 (19) / none
     - 462.6 (12) / none
   * - leaf read
     - +403.6
     - +291.8
     - none
     - none
   * - macros' write data
     - +95.7
     - +46.0
     - 319.4 (5) / 170.6 (4)
     - 220.2 (4) / 195.5 (4)
   * - macros' chip enable
     - +93.3
     - +37.0
     - 321.4 (7) / 156.6 (4)
     - 228.8 (5) / 225.5 (4)
   * - macros' write enable
     - +151.5
     - +119.0
     - 263.4 (6) / 156.6 (4)
     - 251.8 (6) / 100.5 (4)
   * - key input
     - +230.1
     - +112.5
     - none / 60.9 (1)
     - none / 52.7 (1)
   * - result output
     - +157.7
     - +87.4
     - 126.2 (2) / none
     - 69.9 (2) / none
   * - crossing bound (``scan_in`` to the control port)
     - +56.9
     - +33.7
     - none / 122.6 (4)
     - none / 92.1 (3)
   * - scan hops
     - +282.9
     - +209.3
     - 49.1 (1) / 60.1 (2)
     - 47.3 (1) / 62.0 (2)

At FF the worst hold of each class in the grade is +8.5 ps (scan hops) to +123 ps (leaf read); the child cycle has +25.1 ps and the macros' write data +12.6 ps, against +8.1, +29.2 and +16.9 ps in ECO 3.

Not checked
-----------

Only ``func`` was read class by class, at SS for setup and FF for hold; ``shift`` was judged by sign-off's slack check alone. The tables' clock arrival, a lever of the budget, was left where the tree put it and not tried. The grade's flow still repairs hold on ideal clocks at placement (516 cells), as the 1.2 GHz revisions' does. Run g1400-c held that repair to setup: the placement and tree stages then added 24 and 209 hold cells, but the repair after global routing added 3,108 against 1,688, and the layout ended with 3,341 hold cells against 2,235. The repair on ideal clocks pads the macros' write data with fewer cells than the one on global routes does, so it stays.
