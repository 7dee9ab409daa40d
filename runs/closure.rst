Closure of the signed-off layout
================================

A read of the layout of run fresh-2 found five cases (the design review, L1 to L5). This record gives the runs that fixed and covered them. The base layout was rebuilt from synthesis with ``make flow-final`` at commit 1834ba8, the late changes were made again on it with ``make ecos``, and each revision was signed off with a whole run of its own (``signoff run ... --record``, each with its own ``--out``). The flow's thread count is pinned, so the layouts repeat exactly.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Commit
     - What was run
   * - closure-1
     - 1834ba8
     - ``make flow-final``, then ``signoff run signoff/nacrite_pce.toml --only timing,size,goals`` on the base layout, and a timing session on its fast-corner parasitics for the lockup latches in ``shift``
   * - closure-base
     - f69c5d6
     - whole sign-off of the base revision (``--record``)
   * - closure-eco1
     - f69c5d6
     - ``make ecos``, then the whole sign-off of ECO 1 (``--record``)
   * - closure-eco2
     - f69c5d6
     - whole sign-off of ECO 2 (``--record``)
   * - drc-seeds
     - 9b88c7e
     - ``signoff run CONFIG --only drc --seed S`` for S = 1 to 4 on each revision, each with its own ``--out``

The three whole runs started from the working tree at f69c5d6 while the bench change of L5 (committed as 9b88c7e) was being made, closure-eco2 with it complete. Their layouts and constraints are those of 9b88c7e, and every bench run in them passed. The release run (release-1.0) repeats all three from a fresh clone.

Read cycle with the macro corner factors (L2)
---------------------------------------------

The constraints now time every fakeram arc late with 1.44 x 1.05 = 1.51 and early with 0.73 x 0.95 = 0.69, and grow the macros' checks by 1.51 (the specification, Macro corner factors). Timed so, the layout of fresh-2 missed SS by 50 ps on the read cycles of levels 3 to 10, and by 6 ps of hold at the leaf macros' write-data pins at FF:

.. code-block:: text

   u_level4.u_logic.take_left_q$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1068.4 1118.7  -50.2 (VIOLATED)
   u_level6.u_logic.take_left_q$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  1049.0 1098.5  -49.5 (VIOLATED)
   u_level3.u_logic.take_left_q$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1057.7 1104.0  -46.3 (VIOLATED)
   u_leaf.u_bank0.u_ram/wd_in[152] (fakeram7_256x256)            241.9  236.0   -5.9 (VIOLATED)

Of the worst path's 1,119 ps, the macro's read took 330 and the compare and select 500, as a chain of 16 gates from the read data to the node register. Synthesis builds that compare only as fast as its own estimate of the layout asks, and its estimate had counted the read at 240 ps, with 4 ps to spare. With the factors in the constraints, which synthesis reads too, it reported the read cycle met by 24 ps and built a compare of 15 shorter gates, 402 ps. Nothing else was changed. The flow repaired the macros' grown hold checks itself.

.. list-table:: Worst read-cycle path at SS, level 4 (ps)
   :header-rows: 1

   * - Item
     - fresh-2 layout, factors applied
     - closure-1 (sign-off)
   * - SRAM clock pin, after the core clock pin
     - 289.0
     - 295.4
   * - SRAM clock to read data
     - 329.6
     - 329.6
   * - compare and select to the node register
     - 500.1
     - 401.9
   * - node register clock, less common path pessimism
     - 273.2
     - 272.2
   * - setup and uncertainty
     - 37.7
     - 41.2
   * - slack
     - -50.2
     - +37.1

The fresh-2 column comes from the flow's own timer on that routed layout and its extracted parasitics, and the closure-1 column from sign-off's report. The leaf compare's paths, which the read of the leaf macros starts, have 29 ps or more in the base layout.

.. list-table:: Sign-off slack of the base layout, closure-1 and closure-base (ns)
   :header-rows: 1

   * - Mode
     - Check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +0.0371
     - +0.1589
     - +0.2152
   * - func
     - hold
     - +0.0148
     - +0.0121
     - +0.0051
   * - shift
     - setup
     - +0.4829
     - +0.5789
     - +0.6317
   * - shift
     - hold
     - +0.0148
     - +0.0121
     - +0.0051

Shift hops between the clock trees (L3)
---------------------------------------

In ``shift`` both clocks are now one tester clock with 100 ps of skew between the pins, added to the uncertainty between them (125 ps for setup, 108 ps for hold). Read so, the fresh-2 layout missed hold by 142 ps at FF on the functional crossings into the D pins of the core's access registers. With ``scan_en`` at 1 no scan flop loads its D pin, so those paths carry nothing in ``shift``, and ``constraints/shift.sdc`` takes the hold check off exactly the D pins that the other clock reaches. Every chain hop ends on an SI pin and keeps both checks.

