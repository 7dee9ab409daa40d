Nacrite-PCE design review
=========================

The plan in the specification was reviewed before design work began, against the requirements and the plan only, in three independent reads that had no part in writing the plan. Each read looked for one kind of failure across the whole design (ordinary operation, then limits, errors and mode changes, then the budgets), worked concrete cases through it step by step and recomputed its budgets. Only faults that could be shown with a failing case were reported. The plan was then fixed, and each fix below is in the specification and the interface specification.

The testbench runs are those of ``tb/nacrite_pce_tb.sv``, selected with ``+test=NAME``, and the flow runs are recorded under ``runs/``. A row is closed once its test or run has landed and passes. Every row of the findings table below was closed by sign-off run signoff-2 (commit ce15817), in which each named run of the testbench passed. Later work that changes the architecture, such as four leaf macros at six rules per bucket, gets the same review.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Slot 3 of bucket 17 changes from ID 40 {10.0.0.0/8, port 80} to {192.168.1.0/24, port 22}. After the leaf table 0 write alone, a key from 192.5.5.5 to port 80 hits ID 40 with a rule that neither table holds.
     - serious
     - A rule is never changed in place. Software either makes the slot inert through leaf table 2, writes the other tables and writes table 2 last, or fills a free bucket and switches the parent's child in one node write.
     - ``+test=update``, which updates rules under traffic and checks every result against the old or the new table
     - closed
   * - R2
     - A table write waits about 126 cycles for a free cycle while ``ctl_rst_n`` pulses low and clears the master's request. The core completes the write, and its acknowledge answers the master's next request, a status read, which never runs.
     - serious
     - Every control input is registered on ``ctl_clk`` and the request register is cleared by the control reset. A request is forwarded only while the synchronized core state is idle, and a withdrawn operation completes without an acknowledge.
     - ``+test=ctl_reset``, a control reset in each handshake state in mid-traffic and an access in the first ``ctl_clk`` cycle after it ends
     - closed
   * - R3
     - The acknowledge rises at core edge *a* and a core reset clears it at *a* + 2, a 1.67 ns pulse against the 4 ns ``ctl_clk``. The access then runs twice, or a later request is acknowledged without being executed.
     - serious
     - The acknowledge level and the held read data stay until the synchronized request falls.
     - ``+test=core_reset``, a core reset in each handshake state in mid-traffic and a key and a request in the first cycle after it ends
     - closed
   * - R4
     - Keys every second cycle without end keep every table read in every cycle, so a leaf write never finds a free cycle and ``ctl_ack`` never rises.
     - serious
     - The key port also limits keys to 126 in any 253 cycles (597.6 M/s), which leaves every table one free cycle in 253, and the worst-case write time is derived from it.
     - ``+test=workload``, keys at exactly that limit while table writes complete within the stated time, and ``+test=writes``
     - closed
   * - R5
     - With ``ctl_req`` at its minimum delay and one address bit at the 1.8 ns budget, the core samples the address before it settles. A ``COMMAND`` write lands in data register 7 and is acknowledged.
     - serious
     - The control inputs are registered on ``ctl_clk`` at the pins, and the data crossing has a ``set_max_delay`` of one core period.
     - sign-off crossing and timing checks, and ``+test=late_inputs``, which changes the address late within its budget
     - closed
   * - R6
     - At 46% with about 3,000 um2 of cells the core is about 272 by 170 um, while a stack of levels 7 to 10 or of two leaf macros is 168 um tall. One to three microns remain, with no rows for the control logic and no M2 or M4 crossing.
     - serious
     - The tree SRAMs form two facing columns of four, 127.2 um tall, under a north-west band for the input, levels 0 to 2 and the control port. The outline is derived from the synthesized area at the first floorplan, and the leaf columns span the height.
     - the floorplan check ``scripts/check_floorplan.py`` in CI, the trial placement record (``runs/trial-place.rst``), and sign-off run signoff-2: outline 269.568 by 168.480 um, 46.0% at the start of placement (run signoff-3), leaf columns spanning the core height
     - closed
   * - R7
     - The clock gates' test enable is ``scan_en``. Held at 1, in the flow or in ``shift``, the timer passes no clock edge through the gates and the registers behind them have no clock, so the shift hops between clock-gate leaves (10 to 16 ps of hold margin at FF before skew) are never repaired in the flow and never timed at sign-off.
     - serious
     - The flow's constraints leave ``scan_en`` free so that the hops are timed and hold-repaired. Only the sign-off modes hold it: ``func`` on the port at 0, ``shift`` on the scan registers' SE pins at 1 and never on a clock gate's, whose clock arc the timer would turn off.
     - sign-off timing in ``shift`` at SS, TT and FF with every register clocked (run release-1.5: every SI pin timed for setup and hold; hold +7.1 ps at FF in the base, chain hops +8.1 ps), the constraint check on every layout's final netlist and hand-off SDC and in CI, seen to fail on the constraints that held the port (run sdc-before), and ``make check-scan`` through all eight chains of the final netlist
     - closed
   * - R8
     - Keys A and B are sampled at edges 0 and 2. Level 3's key register takes A at edge 7, and with its gate on the stage valid it loads again at edge 8 and takes B, so A's partition 1 compare at level 3 tests B's field.
     - minor
     - The key register's gate is enabled by the partition 0 slot's valid bit.
     - ``+test=spacing``, back-to-back keys with different fields at exactly two-cycle spacing
     - closed
   * - R9
     - With ``ctl_ack`` taken from the synchronizer and the read data register loaded on it, ``ctl_ack`` rises at edge *k* and ``ctl_rdata`` at *k* + 1, and a master sampling at *k* + 1 takes the old data.
     - minor
     - ``ctl_ack`` and ``ctl_rdata`` leave one ``ctl_clk`` register stage together.
     - ``+test=registers``, a read of every readable register checked in the first cycle that ``ctl_ack`` is seen high
     - closed
   * - R10
     - The two-flop reset synchronizer keeps the core in reset for two edges after ``rst_n`` rises. The key port has no ready, so keys sampled there vanish and the parser's delay line is misaligned.
     - minor
     - The interface states the first edge at which keys are accepted, *B* + 2.
     - ``+test=core_reset``, keys at that edge and the edge before it after each reset
     - closed
   * - R11
     - Seven rules are 1,120 bits, more than the 1,024 of four macros, so a plan of four leaf macros below eight rules fails at seven.
     - minor
     - Five field-sliced macros at seven and eight rules, four only at six, which is an architecture change.
     - trial synthesis record that sets ``RULES_PER_BUCKET``
     - closed
   * - R12
     - Over a macro only M5 to M7 are free, and M5 and M7 run north to south. Key bus crossings of the leaf columns planned on M5 to M7 have only M6 for every east-west signal.
     - minor
     - The leaf columns are crossed on M6, and the grid's M6 straps are kept sparse there.
     - global routing of run route-2 (``runs/route.rst``): no overflow, M6 at 16.5% with about 93% of its tracks over the leaf columns free
     - closed
   * - R13
     - The compare-cycle margin was counted without the 50 ps hold of the fakeram address pins (about two buffers per pin), with less than a scan flop's 57 to 60 ps clock to output at SS, and with less than the 75 um between levels. Counted in full it is about 200 ps, and about 100 ps on level 10's path to the farthest leaf macro.
     - minor
     - The hold buffers sit ahead of the last multiplexer. A leaf address register in a spare edge between 25 and 29 is decided at the first placed timing, and the latency stays 30.
     - the trial placement record (``runs/trial-place.rst``): level 10's farthest leaf address pin at +168 ps, so no leaf address register; sign-off setup +44.1 ps in run signoff-2
     - closed

