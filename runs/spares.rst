Spare cells, the late changes on the new base, and the trial
============================================================

Release 1.1 puts spare cells into the base layout (the specification, Spare cells), makes ECO 1 and ECO 2 again on it, adds ECO 3 in metal only, and tries the spare plan by making ECO 1 again from the spares alone. This record gives the runs that shaped the plan and the base, ECO 1's worst path on each base, and the trial. Each run is ``make flow-final``, ``make ecos`` and ``make eco ECO=trial1`` on the working tree of the commits named, then ``signoff run CONFIG --only ...`` on the base, ECO 1, ECO 3 and the trial, each with its own ``--out``. The flow's thread count is pinned, so each layout repeats exactly.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Run
     - Commit
     - What changed, and what the run showed
   * - spare-1
     - working tree of 94c5eed
     - first plan (19 leaf islands with one NOR2x1, XNOR2x2 and XOR2x2 each), spare flops stitched into the chains. Base +30.2 ps setup at SS, +4.1 ps hold at FF. ECO 1 and ECO 3 -0.4 ps at SS on a leaf rule match. ECO 3's equivalence proof left 33 spare flops undecided. Trial -35.0 ps
   * - spare-2
     - working tree of 94c5eed
     - spare flops off the chains, ECO 1's match gate a ``NOR2x2`` and its range gates beside their loads. ECO 1 +3.6 ps. Trial -40.4 ps
   * - spare-3
     - 1f868cc
     - second plan (two of each leaf gate, NOR2 at twice the drive). Base +48.0 ps, hold +3.8 ps, ECO 1 +48.0 ps, trial +29.1 ps. The whole runs of the base and ECO 3 passed every check but one: a hold buffer on the leaf macros' shared write data had a slew of 0.325 ns at SS against 0.32
   * - spare-4
     - 5e4f271
     - max slew repaired with 10% in hand after global routing. Electrical clean, but hold +0.2 ps at FF on a control port input, whose reference arrival was a spare flop on ``ctl_clk``
   * - spare-5
     - f1ec301
     - spare flops on ``core_clk`` only. Base +41.7 ps, hold +7.7 ps. ECO 1 -6.4 ps at SS, trial -27.7 ps
   * - spare-6
     - e7a2d25
     - ECO 1's match gate beside the first load too. ECO 1 +17.5 ps. The trial, placed by the same rule, -37.1 ps
   * - spare-7
     - 4773048
     - third plan (three more leaf islands where the rule matches meet their loads). Setup met everywhere (base +39.1 ps, trial +19.7 ps), but hold -2.4 ps at FF into leaf macro 3's write data
   * - spare-8
     - ceb58e9
     - hold repaired to 20 ps, and the design rules repaired again after the global route step's hold repair (with 20 ps alone, a new hold buffer's slew was 0.469 ns). Base +40.5 ps setup and +9.9 ps hold, ECO 1 +40.4 and +9.9, ECO 3 +40.3 and +9.7, trial +27.5 and +9.9. Electrical clean on all

The base changed with each run, and with it the place of every rule's compare logic, so ECO 1's worst path moved by tens of picoseconds between bases with no change to ECO 1 (+48.0 ps on spare-3, -6.4 ps on spare-5). Each fix was therefore made at the cause that the failing path showed, and judged on the next base.

ECO 1's worst path
------------------

ECO 1 inverts each rule's destination port match with an XOR of the reserved bit, on the rule's match path into the match register. In release 1.0 its gates added 86 ps on a wire of about 100 um and left +4.7 ps at SS. On the spare layouts the same script at first left -0.4 ps (spare-1): an inverter (7 ps), a ``NOR2x1`` that drove 7.1 fF of wire (30 ps), and the XOR (56 ps, 6.6 fF), with a hold buffer of the base ahead of the match register (20 ps).

.. list-table:: ECO 1's leaf rule match at SS, sign-off's timing
   :header-rows: 1
   :widths: 30 22 16 32

   * - What was tried
     - Run
     - Slack
     - Where the change's gates went
   * - release 1.0's script
     - spare-1
     - -0.4 ps
     - match gate at the middle of the bound compares, range gate at the middle of its inputs and loads
   * - ``NOR2x2`` match gate, range gates beside their first load
     - spare-2
     - +3.6 ps
     - the range gate's long wire moved to the stronger match gate
   * - the same, on the next base
     - spare-5
     - -6.4 ps
     - rule 4's match gate sat between its bounds 28 um off the line to its load, a detour of 56 um (inverter 17.5 ps, NOR 29 ps, XOR 44 ps)
   * - match gate beside the first load as well
     - spare-6
     - +17.5 ps
     - the bound inverters drive straight to the load
   * - the same, on the released base
     - spare-8, release-1.1
     - +40.4 ps
     - rule 4 again: inverter 28 ps on 12.9 fF of wire, NOR 39 ps, XOR 33 ps, 100 ps in all, with the compare ahead of it 58 ps earlier than on spare-5

