Run release-1.5
===============

Run release-1.5 built release 1.5 from commit 135e85c in a fresh clone beside the project's other checkouts, with an empty build folder (a new folder under /var/cache), and signed it off. A script outside the project made the clone, timed ``make signoff``, and then started the project's release target, with at most three sign-off runs on the machine at a time:

.. code-block:: text

   git clone <main> release-1.5 && cd release-1.5 && git checkout 135e85c
   make signoff                         # its exit status and seconds are written to the run's record
   make signoff-release

The run's record, as written:

.. code-block:: text

   commit 135e85cad14293caacb2eda8c004c5dd389d302b
   make signoff start 2026-12-22T00:37:01Z
   make signoff exit 0 after 2649 s, end 2026-12-22T01:21:10Z
   nacrite_pce: SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   nacrite_pce-eco1: SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco2: SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco3: SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels
   nacrite_pce-g1400: SIGNOFF PASS nacrite_pce-g1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-r6: SIGNOFF PASS nacrite_pce-r6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff-release start 2026-12-22T01:21:10Z
   make signoff-release exit 0 after 1978 s, end 2026-12-22T01:54:08Z
   nacrite_pce-eco1: SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco2: SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce: SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   nacrite_pce-r6: SIGNOFF PASS nacrite_pce-r6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   nacrite_pce-g1400: SIGNOFF PASS nacrite_pce-g1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco3: SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels
   all done after 4627 s

``make signoff`` exited with status 0 after 2,649 seconds (44 minutes). It built the base revision from synthesis to GDS and views, the three late changes and the late revision's views, the 1.4 GHz grade and the six-rule derivative from their patched sources to GDS and views, passed the own checks of each layout, the constraint check of every mode on each final netlist among them, and their failure tests, checked the hand-off SDC of the base, the late revision, the grade and the derivative against their netlists, proved each routed netlist equal to its RTL, held the grade's macros and spare cells to the base's sites, ran six whole sign-off runs three side by side, and ran the spare trial (setup +25.8 ps, hold +7.5 ps, frozen check clean with its seven listed spare flops). CI passed on the same commit in 9 minutes (run ci-17).

An earlier start of this run, release-1.5a, cloned the commit into a folder under /var/cache, where sign-off's lock check found no locked files beside the project and was not applicable; its ``make signoff`` passed otherwise, and it was stopped during ``make signoff-release`` and begun again as this run beside the project. Its figures and DEFs equal this run's.

Every figure of the six whole runs equals that of run shift-1 in the project's checkout, but the bench's simulation time, and the six final DEFs equal shift-1's bit for bit. Against release 1.4, only the ``shift`` mode's setup figure moved, and the record's exception counts and timed endpoints, which ``runs/signoff.csv`` holds since shift-1. Lines from its logs:

.. code-block:: text

   constraints of flow func shift on nacrite_pce.v: every register clocked, every endpoint constrained   (each of the six final netlists)
   constraints of func shift on nacrite_pce.v: every register clocked, every endpoint constrained        (each of the four hand-off views)
   PASS  constrained  19 of 19 items passed, 588 s
           note: timed by set_max_delay alone, with no port budget: ctl_rst_n, rst_n, scan_en
   PASS  sdc          23 of 23 items passed, 588 s
   PASS  exceptions   3 of 3 items passed, 588 s                                     (base)
   PASS  frozen       9 of 9 items passed, 135 s
           note: clock_tree: frozen.except allows 10 changes                        (ECO 2, bit-8 flops only)
   PASS  frozen       10 of 10 items passed, 46 s
           note: clock_tree: frozen.except allows 7 changes                         (spare trial)

The ``shift`` figures of every product, from this run's timing reports, are in the release notes (Release 1.5) and in runs/shift.rst.