Review of change A1
-------------------

The implementation moved the field select and the 32-bit compare from the second cycle of each level into the read cycle, kept the compare result and the two children in a 19-bit node register, registered the selected entry of the flop levels at the start of their read cycle, and let the write controller read ``COMMAND`` and the data registers in place of a copy. The specification describes the result. The change was reviewed against the requirements, the plan and a description of the change only, by a read that had no part in it, in the same way as the plan.

.. list-table:: Findings on change A1
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - With the optional leaf address register switched on and the leaf key registers at edges 23 and 24, key A at edge 0 and key B at edge 2: leaf data loads at 25 and 26, the second leaf key register holds A only over edges 24 to 26 and loads B at 26, so A's partition 1 compares B's fields. The branch is never built, so no test reaches it.
     - minor
     - The parameter and its branch are removed. Level 10's path to the leaf has about 290 ps, so the register is not needed, and bringing it back would be an architecture change with its own review.
     - the RTL (no such parameter) and the trial placement record
     - closed
   * - C2
     - The plan's budgets still call the compare cycle the main budget with about 200 ps of margin. After the change the read cycle is the tightest: 240 ps of derated macro read, 12 ps of OCV, 20 ps of wire, 170 ps of compare, 70 ps of select, 12 ps of OCV, 40 ps of setup and 25 ps of uncertainty leave about 245 ps, and that margin rests on the typical-only SRAM model.
     - minor
     - The specification derives both cycles again (read cycle about 244 ps, child cycle about 532 ps, level 10 to leaf macro 3 about 290 ps), marks the read-cycle figures as estimates, and closes R13 with them.
     - the specification (Read cycle, Child cycle) and placed timing at SS
     - closed

