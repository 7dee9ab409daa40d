Run release-1.1
===============

Run release-1.1 built release 1.1 from commit bcdcc7e in a fresh clone beside the project's other checkouts, with an empty build folder (a new folder under /var/cache), and signed it off:

.. code-block:: text

   git clone <main> release-1.1 && cd release-1.1 && git checkout bcdcc7e
   make signoff
   signoff run signoff/nacrite_pce.toml --release -j 4 --out build/signoff/release-nacrite_pce
   signoff run signoff/nacrite_pce-eco1.toml --release -j 4 --out build/signoff/release-nacrite_pce-eco1
   signoff run signoff/nacrite_pce-eco2.toml --release -j 4 --out build/signoff/release-nacrite_pce-eco2
   signoff run signoff/nacrite_pce-eco3.toml --release -j 4 --out build/signoff/release-nacrite_pce-eco3

``make signoff`` took 77 minutes on a machine shared with a DRC run, a CI run and, for its last half hour, the first release runs. Its log has no make error, and every view, report and database that the targets write is present. The exit code itself was not recorded, because the wrapper that would have written it was stopped so that the release runs could start while the last whole runs went on. It built the base revision from synthesis to GDS and views, the three late changes and the late revision's views, passed the own checks of each revision and their failure tests, proved each routed netlist equal to its RTL, ran four whole sign-off runs two side by side, and ran the spare trial. Lines from its log:

.. code-block:: text

   pass  utilization at the start of placement 46.15% (target 46.0% +- 1.0)
   eco: 38 cells added, 82 nets to route again
   eco: 42 cells added, 83 nets to route again
   eco: spare spare_g25_1_invx2 (INVx2_ASAP7_75t_L) 6.4 um from its place
   eco: spare spare_g25_2_nand2x1 (NAND2x1_ASAP7_75t_L) 6.2 um from its place
   eco: 0 cells added, 2 spares used, 5 nets to route again
   own checks passed: check-scan check-xprop check-vt check-clocks
   pass  test_scan_fails_on_taken_spare_off_the_chains
   Verdict: EQUIVALENT (exit 0)

The four whole runs ended:

.. code-block:: text

   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels

The spare trial (``make trial-spares``), whose verdict is PARTIAL by design since it runs two checks, printed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 141 s
   PASS  slack        36 of 36 items passed, 184 s
   figures: period_ns=0.833 setup_slack_ns=0.0275 hold_slack_ns=0.009944

The four whole runs included the record check against runs/signoff.csv, written by the runs signoff-base-1.1 to signoff-eco3-1.1, and every figure was within its bound. Every figure equalled that of those runs, and the routed base DEF, the spare report and the trial's spare list are identical to the ones built before, so the layouts repeat exactly. The README's figures are this run's.

The release runs, which apply the release bars and pass only with nothing open, each started as soon as its revision's whole run had passed, and ran up to four sign-off runs at once. The last ended 138 minutes after ``make signoff`` began. Each passed with the release flag set in its report:

.. code-block:: text

   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels

Each DRC run drew 92 of the 459 windows and found no marker beyond the rules that stock blocks break. The mutant draws left the survivors listed in runs/eco.rst: the control capture gate's enable inverted in every revision, and a level's node valid without its reset in ECO 1's draw, as in release 1.0. ECO 3's frozen check reported no change in any of its nine items, and its fault ``base_id_expected`` was caught by the bench.

CI (``.ci/run`` on a fresh clone with an empty HOME) passed on commit bcdcc7e in 26 minutes on the same busy machine (run ci-6), and on the documentation commit b5dc0a8 in 15 minutes (run ci-7).
