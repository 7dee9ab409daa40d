Nacrite-PCE releases
====================

Release 1.5
-----------

Release 1.5 hands off the four products of release 1.4, the base revision, the late revision (ECO 3), the 1.4 GHz grade and the six-rule derivative, with their layouts unchanged: the flow reads neither the ``shift`` constraints nor the sign-off configurations, and every figure but the ``shift`` mode's equals release 1.4's. The design files, constraints and scripts of the release are those of commit 135e85c, from which run release-1.5 rebuilt and signed off every product in a fresh clone with an empty build folder (runs/release-1.5.rst). The runs that found and mended the two faults below are in runs/shift.rst.

- The ``shift`` constraints hold ``scan_en`` at 1 on the scan registers' SE pins and not on the port. Held on the port, the constant also reached every clock gate's SE pin, and sign-off's timer turns off the clock arc of such a gate, so no register behind a gate had a clock in ``shift``. Every chain hop, the lockup latches included, now has a setup and a hold check at every corner. ``scan_en`` itself, which the tester holds through the shift, is bounded from the pin by the crossing bound with no hold check, as the reset ports are (the specification, Scan).
- The constraint check runs in the timer that sign-off times each mode with, and fails on any register without a clock, any unconstrained endpoint or any name that matches nothing, in ``flow``, ``func`` and ``shift``: on the placed netlist in CI, on every layout's final netlist among the own checks, and on the hand-off SDC of each product. On release 1.4's constraints it fails on all six layouts.
- ECO 2's frozen exception names only the two flops that ECO 2 adds to level 10's node register, where it also covered the 16 flops of bits 0 to 7 of the frozen base. The spare trial's exception names only the seven spare flops whose clock it moves, where it covered all 432 spare cells.
- The interface specification states eleven outcomes and bounds that a reader had to guess, among them the edge at which ``ctl_ack`` falls, the bound on a register access across a core reset, the power-up resets and the 128-cycle bound, which is for the first access after a control reset only. The block already did what the words now say.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below is from run release-1.5. The scan shift target is 100 MHz with 8 chains and both clock pins driven by the tester within 100 ps of each other, with every register timed, at SS, TT and FF.