Cases worked without a failure: the read cycle at SS with the extra load of the split bits, the child cycle from SRAM to SRAM, level 10 to leaf macro 3, the flop levels' compare cycle, hold at the SRAM address pins, keys exactly two and three cycles apart and keys on odd edges, the fixed latency, a table write meeting a lookup on one table and on a flop level, a key sampled after the acknowledge, a control reset and a core reset during a pending table write, the control handshake's state encoding with a fast master, and a control reset during a table write with stale idle samples.

Second review of the plan
-------------------------

A second read of the plan and the requirements, made without running anything and after the first full pass, reported four cases. Each was checked against the design as built, with a directed test where the design could show it, and the specification now settles each one.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A bucket holds a narrow rule 5 (destination port 80) and rule 9 for every port. Rule 5 is widened to ports 80 and 81 in place: the slot is made inert, four leaf tables are written, then leaf table 2. For dozens of handshakes a key to port 80 gets rule 9, which neither the old nor the new table gives.
     - serious
     - Only three procedures are allowed: adding a rule to an inert slot (leaf table 2 written last), deleting a rule (one leaf table 2 write), and replacing any live rule through a free bucket and one write of the parent node. The old bucket may be reused once that write is acknowledged, because the next table write comes at least 24 ns after it, later than any lookup that read the old parent.
     - ``+test=update`` holds every result during a rule change to the rules before or after it, with three changes by each procedure under traffic and the old bucket rewritten as soon as the handshake allows (33 core cycles apart at the closest). The in-place replacement, run with ``+test=update +procedure=in_place`` outside the run list, fails that check: 1,015 of 1,436 keys during the change got rule 9 (runs/review-2.rst)
     - fixed in the specification
   * - S2
     - A word is staged for leaf macro 2 and its command waits for a free cycle when ``rst_n`` alone is asserted. If the data registers were cleared, the restarted command would write zeros and be acknowledged normally.
     - serious
     - Already handled before this review: the data registers keep their contents through a core reset, and a command cut off by it is started again from them.
     - ``+test=core_reset``, with a core reset between staging and the command, and another 120 cycles into a command's wait behind keys at 126 in 253, after which lookups show the staged word
     - already handled
   * - S3
     - ``rst_n`` rises 100 ps before an edge and its wire takes 400 ps, so the synchronizer sees it an edge late and a key sent at the first edge that the specification allowed is dropped. The parser's delay line then waits for a result that never comes. Simulation without delays always shows the early case.
     - serious
     - Edges are counted from the rise of ``rst_n`` at the pin. Keys at edge 1 or earlier are ignored, keys at edges 2 to 4 may or may not be accepted, and every key from edge 5 on is accepted, so the key source starts at edge 5.
     - ``+test=core_reset``, with the block's ``rst_n`` delayed against the key source so that the first high sample falls on each of edges 0 to 3, and keys at edges 1 to 6: none at edge 1 gives a result or an overrun, every key at edge 5 gives its exact result
     - fixed in the specification
   * - S4
     - With ECO 2, partition 0's walk leaves level 10 with a node child while partition 1 hits rule 7. Read as one partition's walk, "a lookup" returns a miss only for partition 0, and the merge returns a hit from an incomplete search.
     - serious
     - A failed walk in either partition makes the whole key a miss (hit and rule zero, tag kept) and sets the flag. The failure bit travels with each partition's slot to the merge.
     - the ECO 2 revision's bench (``eco/eco2/bench.patch``), with partition 0 failing while partition 1 hits, the reverse, both, neither and an early exit at level 4, and the flag's set, keep, clear and reset through ``STATUS``
     - fixed in the specification and in ECO 2

