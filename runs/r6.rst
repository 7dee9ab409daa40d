Runs of the six-rule derivative
===============================

Runs of 2026-12-21 that laid out the derivative ``nacrite_pce-r6``, the late revision's function with six rules per bucket in four leaf tables, on its own floorplan at 833 ps. Each layout run is ``make grade-final GRADE=r6``, from synthesis to GDS in about five minutes on 8 threads. Hold cells are counted in the final netlist by ``scripts/hold_buffers.py``, the worst path of each class comes from ``make flow-path-classes`` on sign-off's timing of the layout, and each table's clock from ``make flow-table-clocks``. The flow's routed figures are the routed repair's own line in the routing step's log.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What changed
     - Result
   * - r6-1
     - the derivative's floorplan (the specification, Floorplan of the derivative) with spare islands from the plan, the released flow and the 1.4 GHz grade's routed margins (6.5 ps hold, 8 ps at the macros' pins, 3 ps setup); tree as built
     - global route without overflow; flow routed +26.9 / +7.8 ps; 1,947 hold cells
   * - signoff-r6-1
     - sign-off's timing, layout and logic groups on r6-1 (``--only``)
     - setup +34.6 ps at SS, hold +7.6 ps at FF, every group run passed
   * - correlation-r6-1
     - ``make flow-correlate`` on r6-1 and signoff-r6-1
     - hold spread largest 6.3 ps at register D, 6.7 ps at scan inputs, 6.8 ps at the macros' write data; setup never read better
   * - r6-2
     - each table's clock leaf moved onto its capture registers' gate net after the tree (``flow/table_clock_plan.tcl``); spare islands from r6-1's placement
     - global route without overflow; flow routed +42.6 / +8.7 ps; 1,747 hold cells
   * - signoff-r6-2
     - as signoff-r6-1, on r6-2
     - setup +47.5 ps at SS, hold +8.7 ps at FF, every group run passed
   * - correlation-r6-2
     - ``make flow-correlate`` on r6-2 and signoff-r6-2
     - hold spread largest 4.3 ps at register D and scan inputs, 3.9 ps at the macros' pins; setup read up to 4.4 ps better at a macro enable pin
   * - r6-3
     - routed margins from correlation-r6-1 and -2: 7 ps of hold at registers, 8.5 ps at the macros' pins, 4.5 ps of setup; the final settings
     - the layout of r6-2, bit for bit, since its routed repair read +8.7 ps of hold and needed no round
   * - signoff-r6
     - whole sign-off run of r6-3 with ``--record``
     - SIGNOFF PASS, 28 passed; setup +47.5 ps, hold +8.7 ps, 81.2 mW at TT, IR 1.06%

One floorplan was tried. It was designed from the data flow before the first placement and judged at placement and global route in r6-1: no overflow, 9.7% of the tracks used, the tightest gcell at 92% of what detailed routing can fill at the south end of the tree channel, and every class of path met with room. The second run kept it and changed the tables' clocks, as planned from the trace of release 1.3, and the spare islands, which follow the first placement's density. The picture of the routed layout is ``doc/layout-r6.png``.

.. list-table:: Worst path of each class at sign-off (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - r6-1, setup at SS / hold at FF
     - r6-2 (and r6-3)
     - late revision of release 1.2
   * - read cycle
     - +34.6 / +119.4
     - +47.5 / +124.7
     - +25.9 / +122.8
   * - child cycle
     - +78.3 / +33.4
     - +73.8 / +27.6
     - +54.8 / +29.2
   * - flop levels
     - +34.7 / +12.7
     - +53.1 / +11.6
     - +45.7 / +12.7
   * - leaf read
     - +427.2 / +111.6
     - +478.7 / +98.7
     - +403.6 / +113.7
   * - rule match
     - +60.5 / +24.0
     - +97.4 / +27.0
     - +53.6 / +32.9
   * - macros' write data
     - +267.3 / +11.5
     - +231.6 / +13.6
     - +95.7 / +16.9
   * - macros' write enable
     - +214.5 / +27.7
     - +143.5 / +26.0
     - +151.5 / +25.1
   * - macros' chip enable
     - +155.7 / +34.9
     - +87.8 / +29.9
     - +93.3 / +26.9
   * - key input
     - +241.9 / +10.6
     - +235.4 / +14.2
     - +230.1 / +11.7
   * - result output
     - +184.8 / +59.3
     - +158.0 / +60.6
     - +157.7 / +69.2
   * - crossings
     - +100.3 / -
     - +96.3 / -
     - +56.9 / -
   * - scan hops
     - +254.7 / +7.6
     - +260.1 / +8.7
     - +282.9 / +8.1
   * - other
     - +106.5 / +9.8
     - +98.2 / +10.9
     - +95.4 / +5.7

The read cycle limits the derivative as it limits the base, at level 4's compare (15 SLVT gates, 415 ps) in r6-1 and r6-2, with no hold cell on it. Planning the tables' clocks lifted it by 12.9 ps and cost the child cycle 4.5 ps, as the trace predicted.

.. list-table:: Placed and hold cells
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r6-1
     - r6-2
     - late revision of release 1.2
   * - standard cells without taps and fill
     - 15,974
     - 15,944
     - 17,720 placed
   * - hold cells
     - 1,947
     - 1,747
     - 2,495
   * - on scan inputs alone
     - 104
     - 82
     - 
   * - on the macros' pins
     - 550
     - 442
     - 
   * - on register D pins alone
     - 708
     - 757
     - 
   * - on other logic
     - 585
     - 465
     - 
   * - SLVT share of standard cells
     - 3.90%
     - 3.74%
     - 5.42%

Figures against the late revision
---------------------------------

The late revision of release 1.2 (ECO 3, run release-1.2) has the same function with eight rules in five tables, on the released floorplan. Both run at 833 ps over the bench's workload.

.. list-table:: Sign-off figures of the derivative against the late revision of release 1.2 (written by scripts/run_figures.py)
   :header-rows: 1
   :widths: 40 26 26

   * - Figure
     - release-1.2, ECO 3
     - signoff-r6
   * - core_clk period (ps)
     - 833
     - 833
   * - setup, func, SS (ps)
     - 25.9
     - 47.5
   * - hold, func, FF (ps)
     - 5.7
     - 8.7
   * - setup, shift, SS (ps)
     - 473.9
     - 433.3
   * - hold, shift, FF (ps)
     - 5.7
     - 8.7
   * - lookups (M/s)
     - 597.9
     - 597.9
   * - synthesized cells
     - 12,706
     - 11,799
   * - placed cells
     - 17,720
     - 15,944
   * - cell area (um2)
     - 2,994.7
     - 2,701.7
   * - utilization (%)
     - 47.1
     - 46.7
   * - wire length (um)
     - 274,832
     - 226,714
   * - vias
     - 185,141
     - 165,581
   * - core_clk insertion, SS (ps)
     - 282
     - 273
   * - core_clk skew, SS (ps)
     - 19.0
     - 32.6
   * - port registers from the mean arrival (ps)
     - 7.9
     - 16.7
   * - power, TT workload (mW)
     - 90.18
     - 81.20
   * - macros (mW)
     - 76.31
     - 68.77
   * - clock (mW)
     - 3.05
     - 2.88
   * - sequential (mW)
     - 7.60
     - 6.69
   * - combinational (mW)
     - 3.22
     - 2.86
   * - internal (mW)
     - 51.05
     - 46.83
   * - switching (mW)
     - 5.42
     - 4.79
   * - leakage (mW)
     - 1.711
     - 1.574
   * - static IR drop, worst rail (%)
     - 1.07
     - 1.06

The derivative has 11,799 synthesized cells against 12,706, and 12 macros against 13, so its power is 9.0 mW lower at TT, 7.5 mW of it in the macros. The clock's skew at SS is 32.6 ps against 19.0 ps (20.6 ps in r6-1) because the tables' clock pins, which sign-off counts among the sinks, now hang on their capture registers' branches; the leaf tables run up to 45 ps ahead of the registers. The port registers stay within 16.7 ps of their clock's mean arrival, against a limit of 41.7 ps. Coverage is 100% of lines and branches, and 29 of 30 mutants and 19 of 20 in control logic are caught (signoff-r6).

Table clocks
------------

Each table's read clock cost is its clock pin's late arrival less its capture register's early arrival less the common path's credit, at SS on sign-off's parasitics. In r6-1 the tree builder hung each table on a leaf and a pad buffer of its own, and the tables shared two to four nets with their capture registers. In r6-2 every table's leaf hangs on the net of its capture registers' clock gate.

.. list-table:: Table clocks at SS (ps): read clock cost, read slack, nets shared with the capture registers
   :header-rows: 1
   :widths: 20 40 40

   * - Table
     - r6-1
     - r6-2
   * - level 3
     - +21.2, +41.9, 3
     - +0.4, +64.0, 6
   * - level 4
     - +11.1, +34.6, 4
     - -2.9, +47.5, 6
   * - level 5
     - +30.8, +50.1, 2
     - -2.9, +69.8, 6
   * - level 6
     - +26.1, +42.6, 2
     - -3.0, +59.0, 6
   * - level 7
     - +15.8, +50.5, 4
     - -0.8, +70.4, 6
   * - level 8
     - +26.3, +35.3, 3
     - -2.7, +70.8, 6
   * - level 9
     - +12.0, +51.1, 4
     - -8.2, +72.2, 6
   * - level 10
     - +12.9, +55.4, 4
     - -6.0, +67.6, 6
   * - leaf table 0
     - +26.9, +427.2, 2
     - -43.3, +496.9, 4
   * - leaf table 1
     - +18.8, +436.9, 3
     - -23.4, +478.7, 5
   * - leaf table 2
     - +19.8, +433.1, 3
     - -44.9, +500.5, 4
   * - leaf table 3
     - +20.4, +435.1, 3
     - -29.5, +484.7, 5

The leaf tables now run 23 to 45 ps ahead of their data registers, which their read paths allow, and the child cycle into them keeps +151 ps or more. Hold at the tables' pins is repaired after global routing as before.

Margins
-------

The correlation runs set the derivative's routed margins by class, as the grade's were: the largest spread of the flow's extraction against sign-off over both layouts, rounded up. Hold read up to 6.3 ps better at register D pins, 6.7 ps at scan inputs and 6.8 ps at the macros' write data (all in r6-1), so registers get 7 ps and the macros' pins 8.5 ps. Setup read up to 4.4 ps better at one macro enable pin of r6-2, so setup gets 4.5 ps. On r6-2 they cost nothing (run r6-3).

.. code-block:: text

   extraction func FF: hold slack, flow minus sign-off (ps), per endpoint (correlation-r6-1)
     class                           n    mean    p0.5  median   p99.5     max
     macro address, enable           5    2.48    2.13    2.30    3.06    3.06
     macro write data              102    3.61    0.41    3.51    6.80    6.80
     register D                   1355    0.94   -4.49    0.86    5.76    6.34
     scan hop (SI)                4277    0.55   -0.27    0.52    1.79    6.69

Bench of the derivative
-----------------------

The derivative's bench is the locked bench with the patch ``eco/r6/bench.patch``, written from the interface specification by another author than the RTL's, and its cases come from the reference model with six rules in four tables (``tests/gen_cases.py --rules-per-bucket 6 --leaf-tables 4``). All eleven runs pass on the derivative's RTL at 597.9 M lookups/s with a latency of 30. Sign-off's coverage and mutant checks (run r6-bench-4, with the final patch) give 100% of lines (242) and branches (95), 29 of 30 mutants caught over all modules (one proved equivalent) and 19 of 20 in control logic. The two survivors are the late revision's: the capture gate's enable inverted in ``u_control``, whose sampled request fields are held from a forward until the core is idle again, so every access sees the same values; and level 2's ``node_valid`` without its reset, which differs only for a reset of one or two edges, shorter than the three that the interface requires.

Each new check was seen to fail once, on a broken copy of the RTL made outside the project or on a wrong write order, each run through sign-off's bench:

.. list-table:: Runs r6-neg and r6-neg-2 (sign-off's bench on broken inputs)
   :header-rows: 1
   :widths: 34 22 44

   * - Broken
     - Runs that failed
     - First mismatch
   * - rules 4 and 5 written with their source port bounds first (``+test=update +procedure=split_first``), good RTL
     - update
     - ``result hit 1 rule 328 during a rule change, where the rules before it give 1 1000 and those after it 1 24``
   * - table 15's ``STATUS`` flag never set
     - registers, ctl_reset
     - ``read of address 01 gives 00000000, expected 00000004``
   * - rule 4's destination port bounds read from slice 6 of table 1
     - seven runs, the first directed
     - ``result hit 0 rule 0, expected 1 101``
   * - ``ID`` reads 0x4E504303
     - core_reset, late_inputs, registers
     - ``read of address 00 gives 4e504303, expected 4e504306``
   * - rule 5's destination port bounds from table 1 instead of 3
     - directed, random (seed 2), update, registers
     - ``result hit 1 rule 77, expected 0 0``
   * - a table 15 write never finishes
     - registers, ctl_reset
     - ``no acknowledge for the access to address 02``
   * - good RTL, the first access after a control reset held to 16 cycles instead of 128
     - ctl_reset
     - ``access to address 02 acknowledged 39 control cycles after the request, bound 16``
   * - a write withdrawn by a control reset is parked, the next access taken and acknowledged at once, and the parked write landed at the next free leaf cycle (``pce_control``)
     - ctl_reset
     - ``the table write cut off by the control reset lands after the next access was acknowledged (key sampled at edge 58640, acknowledge at 58501)``
   * - partition 1 keeps its last leaf word for a repeated bucket and drops it only on an acknowledged write, so a cut-off write leaves it stale (``pce_control``, ``pce_leaf``)
     - ctl_reset
     - ``key sampled at edge 61870 sees the old word after a key sampled at edge 61868 saw the table write cut off by the control reset``

The last two rows are the ordering checks of the case after a control reset (the new word does not land after the next acknowledge, and no key sees the old word after the new one). The RTL as designed takes no access while a write is pending, so no small break reaches them. Each needs two faults together: the first an early acknowledge with a write that keeps its own table and entry, the second a stale copy of the word in a second place. Both were run once (runs r6-neg-2, sign-off's bench at its default seed, 1.6 minutes each), and only ``ctl_reset`` failed. The unbroken source passed all eleven runs of the same command.

Not checked
-----------

- Only one floorplan was laid out; the others considered (the leaf row along the north edge, the tree block moved north) were judged on paper only, in the specification.
- The correlation runs read ``func`` and ``shift`` at SS and FF only; TT was not correlated.
- The table clock plan was not tried on the released layouts, whose trees stay as they are.