.. list-table:: ``shift`` against run release-1.5 (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - base
     - ECO 1
     - ECO 2
     - ECO 3
     - grade
     - derivative
   * - setup at SS, worst (``scan_en`` to a clock gate under the crossing bound)
     - +155.9
     - +154.6
     - +154.5
     - +155.2
     - +99.5
     - +236.1
   * - setup at SS, worst from a register
     - +4,773.0
     - +4,773.1
     - +4,772.8
     - +4,772.8
     - +4,857.5
     - +4,866.5
   * - hold at FF, worst
     - +7.1
     - +7.6
     - +5.7
     - +5.7
     - +8.5
     - +8.7
   * - hold at FF, chain hop into an SI pin
     - +8.1
     - +8.1
     - +8.1
     - +8.1
     - +8.5
     - +8.7
   * - hold at FF, into a lockup latch
     - +19.0
     - +19.0
     - +19.0
     - +19.0
     - +17.0
     - +19.2
   * - SI pins timed for setup and hold
     - 4,911
     - 4,919
     - 4,929
     - 4,929
     - 4,929
     - 4,588
   * - sign-off's timed endpoints, exceptions, excepted endpoints
     - 24,018, 13, 718
     - 24,050, 13, 718
     - 24,090, 13, 718
     - 24,090, 13, 718
     - 24,117, 13, 772
     - 22,140, 13, 658

Every other figure of the six sign-off runs, the ``func`` mode's setup and hold among them, equals that of release 1.4 to the digits recorded in ``runs/signoff.csv``, and the tables of the Release 1.4 section hold for release 1.5 but for their ``shift`` rows.

Correction to releases 1.0 to 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``shift`` figures of releases 1.0 to 1.4 (for the base of release 1.4, setup +474.5 ps and hold +7.1 ps) timed only the registers on ungated clock leaves and the reset ports' bounds: the setup figure was ``rst_n`` into its synchronizer. Sign-off's checks passed those constraints, under which its own timer left 9,749 endpoints of the base unconstrained in ``shift`` (4,793 SI and 3,129 D pins, 1,792 macro write-data pins, 35 output ports). The hand-off ``nacrite_pce_shift.sdc`` of every product carried the same fault, so chip integration timing scan shift from it would have checked nothing behind a gate. The worst ``shift`` hold was the same then as now, since ``func`` times every chain hop within one clock. ECO 2's frozen check of releases 1.0 to 1.4 would not have flagged a move of bits 0 to 7 of level 10's child registers or of their clock sinks; the recorded ECO 2 figures show no move (0 cells moved). No layout and no other verdict of those releases is affected.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

In run release-1.5, ``make signoff`` exited with status 0 after 44 minutes (2,649 s), with SIGNOFF PASS for the base revision (29 checks passed), ECO 1 (30), ECO 2 (30, with its narrowed frozen check), ECO 3 (31, with its frozen check and its fault), the grade (30, with its frozen check against the base) and the derivative (29), each with the lock and record checks, and the spare trial met setup (+25.8 ps) and hold (+7.5 ps) with its frozen check clean. The constraint check passed on every final netlist and on the four hand-off SDC files. ``make signoff-release`` then passed on each configuration with nothing open, in 33 minutes; the run took 77 minutes in all. The lines of the reports are in runs/release-1.5.rst. ``signoff/pending`` is empty, the bench is the locked copy, and the locked limits are copied unchanged. CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit 135e85c in 9 minutes (run ci-17).

Not judged
~~~~~~~~~~

- As in release 1.4: antenna rules (the kit has none), DRC outside the windows drawn, the SRAMs' own timing beyond their views, LVS below the cells, glitch power, crossings beyond their structure, equivalence with ``scan_en`` at 1, and the spare trial beyond sign-off's timing and frozen checks; only one floorplan of the derivative was laid out.
- The ``shift`` mode class by class beyond the worst chain hop, lockup latch and ``scan_en`` wire of each product given above; sign-off's slack check judged it whole.
- ``scan_en``'s change between shift and capture: in ``shift`` the port is bounded from the pin and has no hold check, since the tester holds it through the shift.

Weaknesses
~~~~~~~~~~

- Sign-off's checks passed the ``shift`` constraints of releases 1.0 to 1.4. The project's constraint check stands in for that case, in every mode and on every layout and hand-off SDC.
- Those of release 1.4, unchanged: margins that rest on measured spreads; the table clock plan in the derivative only; the derivative's clock skew of 32.6 ps; its random cases that hit less often; the 1.2 GHz revisions' macro hold margin in every repair; the hold repair on ideal clocks at placement; ECO 1's margin on the base's reserve; the spare islands' share and no spare flop on ``ctl_clk``; power recovery left out; two surviving mutants; a walk failure and a ``STATUS`` clear in the same cycle; the restarted-write bound that the bench never nears.

Release 1.4
-----------

Release 1.4 hands off four products: the base revision and the late revision (ECO 3, which contains ECO 1 and ECO 2) of release 1.2 and the 1.4 GHz grade of release 1.3, unchanged, and the six-rule derivative ``nacrite_pce-r6``, the late revision's function with six rules per bucket in four leaf tables, on an outline of its own at 1.2 GHz. The design files, constraints and scripts of the release are those of commit c6619c4, from which run release-1.4 rebuilt and signed off every product in a fresh clone with an empty build folder (runs/release-1.4.rst).

The derivative is the lower-capacity product that the requirements foresee: 1,536 rule slots against 2,048, 12 macros against 13, 39,103 um2 of die against 45,417 um2, and 81.2 mW at TT against 90.2 mW. Release 1.4 also closes the three cases of the review of release 1.3 and the six of the repack's review (the design review, D1 to D3 and R6-1 to R6-6):

- The 960-bit leaf word is sliced by rule over four tables, so rules 0 to 3 lie in one word each and rules 4 and 5 are split after their source port bounds (the specification, Six rules in four tables; the interface specification, Six-rule derivative). Its change set is a patch over the late changes' (``eco/r6``), and its bench is the locked bench with a patch of its own. ``ID`` reads 0x4E504306, and a write to the absent table 15 sets ``STATUS`` bit 2, so that a loader written for eight rules sees its mistake.
- Its floorplan was designed from the data flow before the first placement: the released tree block, the four leaf tables in two pairs along the south edge facing their channels, and the band over them open for the key bus, level 10's address and the match results (the specification, Floorplan of the derivative). One floorplan was laid out, and it met every class at its first placement and global route (runs/r6.rst).
- D1: level 3's late table clock was traced to the tree builder's own leaf and pad buffer for every table's clock pin (run trace-1.3). The derivative moves each table's leaf onto the clock gate net of the registers that capture its read data after the tree, which lifted its worst setup from +34.6 to +47.5 ps and took 200 hold cells off.
- D2: the 2.9 ns by which the flow's timer was said to read crossing paths more optimistically than sign-off came from the correlation script. Both timers bound those paths alike, within 0.7 ps, and the script now takes the worst path group on both sides.
- D3: ``make signoff-release`` runs ``signoff run --release`` on every configuration, each with its own folder, three at a time, and run release-1.4 used it.
- The derivative's routed margins are the largest spreads of its own two layouts by class (runs correlation-r6-1 and -2): 7 ps of hold at registers, 8.5 ps at the macros' pins and 4.5 ps of setup, at no cost in cells.

Building the release
~~~~~~~~~~~~~~~~~~~~

From a fresh clone with an empty build folder, ``make signoff`` builds the base revision to GDS and views; makes the three late changes and the late revision's views, and builds the grade and the derivative from their patched sources to GDS and views, those three side by side; runs the own checks and the equivalence proofs of every layout; signs off the six configurations with one whole run each (three side by side); and runs the spare trial. ``make signoff-release`` then runs the release bars on every configuration. In run release-1.4 it exited with status 0 after 71 minutes (4,281 s), and ``make signoff-release`` then passed on all six. The hand-off views are ``make views`` (base, ``build/views``), ``make views-eco3`` (late revision, ``build/views-eco3``), ``make views-g1400`` (grade, ``build/views-g1400``) and ``make views-r6`` (derivative, ``build/views-r6``), each with the same set of files; no view is committed.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below is from run release-1.4. Figures on SRAM paths, power and IR drop rest on the fakeram macros' typical-only views with the kit's corner factors, and are estimates. The base revision, ECO 1 to ECO 3 and the grade gave the figures of releases 1.2 and 1.3, from layouts equal to theirs bit for bit.

.. list-table:: The derivative's targets against run release-1.4
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Requirement
     - Derivative ``nacrite_pce-r6``
   * - core clock, setup
     - 833 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05
     - +47.5 ps (estimate)
   * - hold
     - at FF too, 8 ps uncertainty, macro arcs at 0.73 x 0.95
     - +8.7 ps (estimate), in ``func`` and ``shift``
   * - scan shift
     - 100 MHz, 8 chains, both clock pins from the tester within 100 ps
     - setup +433 ps, hold +8.7 ps, lockup latches included; chains of 573 to 574 flops in clock tree order
   * - control clock
     - 250 MHz, asynchronous
     - every crossing listed and bounded by 833 ps; worst +96.3 ps
   * - port budgets
     - key in 340 ps, result out 420 ps, control 1.8 ns, from the mean clock arrival
     - met; port registers within 16.7 ps of the mean arrival
   * - throughput
     - at least 595 M lookups/s
     - 597.9 M/s at 126 keys in 253 cycles
   * - latency
     - fixed, 30 cycles
     - 30 cycles
   * - clock tree and gating
     - clock gating on every stage; synchronous reset
     - 273 ps insertion at SS, 32.6 ps skew with the tables' clock pins on their capture registers' branches
   * - cells
     - at most 23,400
     - 11,799 synthesized, 15,944 placed standard cells, 2,702 um2 of cells
   * - die area
     - at most 39,400 um2, 1.6:1, 46% at the start of placement
     - 250.128 x 156.330 um (39,103 um2), 45.85% at the start of placement
   * - SLVT share
     - at most 35% of instances
     - 3.74% of standard cells
   * - monitor square, routing layers
     - 16 um at the south-east corner with no cells and no M1 to M5 shapes; signals on M1 to M7
     - none found; no signal above M7
   * - static IR drop
     - at most 2% per rail
     - 1.06% VDD, 1.02% VSS (estimate)
   * - equivalence
     - the routed netlist proved against the derivative's RTL
     - EQUIVALENT (own proof, and sign-off's equiv and rtl)
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass, no router violations
   * - coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 100%; 29 of 30 and 19 of 20

Against the late revision of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late revision of release 1.2 (ECO 3) has the derivative's function with eight rules in five tables, on the released floorplan, at the same 833 ps. Its figures are those of run release-1.2, which runs release-1.3 and release-1.4 gave again. The worst paths by class come from ``make flow-path-classes`` on sign-off's timing of each layout (runs/r6.rst).

.. list-table:: The derivative against the late revision of release 1.2, run release-1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - late revision, ECO 3
     - derivative ``nacrite_pce-r6``
   * - setup at SS, ``func`` / ``shift`` (ps)
     - +25.9 / +473.9
     - +47.5 / +433.3
   * - hold at FF, ``func`` / ``shift`` (ps)
     - +5.7 / +5.7
     - +8.7 / +8.7
   * - read cycle, setup / hold (ps)
     - +25.9 / +122.8
     - +47.5 / +124.7
   * - child cycle
     - +54.8 / +29.2
     - +73.8 / +27.6
   * - flop levels
     - +45.7 / +12.7
     - +53.1 / +11.6
   * - leaf read
     - +403.6 / +113.7
     - +478.7 / +98.7
   * - rule match
     - +53.6 / +32.9
     - +97.4 / +27.0
   * - macros' write data, write enable, chip enable (setup)
     - +95.7, +151.5, +93.3
     - +231.6, +143.5, +87.8
   * - macros' write data, write enable, chip enable (hold)
     - +16.9, +25.1, +26.9
     - +13.6, +26.0, +29.9
   * - key input, result output (setup / hold)
     - +230.1 / +11.7, +157.7 / +69.2
     - +235.4 / +14.2, +158.0 / +60.6
   * - crossings (setup)
     - +56.9
     - +96.3
   * - SLVT share of standard cells
     - 5.42%
     - 3.74%
   * - synthesized cells, placed cells
     - 12,706, 17,720
     - 11,799, 15,944
   * - hold cells
     - 2,495
     - 1,747 (82 on scan inputs alone, 442 on the macros' pins, 757 on D pins alone, 466 on other logic, one of them also on a scan input)
   * - cell area, die area (um2)
     - 2,995, 45,417
     - 2,702, 39,103
   * - utilization at sign-off
     - 47.1%
     - 46.7% (45.85% at the start of placement)
   * - wire length (mm), vias
     - 274.8, 185,141
     - 226.7, 165,581
   * - power at TT over the workload (mW)
     - 90.18
     - 81.20
   * - macros, clock, sequential, combinational (mW)
     - 76.31, 3.05, 7.60, 3.22
     - 68.77, 2.88, 6.69, 2.86
   * - internal, switching, leakage (mW)
     - 51.05, 5.42, 1.711
     - 46.83, 4.79, 1.574
   * - static IR drop, VDD / VSS
     - 1.07% / 1.02%
     - 1.06% / 1.02%
   * - ``core_clk`` insertion and skew at SS (ps)
     - 282, 19.0
     - 273, 32.6

The released products in run release-1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base revision, ECO 1 to ECO 3 and the grade came out with the figures of their release runs, 1.2 and 1.3, and the derivative with those of run signoff-r6. The hold cells, counted in the routed netlists by ``scripts/hold_buffers.py``, are 2,495 in ECO 3, 2,235 in the grade and 1,747 in the derivative, as released.

.. list-table:: Sign-off figures, run release-1.4 (written by scripts/run_figures.py)
   :header-rows: 1
   :widths: 40 11 11 11 11 11 11

   * - Figure
     - base
     - ECO 1
     - ECO 2
     - ECO 3
     - grade
     - derivative
   * - core_clk period (ps)
     - 833
     - 833
     - 833
     - 833
     - 714
     - 833
   * - setup, func, SS (ps)
     - 25.8
     - 25.8
     - 25.9
     - 25.9
     - 19.8
     - 47.5
   * - hold, func, FF (ps)
     - 7.1
     - 7.6
     - 5.7
     - 5.7
     - 8.5
     - 8.7
   * - setup, shift, SS (ps)
     - 474.5
     - 473.2
     - 473.2
     - 473.9
     - 378.6
     - 433.3
   * - hold, shift, FF (ps)
     - 7.1
     - 7.6
     - 5.7
     - 5.7
     - 8.5
     - 8.7
   * - lookups (M/s)
     - 597.9
     - 597.9
     - 597.9
     - 597.9
     - 697.5
     - 597.9
   * - synthesized cells
     - 12,610
     - 12,677
     - 12,709
     - 12,706
     - 12,839
     - 11,799
   * - placed cells
     - 17,640
     - 17,678
     - 17,720
     - 17,720
     - 17,665
     - 15,944
   * - cell area (um2)
     - 2,981.9
     - 2,988.6
     - 2,994.7
     - 2,994.7
     - 2,984.3
     - 2,701.7
   * - utilization (%)
     - 47.0
     - 47.0
     - 47.1
     - 47.1
     - 47.0
     - 46.7
   * - wire length (um)
     - 273,771
     - 274,184
     - 274,799
     - 274,832
     - 277,464
     - 226,714
   * - vias
     - 184,098
     - 184,617
     - 185,122
     - 185,141
     - 185,502
     - 165,581
   * - core_clk insertion, SS (ps)
     - 282
     - 282
     - 282
     - 282
     - 264
     - 273
   * - core_clk skew, SS (ps)
     - 19.1
     - 19.1
     - 19.0
     - 19.0
     - 18.1
     - 32.6
   * - port registers from the mean arrival (ps)
     - 8.0
     - 7.9
     - 7.9
     - 7.9
     - 6.1
     - 16.7
   * - power, TT workload (mW)
     - 89.97
     - 90.12
     - 90.18
     - 90.18
     - 99.95
     - 81.20
   * - macros (mW)
     - 76.26
     - 76.31
     - 76.31
     - 76.31
     - 83.45
     - 68.77
   * - clock (mW)
     - 3.04
     - 3.05
     - 3.05
     - 3.05
     - 3.84
     - 2.88
   * - sequential (mW)
     - 7.50
     - 7.55
     - 7.60
     - 7.60
     - 8.83
     - 6.69
   * - combinational (mW)
     - 3.17
     - 3.21
     - 3.22
     - 3.22
     - 3.84
     - 2.86
   * - internal (mW)
     - 50.94
     - 51.02
     - 51.05
     - 51.05
     - 59.80
     - 46.83
   * - switching (mW)
     - 5.32
     - 5.39
     - 5.42
     - 5.42
     - 6.43
     - 4.79
   * - leakage (mW)
     - 1.710
     - 1.711
     - 1.711
     - 1.711
     - 1.719
     - 1.574
   * - static IR drop, worst rail (%)
     - 1.07
     - 1.07
     - 1.07
     - 1.07
     - 1.19
     - 1.06

Sign-off verdicts
~~~~~~~~~~~~~~~~~

In run release-1.4, ``make signoff`` exited with status 0 after 71 minutes, with SIGNOFF PASS for the base revision (29 checks passed), ECO 1 (30), ECO 2 (30), ECO 3 (31, with its frozen check and its fault), the grade (30, with its frozen check against the base) and the derivative (29), each with the record check, and the spare trial met setup (+25.8 ps) and hold (+7.5 ps) with its frozen check clean. ``make signoff-release`` then passed on each configuration with nothing open; the run took 112 minutes in all. The lines of the reports are in runs/release-1.4.rst. ``signoff/pending`` is empty, the bench is the locked copy, and the derivative's locked limits are copied unchanged. CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit c6619c4 in 31 minutes (run ci-15).

Not judged
~~~~~~~~~~

- Antenna rules: the kit has none, so sign-off's antenna check is not applicable.
- DRC outside the windows drawn, the SRAMs' own timing beyond their views, LVS below the cells, glitch power, crossings beyond their structure and equivalence with ``scan_en`` at 1, as in release 1.3.
- The spare trial is judged by sign-off's timing and frozen checks only. The grade's and the derivative's spare islands are placed and unused, and no trial was made on them.
- The ``shift`` mode of the grade and of the derivative was judged by sign-off's slack check as a whole, not class by class.
- Only one floorplan of the derivative was laid out; the two others considered were set aside on paper (the specification, Floorplan of the derivative).

Weaknesses
~~~~~~~~~~

- The margins rest on measured spreads. The grade's and the derivative's are the largest spreads of their own two layouts each, and a third layout may exceed them; the 1.2 GHz revisions keep a routed hold margin under the largest spread measured at registers. Sign-off judges every run.
- The table clock plan of D1 is applied to the derivative only. The released layouts keep their trees, so in the grade both cycles of a level stay near-critical (+19.8 ps read cycle, +26.8 ps child cycle), and in the 1.2 GHz revisions level 3's table stays 35 ps late.
- In the derivative the tables' clock pins on their capture registers' branches raise the clock skew at SS to 32.6 ps (20.6 ps with the tree as built), and the leaf tables run 23 to 45 ps ahead of their data registers, which costs the child cycle into them up to 75 ps; it keeps +151 ps.
- The derivative's random cases hit less often than the eight-rule bench's (87 and 192 of 700 keys), because more of their walks fail under ECO 2, so the directed cases carry the leaf checks. Its two ordering checks after a control reset fail only on a break of two faults together (runs r6-neg-2).
- The 1.2 GHz revisions' layout constraints give the macros' extra hold margin to every repair; their layouts keep it as released.
- Every layout keeps the hold repair on ideal clocks at placement (295 cells in the derivative).
- As in release 1.3: ECO 1's margin rests on the base's 100 ps reserve; the base's spare islands are 2.19% of its standard cells and have no flop on ``ctl_clk``, and the derivative's 292 spare cells are 1.8% of its standard cells, with none on ``ctl_clk`` either; power recovery by resizing was left out; two mutants survive within the bars in every revision and in the derivative (the capture gate's enable inverted, and level 2's ``node_valid`` without its reset, visible only with a reset shorter than three edges); a walk failure and a ``STATUS`` clear in the same cycle cannot be told apart at the ports; the bench never comes near the restarted-write bound.

Correction to release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's Not judged and Weaknesses said that the flow's timer reads paths under the clock-crossing bounds up to 2.9 ns more optimistically than sign-off, so the flow would not repair a crossing path near its bound. Run trace-1.3 found that figure to come from ``scripts/correlate.py``, which took the wrong path group of those endpoints on the flow's side. Both timers bound the paths alike, within 0.7 ps, and the flow's repairs see the bounds, so the statement was wrong. Release 1.3's layouts and verdicts are not affected.

Release 1.3
-----------

Release 1.3 hands off three products: the base revision and the late revision (ECO 3, which contains ECO 1 and ECO 2) of release 1.2, unchanged, and the 1.4 GHz speed grade ``nacrite_pce-g1400``, the late revision's function and ID laid out afresh with ``core_clk`` at 714 ps on the released floorplan. The design files, constraints and scripts of the release are those of commit 1f49194, from which run release-1.3 rebuilt and signed off all five layouts in a fresh clone with an empty build folder (runs/release-1.3.rst).

At 1.2 GHz the engine has 600 M lookup slots a second and the port brings up to 595 M keys, which leaves about 5 M slots for table writes at full line rate. The grade has 700 M slots and leaves about 105 M. Release 1.3 also closes the three cases of the review of release 1.2 (the design review, G1 to G3):

- The grade needed no RTL change. Synthesis at 714 ps built shallower compares in SLVT cells (9.61% of the standard cells, against 5.42%), and the flow's repairs closed the rest at its first layout (the specification, 1.4 GHz grade, with the budget and fix of every class).
- Its routed margins are set by class to the largest spreads measured on its own two layouts (runs correlation-g1400-1 and -2): 6.5 ps of hold at registers, 8 ps at the macros' pins, given to the routed repair alone, and 3 ps of setup. They cost no cell on its layout, where the 1.2 GHz revisions' way of giving the macros' margin to every repair would have cost 465 hold cells. The 1.2 GHz revisions keep their margins, and the specification states the risk that their 4 ps carries (G1).
- The two untraced changes of release 1.2 are traced (run trace-1.2, G2), and the specification's child-cycle budget is corrected from the runs, with the composition of each class's worst path at both periods (G3).
- The constraints are split into shared mode bodies and files that set a grade's period and crossing bound, so that the 1.2 GHz revisions read exactly the constraints of release 1.2 and the head rebuilds their layouts bit for bit.

Building the release
~~~~~~~~~~~~~~~~~~~~

From a fresh clone with an empty build folder, ``make signoff`` builds the base revision to GDS and views, makes the three late changes, builds the late revision's views, builds the grade from its patched sources to GDS and views, runs the own checks and the equivalence proofs of every layout, signs off the five with one whole run each (three side by side), and runs the spare trial. In run release-1.3 it exited with status 0 after 99 minutes (5,947 s). ``signoff run --release`` then ran on each configuration with its own ``--out``. The hand-off views are ``make views`` (base, ``build/views``), ``make views-eco3`` (late revision, ``build/views-eco3``) and ``make views-g1400`` (grade, ``build/views-g1400``), each with the same set of files; no view is committed.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below is from run release-1.3. Figures on SRAM paths, power and IR drop rest on the fakeram macros' typical-only views with the kit's corner factors, and are estimates. The base revision and ECO 1 to ECO 3 gave the figures of release 1.2 (below), from layouts equal to release 1.2's bit for bit.

.. list-table:: The grade's targets against run release-1.3
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Requirement
     - Grade ``nacrite_pce-g1400``
   * - core clock, setup
     - 714 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05
     - +19.8 ps (estimate)
   * - hold
     - at FF too, 8 ps uncertainty, macro arcs at 0.73 x 0.95
     - +8.5 ps (estimate), in ``func`` and ``shift``
   * - scan shift
     - 100 MHz, 8 chains, both clock pins from the tester within 100 ps
     - setup +379 ps, hold +8.5 ps, lockup latches included; chains of 616 to 617 flops in clock tree order
   * - control clock
     - 250 MHz, asynchronous
     - every crossing listed and bounded by 714 ps; worst +33.7 ps
   * - port budgets
     - key in 340 ps, result out 420 ps, control 1.8 ns, from the mean clock arrival
     - met; port registers within 6.1 ps of the mean arrival
   * - throughput
     - at least 695 M lookups/s
     - 697.5 M/s at 126 keys in 253 cycles
   * - latency
     - fixed, 30 cycles
     - 30 cycles
   * - clock tree and gating
     - clock gating on every stage; synchronous reset
     - 78 clock gates as in the RTL; 264 ps insertion at SS, 18.1 ps skew
   * - SLVT share
     - at most 35% of instances
     - 9.61% of standard cells
   * - outline, floorplan
     - the released outline, macro sites and orientations, pins, monitor square, grid and spare islands
     - 269.568 x 168.480 um (45,417 um2); ports, pins, pin order and the grid's own layers as the base's (sign-off's frozen check); 13 macros and 432 spare cells on the base's sites (``make grade-check-final``)
   * - routing layers
     - signals on M1 to M7
     - no signal above M7
   * - static IR drop
     - at most 2% per rail
     - 1.19% VDD, 1.14% VSS (estimate)
   * - equivalence
     - the routed netlist proved against the late revision's RTL
     - EQUIVALENT (own proof, and sign-off's equiv and rtl)
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass, no router violations
   * - coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 100%; 29 of 30 and 20 of 20

.. list-table:: The 1.2 GHz revisions in run release-1.3
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - setup at SS / hold at FF (ps, estimates)
     - +25.8 / +7.1
     - +25.8 / +7.6
     - +25.9 / +5.7
     - +25.9 / +5.7
   * - lookups (M/s), latency
     - 597.9, 30
     - 597.9, 30
     - 597.9, 30
     - 597.9, 30
   * - placed cells, cell area (um2)
     - 17,640, 2,982
     - 17,678, 2,989
     - 17,720, 2,995
     - 17,720, 2,995
   * - power at TT (mW, estimate)
     - 89.97
     - 90.12
     - 90.18
     - 90.18

Against the late revision of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off figures, run release-1.3 (written by scripts/run_figures.py)
   :header-rows: 1
   :widths: 40 26 26

   * - Figure
     - late revision, ECO 3 (833 ps)
     - grade (714 ps)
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

.. list-table:: Worst setup path by class at SS, run release-1.3 (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Late revision (833 ps)
     - Grade (714 ps)
   * - read cycle
     - +25.9
     - +19.8
   * - child cycle, with the write-address select
     - +54.8
     - +26.8
   * - flop levels
     - +45.7
     - +22.2
   * - leaf read / rule match
     - +403.6 / +53.6
     - +291.8 / +36.1
   * - macros' write data / chip enable / write enable
     - +95.7 / +93.3 / +151.5
     - +46.0 / +37.0 / +119.0
   * - key input / result output
     - +230.1 / +157.7
     - +112.5 / +87.4
   * - crossing bound (``scan_in`` into the control port)
     - +56.9
     - +33.7

.. list-table:: Hold cells, SLVT share and IR drop, run release-1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Late revision
     - Grade
   * - hold cells (``scripts/hold_buffers.py``)
     - 2,495
     - 2,235
   * - on scan inputs alone / macro pins / D pins alone / other logic
     - 112 / 769 / 706 / 908
     - 81 / 630 / 786 / 738
   * - SLVT share of standard cells
     - 5.42%
     - 9.61%
   * - static IR drop, VDD / VSS
     - 1.07% / 1.02%
     - 1.19% / 1.14%

The grade's power is higher for its faster clock; over the same workload it takes 1,155.5 nJ against 1,216.3 nJ. Worst paths by class come from ``make flow-path-classes`` and ``make grade-path-classes`` on the same layouts (runs/g1400.rst): run release-1.3 rebuilt every layout with a DEF equal to theirs bit for bit, and every sign-off figure equal.


Sign-off verdicts
~~~~~~~~~~~~~~~~~

In run release-1.3, ``make signoff`` exited with status 0 after 99 minutes, with SIGNOFF PASS for the base revision (29 checks passed), ECO 1 (30), ECO 2 (30), ECO 3 (31, with its frozen check and its fault) and the grade (30, with its frozen check against the base), each with the record check, and the spare trial met setup and hold with its frozen check clean. ``signoff run --release`` then passed on each configuration with nothing open; the run took 135 minutes in all. The lines of the reports are in runs/release-1.3.rst. ``signoff/pending`` is empty, the bench is the locked copy, and the grade's locked limits are copied unchanged. CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit 1f49194 in 14 minutes (run ci-12).

Not judged
~~~~~~~~~~

- Antenna rules: the kit has none, so sign-off's antenna check is not applicable.
- DRC outside the windows drawn, the SRAMs' own timing beyond their views, LVS below the cells, glitch power, crossings beyond their structure and equivalence with ``scan_en`` at 1, as in release 1.2.
- The spare trial is judged by sign-off's timing and frozen checks only. The grade's spare islands are placed and unused, and no trial was made on them.
- The grade's ``shift`` mode was judged by sign-off's slack check as a whole, not class by class.
- The flow's timer reads paths under the clock-crossing bounds up to 2.9 ns more optimistically than sign-off, so the flow would not repair a crossing path near its bound; sign-off judges them, and the grade's worst has +33.7 ps.

Weaknesses
~~~~~~~~~~

- The grade's margins are the largest spreads of its two layouts, and a third may exceed them; the 1.2 GHz revisions keep a routed hold margin under the largest spread measured at registers. Sign-off judges every run.
- Both cycles of a level are near-critical in the grade (+19.8 ps read cycle, +26.8 ps child cycle). The tables' clock arrival, which both share, was not tried as a lever, and why level 3's table is clocked 35 to 38 ps after its node register in both releases was not traced.
- The 1.2 GHz revisions' layout constraints give the macros' extra hold margin to every repair, which on the grade cost 465 hold cells; their layouts keep it as released.
- Every layout keeps the hold repair on ideal clocks at placement; on the grade, taking it out cost 1,106 more hold cells (run g1400-c).
- As in release 1.2: ECO 1's margin rests on the base's 100 ps reserve; the spare islands are 2.19% of the base's standard cells and have no flop on ``ctl_clk``; two mutants survive within the bars; a walk failure and a ``STATUS`` clear in the same cycle cannot be told apart at the ports; the bench never comes near the restarted-write bound.

Release 1.2
-----------

Release 1.2 hands Nacrite-PCE to chip integration in the same two revisions as release 1.1: the base revision and the late revision, ECO 3, which contains ECO 1 and ECO 2. RTL, bench, outline, macros, pins, spare islands and the functional constraints are those of release 1.1; the layout is new. The design files, constraints and scripts of the release are those of commit eef30ac, from which run release-1.2 rebuilt and signed off every revision in a fresh clone with an empty build folder (runs/release-1.2.rst).

Release 1.2 closes the three cases of the review of release 1.1 (the design review, H1 to H3). Its base holds 2,495 hold cells against release 1.1's 7,343, and 17,640 placed standard cells against 22,845:

- The flow's timing was set against sign-off's on the same routed layouts (runs/correlation.rst). The router's estimates now follow the extraction rules at every stage, and every margin in the flow is the measured spread, by class where the classes differ (the specification, Timing margins).
- Scan chains are put in clock tree order once the tree is built, so that a hop's two flops share their clock path; hops between branches had taken most of the hold cells (the specification, Chain order).
- Hold is repaired after global routing only, to 7 ps, and again on extracted wires after detailed routing at the ends that miss 4 ps (6.5 ps at the macros' pins), where release 1.1 repaired every end to 20 ps after the tree and after global routing.
- The rule match registers, where ECO 1 adds about 100 ps of gates, carry 100 ps of setup reserve in the layout's constraints, and ECO 1 and ECO 2 close any setup miss of their own by swapping cells of the missing path for their SLVT twins in place (none was needed).
- The release run records the exit status and time of ``make signoff``.

Building the release
~~~~~~~~~~~~~~~~~~~~

As for release 1.1: from a fresh clone with an empty build folder, ``make signoff`` builds the base revision to GDS and views, makes the three late changes, builds the late revision's views, runs the own checks and the equivalence proofs of each revision, signs off the four revisions with one whole run each (two side by side), and runs the spare trial. In run release-1.2 it exited with status 0 after 86 minutes. ``signoff run --release`` then ran on each configuration with its own ``--out``. The hand-off views are ``make views`` (base, ``build/views``) and ``make views-eco3`` (late revision, ``build/views-eco3``), with the same set as in release 1.1; no view is committed.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below is from run release-1.2. Figures on SRAM paths, power and IR drop rest on the fakeram macros' typical-only views with the kit's corner factors, and are estimates.

.. list-table:: Targets against run release-1.2
   :header-rows: 1
   :widths: 16 24 18 14 14 14

   * - Target
     - Requirement
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - core clock, setup
     - 833 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05
     - +25.8 ps (estimate)
     - +25.8 ps (estimate); rule match +53.6 ps
     - +25.9 ps (estimate)
     - +25.9 ps (estimate)
   * - hold
     - at FF too, 8 ps uncertainty, macro arcs at 0.73 x 0.95
     - +7.1 ps (estimate)
     - +7.6 ps (estimate)
     - +5.7 ps (estimate)
     - +5.7 ps (estimate)
   * - scan shift
     - 100 MHz, 8 chains, both clock pins from the tester within 100 ps
     - setup +475 ps, hold +7.1 ps, lockup latches included; chains of 613 to 614 flops in clock tree order, spare flops off the chains
     - setup +473 ps; 613 to 620 flops
     - setup +473 ps; 613 to 621 flops
     - setup +474 ps; 613 to 621 flops
   * - control clock
     - 250 MHz, asynchronous
     - every crossing bounded by 833 ps and listed
     - same
     - same
     - same
   * - port budgets
     - key in 340 ps, result out 420 ps, control 1.8 ns
     - met; port registers within 8.0 ps of the mean arrival
     - met, 7.9 ps
     - met, 7.9 ps
     - met, 7.9 ps
   * - throughput
     - at least 595 M lookups/s
     - 597.9 M/s at 126 keys in 253 cycles
     - 597.9 M/s
     - 597.9 M/s
     - 597.9 M/s
   * - latency
     - fixed, at most 30 cycles
     - 30 cycles
     - 30
     - 30
     - 30
   * - clock tree
     - frozen through the changes
     - 282 ps insertion at SS, 19 ps skew
     - unchanged (19 ps)
     - unchanged (19 ps)
     - unchanged (19 ps)
   * - late change size
     - at most 150 cells added and 600 moved; ECO 3 metal only
     - 
     - 38 added, 0 moved, 0 resized, 86 nets routed again
     - 42 added, 0 moved, 0 resized, 88 nets routed again
     - 0 added, 0 moved, 2 spares wired, 5 nets routed again, base layers frozen
   * - ``ID``
     - software tells the revisions apart
     - 0x4E504301
     - 0x4E504301
     - 0x4E504301
     - 0x4E504303
   * - hold cells
     - at most half of release 1.1's 7,343 (3,671)
     - 2,495
     - 
     - 
     - 
   * - spare cells
     - planned from the late changes, sites and mix kept
     - 386 in 46 islands, at release 1.1's sites: 2.19% of 17,640 standard cells (1.69% of release 1.1's 22,845)
     - unused
     - unused
     - 2 used
   * - equivalence
     - each revision proved against its RTL
     - routed netlist = RTL
     - EQUIVALENT (own proof and sign-off's equiv and rtl)
     - EQUIVALENT (same)
     - EQUIVALENT (same)
   * - SLVT share
     - at most 35% of instances
     - 5.27% of standard cells
     - 5.43%
     - 5.42%
     - 5.42%
   * - outline
     - 1.6:1, 46% at the start of placement, die area at most 45,417 um2
     - 269.568 x 168.480 um (45,417 um2), 46.15%
     - unchanged
     - unchanged
     - unchanged
   * - monitor square
     - 16 um at the south-east corner, no cells, no M1 to M5 shapes
     - none found
     - none found
     - none found
     - none found
   * - routing layers
     - signals on M1 to M7, chip grid on M8 and M9
     - no signal above M7
     - same
     - same
     - same
   * - static IR drop
     - at most 2% per rail
     - 1.07% VDD, 1.02% VSS (estimate)
     - 1.07%, 1.02% (estimate)
     - 1.07%, 1.02% (estimate)
     - 1.07%, 1.02% (estimate)
   * - power
     - not bounded
     - 90.0 mW at TT, 76.3 mW in the macros (estimate)
     - 90.1 mW (estimate)
     - 90.2 mW (estimate)
     - 90.2 mW (estimate)
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass, no router violations
     - pass
     - pass
     - pass
   * - size
     - 25,400 cells planned
     - 12,610 synthesized cells, 4,911 flops, 17,640 placed
     - 12,677; 4,919 flops; 17,678 placed
     - 12,709; 4,929 flops; 17,720 placed
     - 12,706; 4,929 flops; 17,720 placed
   * - coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 100%; 29 of 30 and 20 of 20
     - 100%; 29 of 30 and 19 of 20
     - 100%; 29 of 30 and 20 of 20
     - 100%; 29 of 30 and 20 of 20
   * - spare trial
     - ECO 1 from spares alone, metal only (not delivered)
     - setup +25.8 ps at SS (rule match +60.8 ps), hold +7.5 ps at FF, frozen check clean, all 38 cells from spares within 30 um
     - 
     - 
     - 

The own checks passed on every revision (scan shift through every chain with the free spare flops counted apart, no unknown output after reset, SLVT share, clock arrivals, the macros' corner factors, the floorplan), each seen to fail on a broken input, and the equivalence checker proved each routed netlist equal to its RTL.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table:: Base revision, run release-1.1 against run release-1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.1
     - release 1.2
     - change
   * - placed standard cells (fill and taps aside)
     - 22,845
     - 17,640
     - -5,205 (-22.8%)
   * - hold cells
     - 7,343
     - 2,495
     - -4,848 (-66.0%)
   * - hold cells on scan inputs alone (``shift``)
     - 3,910
     - 112
     - -3,798
   * - hold cells on scan inputs and logic (both modes)
     - 916
     - 0
     - -916
   * - hold cells on macro pins (``func``)
     - 1,078
     - 769
     - -309
   * - hold cells on D pins alone (``func``)
     - 710
     - 706
     - -4
   * - hold cells on other logic (``func``)
     - 729
     - 908
     - +179
   * - standard cell area
     - 3,435.3 um2
     - 2,981.9 um2
     - -453.4 um2 (-13.2%)
   * - utilization at the end
     - 48.0%
     - 47.0%
     - -1.0 points
   * - routed wire length
     - 276,978 um
     - 273,771 um
     - -3,207 um (-1.2%)
   * - vias
     - 203,687
     - 184,098
     - -19,589 (-9.6%)
   * - power at TT over the workload (estimate)
     - 91.36 mW
     - 89.97 mW
     - -1.40 mW (-1.5%)
   * - macros
     - 76.27 mW
     - 76.26 mW
     - -0.01 mW
   * - clock network
     - 3.22 mW
     - 3.04 mW
     - -0.18 mW
   * - sequential
     - 7.41 mW
     - 7.50 mW
     - +0.09 mW
   * - combinational
     - 4.46 mW
     - 3.17 mW
     - -1.30 mW (-29%)
   * - internal
     - 52.10 mW
     - 50.94 mW
     - -1.16 mW
   * - switching
     - 5.53 mW
     - 5.32 mW
     - -0.22 mW
   * - leakage
     - 1.727 mW
     - 1.711 mW
     - -0.017 mW
   * - hold cells' own power (sign-off's per-instance power)
     - 1.61 mW (10.7% of the standard cells' 15.10)
     - 0.47 mW (3.4% of 13.71)
     - -1.14 mW
   * - setup, ``func`` at SS
     - +40.5 ps
     - +25.8 ps
     - -14.7 ps
   * - hold, both modes at FF
     - +9.9 ps
     - +7.1 ps
     - -2.8 ps
   * - setup, ``shift`` at SS
     - +435 ps
     - +475 ps
     - +40 ps

The hold cells are counted by ``scripts/hold_buffers.py`` on each base's final netlist, each in the first class that fits what it reaches, and their power by ``scripts/power_share.py`` from sign-off's per-instance table. The macros' power, 85% of the block's, is set by their Liberty and the workload. Power recovery by resizing and threshold swaps was tried and gave 0.07 mW (runs/hold.rst, run e6), so it was left out. Sequential power rose by 0.09 mW and the hold cells on other logic by 179; neither was looked into. Setup fell from +40.5 to +25.8 ps with the new placement, and was not traced; ECO 1's rule match kept +53.6 ps.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

In run release-1.2, ``make signoff`` exited with status 0 after 86 minutes, with SIGNOFF PASS for the base revision (29 checks passed), ECO 1 (30), ECO 2 (30) and ECO 3 (31, with its frozen check and its fault), each with the record check, and the spare trial met setup and hold with its frozen check clean. ``signoff run --release`` then passed on each configuration with nothing open. The lines of the reports are in runs/release-1.2.rst. ``signoff/pending`` is empty, and the bench is the locked copy. CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit eef30ac (run ci-10).

Not judged
~~~~~~~~~~

- Antenna rules: the kit has none, so sign-off's antenna check is not applicable.
- DRC outside the windows drawn: the deck runs on 92 of the 459 windows in each run, as in release 1.1. ECO 3's five rewired nets were checked window by window in release 1.1; on the new base their windows were not looked up again.
- The SRAMs' own timing beyond their views, LVS below the cells, glitch power, crossings beyond their structure and equivalence with ``scan_en`` at 1, as in release 1.0.
- The spare trial is judged by sign-off's timing and frozen checks only, and its netlist is not proved against ECO 1's RTL.
- The flow's timer reads paths under the clock-crossing bounds up to 2.9 ns more optimistically than sign-off in setup (runs/correlation.rst), so the flow would not repair a crossing path near its bound; sign-off judges them, and none is within 100 ps.

Weaknesses
~~~~~~~~~~

- The hold margins rest on two layouts' correlation. Single register endpoints read up to 5.3 ps better in the flow's extraction than at sign-off, over the routed margin of 4 ps. Release 1.2 said here that the clock's 8 ps of uncertainty covers them; it does not, since sign-off's slack already subtracts it (the design review, G1). They pass because sign-off's own timing of them passes, and the base has +7.1 ps at sign-off.
- ECO 1's rule match keeps its margin because the base keeps 100 ps of setup reserve there, planned from ECO 1 itself; a change elsewhere in the leaf compare has no reserve, and made from spares alone it could not swap a base cell.
- The spare islands were kept at release 1.1's sites and mix, so they are 2.19% of the smaller block's standard cells.
- Hold cells on other logic rose from 729 to 908; they were not looked into in release 1.2 (traced for release 1.3: the design review, G2).
- The spare flops sit on the leaf of their nearest register, so a change that needs a gated leaf moves the spare's clock pin (the trial lists the moves under its frozen check's ``except``), and none is on ``ctl_clk``.
- Two mutants survive within the bars, a walk failure and a ``STATUS`` clear in the same cycle cannot be told apart at the ports, and the bench never comes near the restarted-write bound, as in release 1.0.

Release 1.1
-----------

Release 1.1 hands Nacrite-PCE to chip integration in two revisions: the base revision, whose layout now holds spare cells, and the late revision, ECO 3, which contains ECO 1 and ECO 2 and reads its revision in ``ID``. ECO 1 and ECO 2 are built and signed off as the steps between them and are not handed off. The design files, constraints and scripts of the release are those of commit bcdcc7e, from which run release-1.1 rebuilt and signed off every revision in a fresh clone with an empty build folder (runs/release-1.1.rst).

Release 1.1 closes the two cases of the review of release 1.0 (the design review, E1 and E2). Software can tell the revisions apart, since the late revision reads 0x4E504303 in ``ID`` and the base 0x4E504301 (the interface specification, Revisions). The base layout holds 386 spare cells in 46 islands, planned from the late changes (the specification, Spare cells), and ECO 3 was made from two of them in metal and vias only, with its base layers, placement and clock tree frozen and no cell added or moved.

The base is a new layout, so every revision was built and signed off again. RTL, outline, macros, pins and constraints are those of release 1.0. The flow changed where the new layout showed a need: spare cells after the first global placement, hold repaired to 20 ps, and max slew repaired with 10% in hand and once more after the global route step's hold repair (runs/spares.rst). ECO 1 places its match and range gates beside their loads.

Building the release
~~~~~~~~~~~~~~~~~~~~

From a fresh clone with an empty build folder, ``make signoff`` builds the base revision from the RTL to GDS and views, makes the three late changes on its routed database in turn, builds the late revision's views, runs the own checks and the equivalence proofs of each revision, signs off the four revisions with one whole run each (two side by side), and runs the spare trial. In run release-1.1 this took 77 minutes. ``signoff run --release`` then ran on each configuration with its own ``--out``.

.. list-table:: Hand-off
   :header-rows: 1
   :widths: 20 22 58

   * - Revision
     - Make target
     - Views
   * - base
     - ``make views``
     - ``build/views``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC of ``func`` and ``shift``
   * - late (ECO 3)
     - ``make views-eco3``
     - ``build/views-eco3``: the same set

No view is committed. The integration notes give each view's corner, mode and source, the spare cells and how a metal-only change uses them, ``ID`` by revision, and what an integrator needs beyond the views.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below is from run release-1.1. Figures on SRAM paths, power and IR drop rest on the fakeram macros' typical-only views with the kit's corner factors, and are estimates.

.. list-table:: Targets against run release-1.1
   :header-rows: 1
   :widths: 16 24 18 14 14 14

   * - Target
     - Requirement
     - Base
     - ECO 1
     - ECO 2
     - ECO 3
   * - core clock, setup
     - 833 ps at SS, 0.63 V, 100 C, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05
     - +40.5 ps (estimate)
     - +40.4 ps (estimate)
     - +40.3 ps (estimate)
     - +40.3 ps (estimate)
   * - hold
     - at FF too, 8 ps uncertainty, macro arcs at 0.73 x 0.95
     - +9.9 ps (estimate)
     - +9.9 ps (estimate)
     - +9.7 ps (estimate)
     - +9.7 ps (estimate)
   * - scan shift
     - 100 MHz, 8 chains, both clock pins from the tester within 100 ps
     - setup +435 ps, hold +9.9 ps, lockup latches included; chains of 613 to 614 flops, spare flops off the chains
     - setup +435 ps; 613 to 620 flops
     - setup +435 ps; 613 to 621 flops
     - setup +435 ps; 613 to 621 flops
   * - control clock
     - 250 MHz, asynchronous
     - every crossing bounded by 833 ps and listed
     - same
     - same
     - same
   * - port budgets
     - key in 340 ps, result out 420 ps, control 1.8 ns
     - met; port registers within 6.9 ps of the mean arrival
     - met, 6.7 ps
     - met, 6.9 ps
     - met, 6.9 ps
   * - throughput
     - at least 595 M lookups/s
     - 597.9 M/s at 126 keys in 253 cycles
     - 597.9 M/s
     - 597.9 M/s
     - 597.9 M/s
   * - latency
     - fixed, at most 30 cycles
     - 30 cycles
     - 30
     - 30
     - 30
   * - clock tree
     - frozen through the changes
     - 269 ps insertion at SS, 16 ps skew
     - unchanged (16 ps)
     - unchanged (18 ps on extracted wires)
     - unchanged (18 ps)
   * - late change size
     - at most 150 cells added and 600 moved; ECO 3 metal only
     -
     - 38 added, 0 moved, 86 nets routed again
     - 42 added, 0 moved, 92 nets routed again
     - 0 added, 0 moved, 2 spares wired, 5 nets routed again, base layers frozen
   * - ``ID``
     - software tells the revisions apart
     - 0x4E504301
     - 0x4E504301
     - 0x4E504301
     - 0x4E504303
   * - spare cells
     - about 1 to 2% of instances, planned from the late changes
     - 386 in 46 islands, 1.69% of 22,845 standard cells
     - unused
     - unused
     - 2 used
   * - equivalence
     - each revision proved against its RTL
     - routed netlist = RTL
     - EQUIVALENT (own proof and sign-off's equiv and rtl)
     - EQUIVALENT (same)
     - EQUIVALENT (same)
   * - SLVT share
     - at most 35% of instances
     - 7.43% of standard cells
     - 7.55%
     - 7.53%
     - 7.53%
   * - outline
     - 1.6:1, 46% at the start of placement, die area at most 45,417 um2
     - 269.568 x 168.480 um (45,417 um2), 46.15%
     - unchanged
     - unchanged
     - unchanged
   * - monitor square
     - 16 um at the south-east corner, no cells, no M1 to M5 shapes
     - none found
     - none found
     - none found
     - none found
   * - routing layers
     - signals on M1 to M7, chip grid on M8 and M9
     - no signal above M7
     - same
     - same
     - same
   * - static IR drop
     - at most 2% per rail
     - 1.08% VDD, 1.03% VSS (estimate)
     - 1.08%, 1.03% (estimate)
     - 1.08%, 1.03% (estimate)
     - 1.08%, 1.03% (estimate)
   * - power
     - not bounded
     - 91.4 mW at TT, 76.3 mW in the macros (estimate)
     - 91.5 mW (estimate)
     - 91.6 mW (estimate)
     - 91.6 mW (estimate)
   * - DRC, LVS
     - no class of error beyond a stock block's
     - pass, no router violations
     - pass
     - pass
     - pass
   * - size
     - 25,400 cells planned
     - 12,610 synthesized cells, 4,911 flops, 22,845 placed
     - 12,677; 4,919 flops; 22,883 placed
     - 12,709; 4,929 flops; 22,925 placed
     - 12,706; 4,929 flops; 22,925 placed
   * - coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20
     - 100%; 29 of 30 and 20 of 20
     - 100%; 29 of 30 and 19 of 20
     - 100%; 29 of 30 and 20 of 20
     - 100%; 29 of 30 and 20 of 20
   * - spare trial
     - ECO 1 from spares alone, metal only (not delivered)
     - setup +27.5 ps at SS, hold +9.9 ps at FF, all 38 cells found a spare within 25 um
     -
     -
     -

The own checks passed on every revision (scan shift through every chain with the free spare flops counted apart, no unknown output after reset, SLVT share, clock arrivals, the macros' corner factors, the floorplan), each seen to fail on a broken input, and the equivalence checker proved each routed netlist equal to its RTL.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

In run release-1.1, ``make signoff`` ended in SIGNOFF PASS for the base revision (29 checks passed), ECO 1 (30), ECO 2 (30) and ECO 3 (31, with its frozen check and its fault), and the spare trial met setup and hold with its frozen check clean. ``signoff run --release`` then passed on each configuration with nothing open. The lines of the reports are in runs/release-1.1.rst. ``signoff/pending`` is empty. CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit bcdcc7e (run ci-6).

Not judged
~~~~~~~~~~

- Antenna rules: the kit has none, so sign-off's antenna check is not applicable.
- DRC outside the windows drawn: the deck runs on 92 of the 459 windows in each run. The five nets that ECO 3 rewired lie wholly in windows drawn on ECO 3: the default draw covered all but part of the ID read decode's net, and a second draw (``--seed 2``, run drc-eco3-seed2) covered the rest. Both passed with no judged marker. The windows that no draw reached hold no cell or wire of ECO 3, but they hold base cells and the added cells of ECO 1 and ECO 2 that no run judged.
- The SRAMs' own timing beyond their views, as in release 1.0.
- LVS below the cells, glitch power, crossings beyond their structure and equivalence with ``scan_en`` at 1, as in release 1.0.
- The spare trial is judged by sign-off's timing and frozen checks only, and its netlist is not proved against ECO 1's RTL (runs/spares.rst).

Weaknesses
~~~~~~~~~~

- ECO 1's worst path is a leaf rule's match, and its margin at SS follows the base layout more than the change. With one placement rule it went from -6.4 to +48.0 ps on two bases tried during this release; with the present rule it is +40.4 ps on the released base, of which the change's gates take about 100 ps (runs/spares.rst).
- Hold is repaired to a uniform 20 ps, which added about 2,300 hold buffers, where the few paths that extraction put under the old 10 ps margin needed a handful.
- The spare flops sit on the leaf of their nearest register, so a change that needs a gated leaf moves the spare's clock pin and lists it under the frozen check's ``except`` (six of eight flops in the trial). No spare flop is on ``ctl_clk``.
- The spare trial took spares for one change on an unused base, and a second change would find fewer near the leaf compare.
- Two mutants survive within the bars, a walk failure and a ``STATUS`` clear in the same cycle cannot be told apart at the ports, and the bench never comes near the restarted-write bound, as in release 1.0.

Release 1.0
-----------

Release 1.0 hands Nacrite-PCE to chip integration in two revisions: the base revision, and the revision with both late changes (ECO 2, which contains ECO 1). ECO 1 alone is built and signed off as the step between them and is not handed off. The design files, constraints and scripts of the release are those of commit 36ec2a0, from which run release-1.0 rebuilt and signed off every revision in a fresh clone. The release commit adds this record, the run's record and the README's figures to it.

Building the release
~~~~~~~~~~~~~~~~~~~~

From a fresh clone with an empty build folder, ``make signoff`` builds the base revision from the RTL to GDS and views, makes both late changes on its routed database, builds the views of the revision with both changes, runs the own checks and the equivalence proofs of each revision, and ends with one whole sign-off run per revision. In run release-1.0 this took 60 minutes. ``signoff run --release`` then ran on each of the three configurations, each with its own ``--out``.

.. list-table:: Hand-off
   :header-rows: 1
   :widths: 20 22 58

   * - Revision
     - Make target
     - Views
   * - base
     - ``make views``
     - ``build/views``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF by corner, SDC of ``func`` and ``shift``
   * - both late changes
     - ``make views-eco2``
     - ``build/views-eco2``: the same set

No view is committed. The integration notes give each view's corner, mode and source, and what an integrator needs beyond the views: pin sides and layers, the supply straps and how the chip grid feeds them, the monitor keep-out, the port budgets and their reference, the scan clocks, the reset sequence and the differences between the revisions.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below is from run release-1.0. The fakeram macros have a typical-only Liberty view, and their arcs are scaled by the kit's corner factors (the specification, Macro corner factors), so figures on SRAM paths, power and IR drop are estimates.

.. list-table:: Targets against run release-1.0
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Target
     - Requirement
     - Base
     - ECO 1
     - ECO 2
   * - setup, ``func``
     - 833 ps at SS, 25 ps uncertainty, 5% OCV, macro arcs at 1.44 x 1.05
     - +37.1 ps (estimate)
     - +4.7 ps (estimate)
     - +4.8 ps (estimate)
   * - hold
     - at every corner, 8 ps uncertainty, macro arcs at 0.73 x 0.95
     - +5.1 ps (estimate)
     - +5.4 ps (estimate)
     - +6.1 ps (estimate)
   * - scan shift
     - 100 MHz, 8 chains, both clock pins from the tester within 100 ps
     - setup +483 ps, hold +5.1 ps
     - setup +483 ps
     - setup +483 ps
   * - port budgets
     - key in 340 ps, result out 420 ps, control 1.8 ns, from the mean clock arrival
     - met, port registers within 8.5 ps of the mean
     - met, 8.5 ps
     - met, 8.5 ps
   * - throughput
     - at least 595 M lookups/s
     - 597.9 M/s
     - 597.9 M/s
     - 597.9 M/s
   * - latency
     - fixed, at most 30 cycles
     - 30
     - 30
     - 30
   * - late change size
     - at most 150 cells added and 600 moved
     -
     - 38 added, 0 moved
     - 42 added, 0 moved
   * - die area
     - at most 45,417 um2, 1.6:1
     - 45,417 um2
     - 45,417 um2
     - 45,417 um2
   * - size
     - at most 1.5 times the 25,400 cells planned
     - 12,610 synthesized cells
     - 12,677
     - 12,709
   * - SLVT share
     - at most 35% of instances
     - 8.16%
     - 8.29%
     - 8.28%
   * - static IR drop
     - at most 2% per rail
     - 1.08% VDD, 1.03% VSS (estimate)
     - 1.08%, 1.03% (estimate)
     - 1.08%, 1.03% (estimate)
   * - power at TT
     - not bounded
     - 90.8 mW (estimate)
     - 90.9 mW (estimate)
     - 91.0 mW (estimate)
   * - coverage and mutants
     - 90% of lines and branches, 85% of 30 mutants and 70% of 20 in control
     - 100%, 29 of 30, 20 of 20
     - 100%, 29 of 30, 19 of 20
     - 100%, 29 of 30, 20 of 20
   * - DRC, LVS, routing
     - no marker beyond a stock block's, no open or short
     - pass
     - pass
     - pass

The own checks passed on every revision (scan shift through every chain, no unknown output after reset, SLVT share, clock arrivals, the macros' corner factors, the floorplan), each seen to fail on a broken input, and the equivalence checker proved each routed netlist equal to its RTL.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

In run release-1.0, ``make signoff`` ended in SIGNOFF PASS for the base revision (29 checks passed), ECO 1 (30) and ECO 2 (30), and ``signoff run --release`` passed on each configuration with nothing open. The lines of the reports are in runs/release-1.0.rst. ``signoff/pending`` is empty. CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit 36ec2a0 in 11 minutes (run ci-3).

Not judged
~~~~~~~~~~

- Antenna rules: the kit has none, so sign-off's antenna check is not applicable.
- DRC outside the windows drawn: the deck runs on 92 of the 459 windows of about 10 um in each run. Four further draws for each revision (run drc-seeds) all passed and raised the windows judged to 187, but 272 were drawn by no run, among them windows that hold 7 of ECO 1's 38 added cells and 1 of ECO 2's 42 (runs/closure.rst).
- The SRAMs' own timing beyond their views: the fakeram views are typical only. Their arcs are scaled by factors from the kit's standard cells, which is an assumption about the macros and not a characterization of them.
- LVS below the cells: the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted. The fakeram macros have no layout and are black boxes at their LEF pins.
- Glitch power: the activity comes from a simulation without cell delays.
- Crossings beyond their structure: Gray coding, pulse widths and the data's stability are left to the bench, and the ``shift`` mode is not searched for crossings.
- Equivalence with ``scan_en`` at 1: the proofs hold ``scan_en`` at 0 and leave the scan outputs out. The scan chains are checked by the own scan shift simulation.

Weaknesses
~~~~~~~~~~

- The late revisions meet SS by under 5 ps. Their worst path is a leaf rule's match, which the ECO 1 gates lengthen by 86 ps on a wire of about 100 um (runs/closure.rst).
- Two mutants survive within the bars: the control capture gate's enable inverted (every draw), and level 2's node valid without its reset (ECO 1's draw). Both were reasoned to be invisible at the ports within the specification (runs/eco.rst). The base bench catches the second only with reset pulses shorter than the specification's minimum of three edges.
- A walk failure and a ``STATUS`` write that clears bit 1 in the same core cycle cannot be told apart at the ports, and the bench accepts either outcome. The overrun flag has the same gap.
- The bench holds every table write that a core reset cut off to the bound of 65 ``ctl_clk`` cycles, but the design restarts such a write at once (3 cycles at most), so the bench never comes near the bound.
- The scan shift simulation has no cell delays. Shift timing is covered by sign-off's ``shift`` mode at every corner, with the tester's 100 ps between the clock pins.