When a failure and a ``STATUS`` write that clears bit 1 fall in the same core cycle, the ports cannot show which came first, so the bench accepts either outcome there and would not catch a clear that wins. The overrun flag has the same gap.

Review of the signed-off layout
-------------------------------

A read of the signed-off layout of run fresh-2 (the layout picture, the constraints, the flow settings and the run records) reported five cases. Each was fixed at its cause with no requirement eased, and all three revisions were built and signed off again.

.. list-table:: Findings on the signed-off layout
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The sign-off limits carried a planned size of 96,000 cells, twice the requirements' estimate of 48,000 instances and nearly eight times the design's 12,661 synthesized cells, and the flow derived the outline again from every netlist, although it was frozen at RTL freeze.
     - minor
     - The limits carry the planned size corrected to the design's own count, 25,400 cells, and a goal of at most 45,417 um2 of die area. The floorplan takes the frozen outline (269.568 x 168.480 um) as given, and the floorplan check holds the die to it and reports the utilization at the start of placement against 46%. The specification gives the cells and flops of each unit against the plan.
     - sign-off's size and goals checks and ``scripts/check_floorplan.py`` in every flow run (runs closure-1 and closure-base)
     - fixed
   * - L2
     - The read cycle's margin rested on the macros' typical view. About 240 ps of each worst path was the 218 ps typical read with a 10% derate, used unchanged at SS, where the kit's cells slow by about 1.4. Scaled alike, the read takes over 300 ps and the read cycle of the fresh-2 layout misses SS by 50 ps.
     - serious
     - The constraints time every macro arc late with the kit's SS factor (1.44 times the 5% OCV) and early with its FF factor (0.73 times 0.95), and grow the macros' checks by the late one, derived once in the specification (Macro corner factors) and held there by ``make check-corner-factor``. Synthesis then builds a shorter compare for the read cycle, which closes at SS with no other change. The specification accounts for the old gap of 200 ps: the compare had been built only as fast as synthesis's estimate of a 240 ps read required.
     - sign-off slack at every corner of both modes with the factors in (runs closure-base, closure-eco1 and closure-eco2), and the worst read-cycle paths before and after (runs/closure.rst)
     - fixed
   * - L3
     - The crossing exceptions between ``ctl_clk`` and ``core_clk`` applied in ``shift`` too, where both clocks come from the tester, so the chain hops between the trees, the lockup latches included, had no hold check at any corner.
     - serious
     - In ``shift`` both clock pins are timed as the one tester clock, with 100 ps of skew between the pins added to the uncertainty between the clocks. The crossing bounds are read in ``func`` only. The integration notes state how the tester drives both pins and the skew that the block allows.
     - sign-off slack in ``shift`` at SS, TT and FF, with the lockup latches' hold slack at FF (runs/closure.rst)
     - fixed
   * - L4
     - The DRC deck ran on 92 of the 459 windows of each run, and the late changes' cells and rerouted nets need not lie in a drawn window.
     - minor
     - For each revision, drc ran with four further draws of windows, all passing with no marker beyond the stock rules: 165 distinct windows over the four seeds, 187 with the default draw. 31 of ECO 1's 38 added cells and 41 of ECO 2's 42 lie in drawn windows. The other windows stay unjudged, as the release record says.
     - run drc-seeds (runs/closure.rst)
     - checked, partly unjudged
   * - L5
     - The interface specification gave no bound on the acknowledge of a table write restarted after a core reset, and the bench held it only to its watchdog.
     - minor
     - The interface specification derives the bound as the normal write time is derived and states it under Resets, and the bench holds every restarted write to it.
     - ``+test=core_reset``: 18 restarted writes timed, the slowest 3 cycles, and a copy of the bench with the bound at 2 fails
     - fixed

