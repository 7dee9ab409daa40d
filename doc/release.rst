Release 1.0
===========

Release 1.0 hands Nacrite-PCE to chip integration in two revisions: the base revision, and the revision with both late changes (ECO 2, which contains ECO 1). ECO 1 alone is built and signed off as the step between them and is not handed off. The design files, constraints and scripts of the release are those of commit 36ec2a0, from which run release-1.0 rebuilt and signed off every revision in a fresh clone. The release commit adds this record, the run's record and the README's figures to it.

Building the release
--------------------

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
----------------------------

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
-----------------

In run release-1.0, ``make signoff`` ended in SIGNOFF PASS for the base revision (29 checks passed), ECO 1 (30) and ECO 2 (30), and ``signoff run --release`` passed on each configuration with nothing open. The lines of the reports are in runs/release-1.0.rst. ``signoff/pending`` is empty. CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit 36ec2a0 in 11 minutes (run ci-3).

Not judged
----------

- Antenna rules: the kit has none, so sign-off's antenna check is not applicable.
- DRC outside the windows drawn: the deck runs on 92 of the 459 windows of about 10 um in each run. Four further draws for each revision (run drc-seeds) all passed and raised the windows judged to 187, but 272 were drawn by no run, among them windows that hold 7 of ECO 1's 38 added cells and 1 of ECO 2's 42 (runs/closure.rst).
- The SRAMs' own timing beyond their views: the fakeram views are typical only. Their arcs are scaled by factors from the kit's standard cells, which is an assumption about the macros and not a characterization of them.
- LVS below the cells: the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted. The fakeram macros have no layout and are black boxes at their LEF pins.
- Glitch power: the activity comes from a simulation without cell delays.
- Crossings beyond their structure: Gray coding, pulse widths and the data's stability are left to the bench, and the ``shift`` mode is not searched for crossings.
- Equivalence with ``scan_en`` at 1: the proofs hold ``scan_en`` at 0 and leave the scan outputs out. The scan chains are checked by the own scan shift simulation.

Weaknesses
----------

- The late revisions meet SS by under 5 ps. Their worst path is a leaf rule's match, which the ECO 1 gates lengthen by 86 ps on a wire of about 100 um (runs/closure.rst).
- Two mutants survive within the bars: the control capture gate's enable inverted (every draw), and level 2's node valid without its reset (ECO 1's draw). Both were reasoned to be invisible at the ports within the specification (runs/eco.rst). The base bench catches the second only with reset pulses shorter than the specification's minimum of three edges.
- A walk failure and a ``STATUS`` write that clears bit 1 in the same core cycle cannot be told apart at the ports, and the bench accepts either outcome. The overrun flag has the same gap.
- The bench holds every table write that a core reset cut off to the bound of 65 ``ctl_clk`` cycles, but the design restarts such a write at once (3 cycles at most), so the bench never comes near the bound.
- The scan shift simulation has no cell delays. Shift timing is covered by sign-off's ``shift`` mode at every corner, with the tester's 100 ps between the clock pins.
