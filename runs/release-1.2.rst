Run release-1.2
===============

Run release-1.2 built release 1.2 from commit eef30ac in a fresh clone beside the project's other checkouts, with an empty build folder (a new folder under /var/cache), and signed it off. The commands, with the exit status and time of ``make signoff`` written beside its log (H3 of the design review):

.. code-block:: text

   git clone <main> release-1.2 && cd release-1.2 && git checkout eef30ac
   make signoff                         # its exit status and seconds are written to the run's record
   # each as soon as make signoff's whole run of the same configuration has passed, one at a time
   signoff run signoff/nacrite_pce.toml --release --out build/signoff/release-nacrite_pce
   signoff run signoff/nacrite_pce-eco1.toml --release --out build/signoff/release-nacrite_pce-eco1
   signoff run signoff/nacrite_pce-eco2.toml --release --out build/signoff/release-nacrite_pce-eco2
   signoff run signoff/nacrite_pce-eco3.toml --release --out build/signoff/release-nacrite_pce-eco3

The run's record, as written:

.. code-block:: text

   commit eef30acdb6e1b5f5c4c0789bc5c43b5561782829
   make signoff start 2026-12-21T01:41:27Z
   release runs: at most three sign-off runs at a time, each after its whole run passed (watcher restarted 2026-12-21T01:48:46Z)
   release nacrite_pce start 2026-12-21T02:16:13Z
   release nacrite_pce exit 0 end 2026-12-21T02:53:49Z
   release nacrite_pce-eco1 start 2026-12-21T02:53:58Z
   release nacrite_pce-eco2 start 2026-12-21T02:56:58Z
   release nacrite_pce-eco3 start 2026-12-21T02:57:59Z
   make signoff exit 0 after 5133 s, end 2026-12-21T03:07:00Z
   release nacrite_pce-eco1 exit 0 end 2026-12-21T03:27:30Z
   release nacrite_pce-eco2 exit 0 end 2026-12-21T03:32:58Z
   release nacrite_pce-eco3 exit 0 end 2026-12-21T03:38:17Z
   release runs done 2026-12-21T03:38:17Z
   nacrite_pce: SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   nacrite_pce-eco1: SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco2: SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco3: SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels

A first attempt, release-1.2a on commit 76422a1, was stopped by hand 12 minutes in, during its whole sign-off runs, before ``make signoff`` could end: its base DEF differed from the one that the recorded runs had signed off, from the same committed files. The placement stage's stamp hashed the floorplan database but not the constraints, which placement reads through the floorplan's SDC, so the project's own build had kept a placement made under earlier constraints (runs/hold.rst, hold-7). Commit c14b6cd hashes them; the base rebuilt in the project's build then equalled release-1.2a's DEF bit for bit, and the whole runs with ``--record`` (signoff-base-1.2 to signoff-eco3-1.2) were made again on it before this run.

``make signoff`` exited with status 0 after 5,133 seconds (86 minutes), on a machine that also ran CI on the same commit (run ci-10) for its first 14 minutes and, from its 35th minute, the release runs. It built the base revision from synthesis to GDS and views, the three late changes and the late revision's views, passed the own checks of each revision and their failure tests, proved each routed netlist equal to its RTL, ran four whole sign-off runs two side by side, and ran the spare trial. The base DEF equals the project's build of hold-7 bit for bit, and every figure of the four whole runs equals that of the recorded runs signoff-base-1.2 to signoff-eco3-1.2. Lines from its log:

.. code-block:: text

   pass  utilization at the start of placement 46.15% (target 46.0% +- 1.0)
   scan order: 8 chains in clock tree order, 3041 SI pins rewired, 33 unloaded buffers removed   (tree stage log)
   eco: 38 cells added, 82 nets to route again
   eco: 0 cells swapped to SLVT on paths that missed setup; worst setup slack 24.1 ps at SS on the flow's extraction
   eco: 42 cells added, 83 nets to route again
   eco: 0 cells swapped to SLVT on paths that missed setup; worst setup slack 24.1 ps at SS on the flow's extraction
   eco: spare spare_g25_1_invx2 (INVx2_ASAP7_75t_L) 7.9 um from its place
   eco: spare spare_g25_2_nand2x1 (NAND2x1_ASAP7_75t_L) 7.7 um from its place
   eco: 0 cells added, 2 spares used, 5 nets to route again
   own checks passed: check-scan check-xprop check-vt check-clocks
   pass  test_correlate_fails_on_missing_endpoint
   Verdict: EQUIVALENT (exit 0)   (four times: base, ECO 1, ECO 2, ECO 3)

The four whole runs ended:

.. code-block:: text

   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels

Each included the record check against runs/signoff.csv. The spare trial (``make trial-spares``, PARTIAL by design since it runs two checks) took all 38 cells of ECO 1 from spares, the farthest 29.9 um from its place, moved the clock of seven spare flops (listed under its frozen check's ``except``), and printed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 258 s
   PASS  slack        36 of 36 items passed, 478 s
   figures: period_ns=0.833 setup_slack_ns=0.025845 hold_slack_ns=0.007462

Its rule match has +60.8 ps at SS; the worst path is the base's own.

Hold cells of the base (``scripts/hold_buffers.py`` on the final netlist), against run release-1.1's:

.. code-block:: text

   release-1.1  hold cells: 7343   scan only 3910   scan and logic 916   macro pins 1078   register D only 710   other logic 729
   release-1.2  hold cells: 2495   scan only  112   scan and logic   0   macro pins  769   register D only 706   other logic 908

and their power (``scripts/power_share.py`` on sign-off's per-instance table), in mW:

.. code-block:: text

   release-1.1  hold cells 7343: 1.608 of the standard cells' 15.095
   release-1.2  hold cells 2495: 0.465 of the standard cells' 13.707

The release runs, which apply the release bars and pass only with nothing open, ran one each as soon as the whole run of their configuration had passed, with at most three sign-off runs on the machine at a time. The first watcher of the run, which would have run them one after another, was stopped in the run's seventh minute, before any had started, and a second watcher with that limit took over (its line is in the record). Each ended:

.. code-block:: text

   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels

Each report carries the release flag and lists no check left out. The last ended at 03:38, 117 minutes after ``make signoff`` began. Each DRC run drew 92 of the 459 windows and found no marker beyond the rules that stock blocks break; the mutant draws left the survivors listed in runs/eco.rst, as in release 1.1; ECO 3's frozen check reported no change in any of its nine items, and its fault ``base_id_expected`` was caught.

CI (``.ci/run`` on a fresh clone with an empty HOME) passed on the release commit eef30ac in 14 minutes (run ci-10).