Review of release 1.0
---------------------

A read of release 1.0 as chip integration receives it reported two cases. Both are fixed in release 1.1, whose base revision holds spare cells and whose late revision is ECO 3, and both rows were closed by run release-1.1.

.. list-table:: Findings on release 1.0
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Software cannot tell the revisions apart. ``ID`` reads 0x4E504301 in every revision, yet ECO 1 changes what a rule's bit 10 means and ECO 2 adds bit 1 of ``STATUS``. A rule with bit 10 set, written for the late revision and loaded into a base part, matches the destination ports inside its range instead of those outside it, and nothing at the ports or registers shows it. A base rule set with stale ones in bit 10 does the reverse in a late part.
     - serious
     - The late revision reads 0x4E504303, with the revision in bits 7:0 of ``ID``, and software reads ``ID`` before it writes any rule. ECO 3 makes the change in metal only, on ECO 2's database, from two spare cells.
     - the ECO 3 revision's bench (``eco/eco3/bench.patch``), which reads ``ID`` in ``+test=registers`` and ``+test=core_reset`` against the interface specification, the sign-off fault ``base_id_expected`` (the bench expecting the base value fails on ECO 3), and the whole sign-off run of ECO 3 in run release-1.1
     - closed
   * - E2
     - The base layout has no spare cells, so a change after the base layers are made needs every mask again.
     - serious for a production block
     - Spare cells planned from the late changes (the specification, Spare cells), ECO 3 made in metal only, and a trial of ECO 1 made from the spares alone.
     - run release-1.1 (the base signed off with its spares, and ECO 3 signed off with its base layers frozen and no cell added) and the trial record (``runs/spares.rst``)
     - closed

Review of release 1.1
---------------------

A read of release 1.1 as a production block found that its hold repair, not its function, set a third of its cell count, and two cases behind it. All three are fixed in release 1.2 and were closed by run release-1.2.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - Hold cells are a third of the block. The routed base of release 1.1 holds 7,343 cells placed by hold repair among 22,845 placed cells; 3,910 of them lead to scan inputs alone, 916 to scan inputs and logic, 1,078 to macro pins, 710 to D pins alone and 729 to other logic. They cost leakage, switching power in the functional mode (a cell on a scan input hangs on the flop's functional output) and sites in the leaf region where the late changes and the spares stand. The repair margin was a uniform 20 ps on top of the clock's 8 ps of hold uncertainty.
     - serious for area and power
     - Scan chains put in clock tree order after the tree, so that a hop's two flops share their clock path (specification, Chain order); hold repaired after global routing only, to the margin that the measured spread supports, and again on extracted wires after detailed routing at the ends that miss it, with the macros' pins given their own margin (specification, Timing margins).
     - run release-1.2: the base's hold cells counted by ``scripts/hold_buffers.py`` (at most half of release 1.1's was the goal), sign-off's hold and setup in both modes, and the own scan shift simulation through every chain
     - closed
   * - H2
     - The flow's timing does not agree with sign-off's, so each margin in it is a guess. In release 1.0 the flow read ECO 1's worst path at -19.3 ps where sign-off read +4.7 ps, and hold lost up to 12 ps between the global route estimate and extraction.
     - serious for every run
     - ``make flow-correlate`` sets the flow's timing of a routed layout, per endpoint and per wire, against sign-off's; the router's estimates follow the extraction rules; every margin is derived from the measured spread (specification, Timing margins).
     - runs correlation-1.1, correlation-1.1-rules and correlation-1.2 (the spread before and after, with lines from both timers, in the run record of release 1.2)
     - closed
   * - H3
     - The release record lacks the exit status of ``make signoff``: run release-1.1 says that it was not recorded.
     - minor
     - The release run writes the exit status and the time of ``make signoff`` beside its log, and the record quotes them.
     - run release-1.2
     - closed