The change's placement now costs rule 4's path about 100 ps, 14 ps more than in release 1.0, since the inverter drives the whole wire from the compare to the load. The path meets SS with 40 ps to spare because the base's compare logic arrives earlier, so the margin belongs to the base layout and is not a property of the change.

Trial of the spare plan
-----------------------

Each gate of the trial takes the free spare of its function nearest to the place that ECO 1 gives its cell, and each reserved-bit flop the nearest spare flop of ``core_clk`` to the rule's wildcard flop, whose clock-gate leaf and chain place it then takes (``flow/trial1.tcl``). ``make trial-spares`` builds it from the routed base and runs ``signoff run signoff/nacrite_pce-trial1.toml --only slack,frozen``. The configuration freezes the ports, base layers, placement, pins, pin order, outline and clock tree from the base's final DEF, and lists the spare flops under ``except`` because they move to another clock leaf. The trial is not delivered.

.. list-table:: Trial of ECO 1 from spares
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - spare-1
     - spare-2
     - spare-3
     - spare-8
   * - leaf islands
     - 19, one NOR2x1, XNOR2x2, XOR2x2 each
     - 19, the same
     - 19, two NOR2x2, XNOR2x2, XOR2x2 each
     - 22, the same
   * - cells that found a spare of their function
     - 37 of 37
     - 38 of 38
     - 38 of 38
     - 38 of 38
   * - farthest spare from its place
     - 49.8 um
     - 54.4 um
     - 36.6 um
     - 24.8 um
   * - flops moved to another clock leaf
     - 6 of 8
     - 6 of 8
     - 8 of 8
     - 6 of 8
   * - setup, ``func`` at SS
     - -35.0 ps
     - -40.4 ps
     - +29.1 ps
     - +27.5 ps
   * - hold at FF, both modes
     - -1.0 ps (``func``), -208.9 ps at SS (``shift``)
     - +5.2 ps
     - +3.9 ps
     - +9.9 ps
   * - frozen (base layers, placement, clock tree but the listed flops)
     - pass
     - pass
     - pass
     - pass

In spare-1 the trial missed three ways. On rule 4's match a spare ``NOR2x1`` drove the 68 um wire to its spare XOR with a 101 ps slew, and the three gates took 120 ps. The spare flop nearest one wildcard flop was on ``ctl_clk``, and once moved onto a ``core_clk`` leaf it sat in the ``ctl_clk`` part of its chain, which missed hold in ``shift`` by 209 ps. Another spare flop, moved to a new leaf while its chain neighbour stayed on the old one, missed hold on its scan input by 1 ps. The spare flops were then taken off the chains, and a change puts a taken flop into the chain beside a register of its own clock.

In spare-2 setup still missed, by 40 ps. The rules are worked in order, each taking the nearest free spares, so the later rules found their NOR2 and XOR gates up to 54 um away. The plan fell short in the leaf compare, where an island held what one rule takes, once, at a drive too weak for the wire, so the leaf islands got two of each gate with the NOR2 at twice the drive. That trial passed on its base (spare-3). On the base of spare-6 it missed by 37 ps again: six of the eight rules meet their loads at x 119 to 132 um and y 151 to 167 um, where only one leaf island stood, and rule 4 took gates from islands 28 to 32 um off. Three leaf islands were added there, and the trial met setup and hold on the released base (spare-8).

Six of the eight flops on the released base (all eight on spare-3) needed their clock moved, because a spare flop sits on the leaf of the register nearest to it and not always on the gated leaf of the rule's info flops. A real change of this kind lists those flops under the frozen check's ``except``. It changes sinks only, and no clock cell or other clock wire moves.

Not judged
----------

The trial ran sign-off's timing and frozen checks only. Its function rests on the same splice points as ECO 1, which the equivalence proof covers for ECO 1 itself, but the trial's own netlist was not proved against ECO 1's RTL, and its routing, DRC and power were not run. It took spares for one change on an unused base, and a second change made later would find fewer. The uniform hold margin of 20 ps added about 2,300 hold buffers (22,845 standard cells against 20,580 on spare-5), where a repair of only the few paths that extraction put under the margin would have added a handful.