Each chain crosses from ``ctl_clk`` to ``core_clk`` through a lockup latch, a negative-level latch on ``ctl_clk``. At FF in ``shift`` (closure-1, sign-off's parasitics of the base layout):

.. list-table:: Lockup latches at FF, ``shift`` (ps)
   :header-rows: 1

   * - Latch
     - Hold into the latch
     - Hold from the latch to the next core_clk flop
     - Setup from the latch
   * - ``scan_lockup_0``
     - +27.4
     - +4,865.8
     - +4,838.7
   * - ``scan_lockup_4``
     - +37.2
     - +4,870.0
     - +4,832.0
   * - ``scan_lockup_6``
     - +21.6
     - +4,857.5
     - +4,848.3

The worst hold in ``shift`` at every corner equals that of ``func`` (5.1 ps at FF, a leaf macro's write-data pin), so no hop between the trees binds.

Late changes on the new base
----------------------------

``make ecos`` made both changes again, on the new base layout and then on ECO 1's. No cell of the start layouts moved.

.. code-block:: text

   eco1: [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows, eco1_range_complement_6 by 12.1 um
   eco1: eco: 38 cells added, 80 nets to route again
   eco2: [WARNING DPL-9537] On the routed layout 10 cell(s) moved over 12 rows, eco2_u_resolve_result_rule_3 by 16.8 um
   eco2: eco: 42 cells added, 84 nets to route again

ECO 1's worst path is now a leaf rule's match, at +4.7 ps in sign-off (the flow's own timer reads -19.3 ps there, as it reads the base about 25 ps worse than sign-off does). The match is made near its bound compares at the east leaf column and read about 100 um west, and the change's NOR and XOR sit on that wire with about 6 fF each to drive. The change's inverter, NOR and XOR take 86 ps on that path. The margin is thin but met at every corner, and it is listed as a weakness.

Results
-------

.. code-block:: text

   SIGNOFF PASS nacrite_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nacrite_pce-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nacrite_pce-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - Figure
     - closure-base
     - closure-eco1
     - closure-eco2
   * - setup slack, func SS
     - +37.1 ps
     - +4.7 ps
     - +4.8 ps
   * - hold slack, FF
     - +5.1 ps
     - +5.4 ps
     - +6.1 ps
   * - setup slack, shift SS
     - +482.9 ps
     - +482.9 ps
     - +483.2 ps
   * - cells added, moved, nets routed again
     -
     - 38, 0, 82
     - 42, 0, 92
   * - synthesized cells, flops
     - 12,610, 4,911
     - 12,677, 4,919
     - 12,709, 4,929
   * - power at TT (estimate)
     - 90.75 mW
     - 90.90 mW
     - 90.97 mW
   * - static drop, VDD and VSS (estimate)
     - 1.08%, 1.03%
     - 1.08%, 1.03%
     - 1.08%, 1.03%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - DRC markers judged, stock markers
     - 0, 61,417
     - 0, 61,433
     - 0, 61,469
   * - die area, utilization
     - 45,417 um2, 47.5%
     - 45,417 um2, 47.5%
     - 45,417 um2, 47.5%

The survivors are those of runs/eco.rst: the control capture gate's enable inverted in every draw, and level 2's node valid without its reset in ECO 1's draw. The own checks passed on all three revisions (``make check-own`` and ``make eco-checks``: scan shift through every chain in phase and with ``core_clk`` 2 ns late, no unknown output after reset, SLVT 8.16%, 8.29% and 8.28% of the standard cells, clock arrivals), and the equivalence checker proved each routed netlist equal to its RTL.

Not judged in these runs: antenna rules (the kit has none), DRC outside the windows drawn, the SRAMs' own timing beyond their typical views and the corner factors, glitch power, and the crossings beyond their structure.

DRC windows (L4)
----------------

The deck runs on 92 of the die's 459 windows (a grid of 27 by 17) in each run, and ``--seed`` draws others. For each revision, drc ran with seeds 1 to 4, each with its own ``--out`` (run drc-seeds), on the layouts of 9b88c7e. A seed drew nearly the same windows in every revision, 188 distinct over all fifteen runs. Each drawn window was placed on the grid from the extent of its clipped shapes, and each added cell of a late change from its place in the revision's DEF (the cells of the revision's DEF that the start DEF does not hold, fill, decap and taps aside).

.. list-table:: drc with four further seeds
   :header-rows: 1

   * - Revision
     - Runs
     - Markers judged
     - Stock markers, by seed
     - Distinct windows, four seeds
     - With the default draw
   * - base
     - 4, all pass
     - 0
     - 64,548, 64,268, 63,741, 63,130
     - 165
     - 187
   * - ECO 1
     - 4, all pass
     - 0
     - 64,057, 64,300, 63,753, 63,105
     - 165
     - 187
   * - ECO 2
     - 4, all pass
     - 0
     - 64,094, 64,327, 63,791, 63,139
     - 165
     - 187

The late changes' cells lie in few windows:

.. list-table:: Windows that hold the late changes' added cells
   :header-rows: 1

   * - Revision
     - Added cells
     - Windows holding them
     - Of those, drawn in some run
     - Added cells in a drawn window
   * - ECO 1
     - 38
     - 15
     - 10
     - 31
   * - ECO 2
     - 42
     - 12
     - 11
     - 41

Five of ECO 1's windows, with 7 of its cells, and one of ECO 2's, with 1 cell, were drawn by none of the five draws, so the deck has not judged them, nor the rerouted nets outside the drawn windows. Over the whole die, 272 of the 459 windows stay undrawn. No drawn window showed a marker in a rule that stock blocks do not break.