Review of release 1.2
---------------------

A read of release 1.2, ahead of the 1.4 GHz grade, found one misstated margin and two changes of timing that had not been traced. All three are closed in release 1.3.

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The specification and the README said that the register endpoints whose hold the flow's extraction reads up to 5.3 ps better than sign-off, over the routed margin of 4 ps, are covered by the clock's 8 ps of hold uncertainty. Sign-off's slack already subtracts that uncertainty, so such an endpoint left at the flow's 4 ps would read -1.3 ps at sign-off and fail. The released layouts pass because sign-off's own timing of them passes.
     - minor
     - The specification (Timing margins) states the risk for the 1.2 GHz revisions, whose layouts stay as released: a run that fails sign-off and needs another routed repair. The 1.4 GHz grade sets each class's routed margin to the largest spread measured on its own two layouts (6.5 ps at registers, 8 ps at the macros' pins, 3 ps for setup), and the runs measured their cost: no cell on the grade's layout, where 2.5 ps more at the macros in every repair would have cost 465 hold cells.
     - runs correlation-g1400-1 and correlation-g1400-2, g1400-m4, g1400-a and g1400-b (run record of the 1.4 GHz grade), and sign-off's hold in run release-1.3
     - closed
   * - G2
     - Two changes of release 1.2 were not traced: setup at SS fell from +40.5 to +25.8 ps with the new placement, and the hold cells on other logic rose from 729 to 908.
     - minor for 1.2, serious for a faster grade
     - Traced class by class on sign-off's timing of both layouts (``make flow-path-classes``). Setup: the read cycle limits both, and level 3 lost 20.9 ps, 10.3 ps in its compare, whose first two gates the flow of release 1.2 left in LVT, and 9.3 ps in its clock, the SRAM's clock pin being reached 24 ps later; the flow repairs setup without a margin, and its own runs signed off between +22.9 and +46.5 ps. No hold cell lies on a worst read-cycle or flop-level path. Hold cells on other logic are mostly hold cells on the macros' write data ahead of a repeater, counted by the first cell they reach: 1,339 serve the write data in release 1.2 against 1,397 in release 1.1. The placement stage's repair, which fixes hold on ideal clocks, put 555 of release 1.2's cells in. ``scripts/hold_buffers.py`` now also counts every hold cell by the timed pins it serves.
     - run trace-1.2 (run record Setup slack and hold cells of release 1.2 against release 1.1)
     - closed
   * - G3
     - The specification's child-cycle budget left about 490 ps of the period to the child cycle, a plan figure that the layout does not bear out: on the worst address paths of release 1.2, four to seven hold cells (218 to 281 ps at SS) sit in series with the logic, put there for the tables' address hold at FF. Both cycles of a level are near-critical, and at 714 ps every class of release 1.2's layout but the leaf, the rule match and the ports would be short by 14 to 93 ps.
     - serious for the 1.4 GHz grade
     - The specification corrects the child-cycle budget from the runs, gives the composition of each class's worst path at 833 ps and at 714 ps, and sets each class's room at 714 ps against release 1.2's layout with its cheapest fix (Child cycle; 1.4 GHz grade, Budgets). Synthesis at 714 ps with SLVT closed the read cycle and the flop levels; the hold repair on extracted wires, SLVT and faster launch registers closed the child cycle and the macros' pins. No RTL change was needed.
     - runs release-1.2 and signoff-g1400-2 (worst path of each class), and sign-off's timing of the grade in run release-1.3
     - closed

