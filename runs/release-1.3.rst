Run release-1.3
===============

Run release-1.3 built release 1.3 from commit 1f49194 in a fresh clone beside the project's other checkouts, with an empty build folder (a new folder under /var/cache), and signed it off. The commands, with the exit status and time of ``make signoff`` written beside its log, were run by a script outside the project that waits for each whole run before its release run:

.. code-block:: text

   git clone <main> release-1.3 && cd release-1.3 && git checkout 1f49194
   make signoff                         # its exit status and seconds are written to the run's record
   # each as soon as make signoff's whole run of the same configuration has passed, with at most
   # three sign-off runs on the machine at a time
   signoff run signoff/nacrite_pce.toml --release --out build/signoff/release-nacrite_pce
   signoff run signoff/nacrite_pce-eco1.toml --release --out build/signoff/release-nacrite_pce-eco1
   signoff run signoff/nacrite_pce-eco2.toml --release --out build/signoff/release-nacrite_pce-eco2
   signoff run signoff/nacrite_pce-eco3.toml --release --out build/signoff/release-nacrite_pce-eco3
   signoff run signoff/nacrite_pce-g1400.toml --release --out build/signoff/release-nacrite_pce-g1400

The run's record, as written:

.. code-block:: text

   commit 1f49194d2e1a6e6d708bfd0c7b85836256195f6e
   make signoff start 2026-12-21T05:54:52Z
   release nacrite_pce start 2026-12-21T06:46:36Z
   release nacrite_pce exit 0 end 2026-12-21T07:20:47Z
   release nacrite_pce-eco1 start 2026-12-21T07:21:05Z
   release nacrite_pce-eco2 start 2026-12-21T07:24:36Z
   release nacrite_pce-eco3 start 2026-12-21T07:25:36Z
   make signoff exit 0 after 5947 s, end 2026-12-21T07:33:59Z
   release nacrite_pce-eco1 exit 0 end 2026-12-21T07:51:00Z
   release nacrite_pce-g1400 start 2026-12-21T07:51:12Z
   release nacrite_pce-eco2 exit 0 end 2026-12-21T08:01:39Z
   release nacrite_pce-eco3 exit 0 end 2026-12-21T08:05:14Z
   release nacrite_pce-g1400 exit 0 end 2026-12-21T08:09:57Z
   all done after 8105 s, end 2026-12-21T08:09:57Z
   nacrite_pce: SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   nacrite_pce-eco1: SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco2: SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco3: SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels
   nacrite_pce-g1400: SIGNOFF PASS nacrite_pce-g1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release nacrite_pce: SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release nacrite_pce-eco1: SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release nacrite_pce-eco2: SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release nacrite_pce-eco3: SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels
   release nacrite_pce-g1400: SIGNOFF PASS nacrite_pce-g1400: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` exited with status 0 after 5,947 seconds (99 minutes), on a machine that also ran CI on the same commit (run ci-12) for its first 14 minutes and, from its 52nd minute, the release runs. It built the base revision from synthesis to GDS and views, the three late changes, the late revision's views and the 1.4 GHz grade from its patched sources to GDS and views, passed the own checks of each layout and their failure tests, proved each routed netlist equal to its RTL, held the grade's macros and spare cells to the base's sites, ran five whole sign-off runs three side by side, and ran the spare trial. Every final DEF equals the project's build bit for bit, the four 1.2 GHz layouts equal those of run release-1.2, and every figure of the five whole runs equals that of the recorded runs (release-1.2 for the base and the late changes, signoff-g1400-2 for the grade), so no figure of the released revisions moved. Lines from its log:

.. code-block:: text

   pass  utilization at the start of placement 46.15% (target 46.0% +- 1.0)     (base)
   pass  utilization at the start of placement 46.19% (target 46.0% +- 1.0)     (grade)
   scan order: 8 chains in clock tree order, 3041 SI pins rewired, 33 unloaded buffers removed   (base)
   scan order: 8 chains in clock tree order, 3054 SI pins rewired, 42 unloaded buffers removed   (grade)
   routed repair: hold margin 6.5 ps, setup margin 3 ps                          (grade)
   eco: 38 cells added, 82 nets to route again
   eco: 42 cells added, 83 nets to route again
   eco: 0 cells added, 2 spares used, 5 nets to route again
   own checks passed: check-scan check-xprop check-vt check-clocks               (five times)
   pass  test_same_sites_fails_on_moved_spare
   pass  13 macros and 432 spare cells on the reference's sites, masters and orientations
   Verdict: EQUIVALENT (exit 0)                                                  (five times)

The five whole runs and the spare trial ended:

.. code-block:: text

   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nacrite_pce-g1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   trial1: PASS frozen 10 of 10, PASS slack 36 of 36; setup +25.8 ps, hold +7.5 ps

Lines of the grade's whole run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 236 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  clocks       16 of 16 items passed, 772 s
   PASS  power        4 of 4 items passed, 1495 s
   PASS  ir           2 of 2 items passed, 2057 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_mlookups_per_s=697.5 bench_latency_cycles=30 ... cell_area_um2=2984.3 wire_length_um=2.7746e+05
            power_mw=99.951 period_ns=0.714 setup_slack_ns=0.019759 hold_slack_ns=0.008482 ... max_delays_ns=0.714

The figures of each product against its targets, and the grade against the late revision, are in the release record (Release 1.3). Not checked in this run: the worst paths by class (made on the same layouts in runs/g1400.rst), the correlation of the grade (runs correlation-g1400-1 and -2), and anything that the whole runs do not judge (the release record, Not judged).