Review of release 1.3
---------------------

A read of release 1.3, ahead of the six-rule derivative, found two untraced figures and one hand-off step outside the project. All three are closed in release 1.4.

.. list-table:: Findings on release 1.3
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - Level 3's table is clocked 35 to 38 ps after its node register in the 1.2 GHz base and in the grade, and the read cycle that it starts is the worst path of both (+25.8 ps at 833 ps, +19.8 ps at 714 ps). Its clock pin was reached 24 ps later than in release 1.1, with no cause found, and a new floorplan builds a new tree.
     - minor for the released layouts, serious for a new floorplan
     - Traced on sign-off's timing of both layouts. The tree builder gives every table's 25 fF clock pin a leaf buffer and a pad buffer of its own and hangs them wherever the skew window allows, so level 3's pin shares three nets with its node register's path. The unshared 145 ps of each path takes the derate on both sides (24.8 ps), and the pin is placed 10.4 ps after its register. The derivative's flow moves each table's leaf buffer onto the ungated net of the clock gate that feeds the registers capturing its read data, and removes the pad buffer (``flow/table_clock_plan.tcl``). ``make flow-table-clocks`` gives each table's arrival against its registers.
     - run trace-1.3, and the table clocks of runs r6-1 and r6-2 (run record of the six-rule derivative)
     - closed
   * - D2
     - The correlation record said that the flow's timer reads paths under the crossing bounds up to 2.9 ns more optimistically than sign-off, with no cause found, so the flow would not repair a crossing path near its bound.
     - minor
     - Both timers bound those paths alike: ``u_ctl_port.ctl_rdata[0]`` reads +685.16 ps in the flow's timer and +685.19 ps in sign-off's on the same netlist and SPEF, with the same bound, start and end points and latencies dropped. Each such endpoint is listed in two path groups, and ``scripts/correlate.py`` kept the last group on the flow's side (``ctl_clk``, about +3.5 ns) and the worst on sign-off's. It now takes the worst on both, and the register inputs under the bounds read within 0.7 ps. No constraint changed.
     - run trace-1.3, and ``make test-own-checks`` (an endpoint with a line in two groups)
     - closed
   * - D3
     - The ``signoff run --release`` runs of release 1.3 were made by a script outside the project, so the last step of the hand-off cannot be repeated from the repository.
     - minor
     - ``make signoff-release`` runs ``--release`` on every configuration, each with its own ``--out`` (``build/signoff/release-NAME``), at most three at a time, and fails if any fails.
     - run release-1.4
     - closed

Review of the six-rule repack
-----------------------------

The repack of the leaf word into four tables was reviewed before its RTL, in one read of the requirements, the plan, the specification (Pipeline, Leaf word, Rules per bucket, Six rules in four tables, Table writes, Worst-case write time, Clocking and reset, Clock gating, Scan) and the interface specification, with the late revision's RTL read to see how writes, resets and the late changes work. It hunted faults across the parts that the repack touches and found two serious ones and four minor ones. Nothing was simulated in the review. The derivative's bench, written from the fixed documents by another author than the RTL's, covers each finding, and each of its new checks was seen to fail once on a broken copy of the RTL or on a wrong write order (runs r6-neg and r6-neg-2, run record of the six-rule derivative). Each fix is in the specification and the interface specification, and the derivative's RTL and bench.

.. list-table:: Findings on the six-rule repack
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R6-1
     - The documents gave opposite rules for changing rules in the derivative. The specification (Table writes) still said that a rule spans all five leaf tables and is never changed in place, and the interface's Table writes allowed only the leaf table 2 procedures, while its derivative section lets rules 0 to 3 change in one write and makes tables 0 and 2 the ones written last. A loader that follows the base order to add rule 3 writes table 0 first, which holds rule 0 whole and rule 4's prefixes and source port bounds, so two live rules change at once.
     - serious
     - The specification (Table writes) gives the procedures by layout, and the interface limits its eight-rule procedures to the eight-rule revisions and points to the derivative's own: rules 0 to 3 change in one write of their table, and rules 4 and 5 are added with tables 1 or 3 written first and 0 or 2 last.
     - the derivative's ``+test=update``, slot changes: each of slots 0 to 5 deleted, added with the table holding its source port bounds written last, replaced in place (rules 0 to 3) and rebuilt in a free bucket, under keys at 126 in 253, every result held to the rules before or after; ``+procedure=split_first``, outside the run list, fails it
     - closed
   * - R6-2
     - Software learns the leaf layout only from the revision field, and nothing showed a wrong guess. A loader of release 1.3 that takes any value but 0x01 for the late layout loads a derivative in the eight-rule layout; every write is acknowledged, the table 15 write that holds every ID is dropped, real rules miss and stray ID 0 rules hit, with ``STATUS`` clear.
     - serious
     - The interface defines the revision field as a list of layouts without order, and software that reads an unlisted value writes no table. In the derivative a write to table 15 writes nothing and sets a sticky ``STATUS`` bit 2, cleared by writing 1 and by a core reset, so an eight-rule loader, which always writes table 15, finds the mismatch.
     - the derivative's ``+test=registers``, table 15: writes at random phases under keys at the full rate, ``STATUS`` bit 2 set, kept, cleared by writing 1 and by a core reset, lookups unchanged, and ``ID`` read around a core reset
     - closed
   * - R6-3
     - The derivative's section promised a table 15 write's acknowledge within 16 ``ctl_clk`` cycles whatever happened before it, against the Control port's 128-cycle bound for the first access after a reset that cut off a table write. A bench written from the first fails correct RTL, and RTL built to it would undo the fix of R2.
     - minor
     - The derivative's section gives the same exception: 16 cycles, or 128 when the write is the first access after a control reset.
     - the derivative's ``+test=ctl_reset``, table 15 after a control reset (a leaf write cut off in eight rounds, the table 15 write first after the reset within 128 cycles; 39 measured), and ``+test=registers`` (16 cycles in normal operation)
     - closed
   * - R6-4
     - The interface's Revisions, ECO 3, ``STATUS`` and Leaf compare sections described only the eight-rule layout and two delivered revisions.
     - minor
     - Revisions gains the derivative's row and sentence, ECO 3 lists 0x06, the ``STATUS`` row gives bit 2, and Leaf compare says that it describes the eight-rule layout.
     - the derivative's ``+test=registers`` (register sweep with ``ID`` 0x4E504306, walk failures in either partition with ``STATUS`` bit 1) and ``+test=directed`` (walk-failure buckets over six slots)
     - closed
   * - R6-5
     - Figures of the eight-rule revisions in the specification (five leaf SRAMs, 1,272-bit leaf register, 13 clock pins, chain lengths, measured write times) were not marked as theirs.
     - minor
     - The derivative's section says that unmarked figures are the eight-rule revisions', and gives its own from its runs (12 macros, 960-bit leaf register, 11,811 cells and 4,588 flops, chains of 573 to 574 flops).
     - ``make units-r6`` and the derivative's own checks (scan shift through all eight chains)
     - closed
   * - R6-6
     - The requirements' 13 macros and five leaf SRAMs, and the specification's rule to set the rules per bucket nearest the planned size, did not cover the derivative.
     - minor
     - The specification states that the derivative is a product of its own beside the revisions that the requirements hand off, with its own sign-off limits.
     - sign-off of ``nacrite_pce-r6`` against its own limits
     - closed

The review also checked and found sound: no lookup sees a rule partly old and partly new (R1), since rules 0 to 3 lie in one word and the source port bounds of rules 4 and 5 lie in the table written last, and every lookup reads all four tables in one cycle; no field crosses a table; ECO 1's bit and the destination port bounds of each rule lie in one word; ECO 2's walk failure takes its leaf slot as before; the write-address select writes each table only in a cycle without a lookup; the write bound of 253 core cycles is unchanged; a write cut off by a core reset is repeated whole from the kept data registers; and the unused slices are not registered, with the four data gates following the read stage's valid bit.
