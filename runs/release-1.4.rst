Run release-1.4
===============

Run release-1.4 built release 1.4 from commit c6619c4 in a fresh clone beside the project's other checkouts, with an empty build folder (a new folder under /var/cache), and signed it off. This machine was new to the project: nothing from earlier runs was on it. A script outside the project made the clone, timed ``make signoff``, and started the project's release target for each configuration once its whole run had passed, with at most three sign-off runs on the machine at a time:

.. code-block:: text

   git clone <main> release-1.4 && cd release-1.4 && git checkout c6619c4
   make signoff                         # its exit status and seconds are written to the run's record
   make signoff-release RELEASE_CONFIGS=signoff/NAME.toml     # once for each of the six

The run's record, as written:

.. code-block:: text

   commit c6619c40571bd396bf508b81b80f50b4b65883f3
   make signoff start 2026-12-21T13:41:18Z
   release nacrite_pce start 2026-12-21T14:44:07Z
   release nacrite_pce-eco1 start 2026-12-21T14:46:28Z
   release nacrite_pce-eco2 start 2026-12-21T14:46:48Z
   make signoff exit 0 after 4281 s, end 2026-12-21T14:52:39Z
   release nacrite_pce exit 0 end 2026-12-21T15:04:55Z
   release nacrite_pce-eco3 start 2026-12-21T15:05:19Z
   release nacrite_pce-eco2 exit 0 end 2026-12-21T15:10:29Z
   release nacrite_pce-eco1 exit 0 end 2026-12-21T15:10:35Z
   release nacrite_pce-g1400 start 2026-12-21T15:10:41Z
   release nacrite_pce-r6 start 2026-12-21T15:11:01Z
   release nacrite_pce-r6 exit 0 end 2026-12-21T15:32:47Z
   release nacrite_pce-g1400 exit 0 end 2026-12-21T15:32:49Z
   release nacrite_pce-eco3 exit 0 end 2026-12-21T15:32:54Z
   all done after 6724 s, end 2026-12-21T15:33:22Z
   nacrite_pce: SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   nacrite_pce-eco1: SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco2: SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-eco3: SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels
   nacrite_pce-g1400: SIGNOFF PASS nacrite_pce-g1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   nacrite_pce-r6: SIGNOFF PASS nacrite_pce-r6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release nacrite_pce: SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release nacrite_pce-eco1: SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release nacrite_pce-eco2: SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release nacrite_pce-eco3: SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels
   release nacrite_pce-g1400: SIGNOFF PASS nacrite_pce-g1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release nacrite_pce-r6: SIGNOFF PASS nacrite_pce-r6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` exited with status 0 after 4,281 seconds (71 minutes), on a machine that also ran CI on the same commit (run ci-15) for its first 31 minutes and, from its 63rd minute, the release runs. It built the base revision from synthesis to GDS and views, the three late changes and the late revision's views, the 1.4 GHz grade and the six-rule derivative from their patched sources to GDS and views, passed the own checks of each layout and their failure tests, proved each routed netlist equal to its RTL, held the grade's macros and spare cells to the base's sites, ran six whole sign-off runs three side by side, and ran the spare trial. The layouts, their own checks and the proofs took eight minutes, and the whole runs and the spare trial the rest.

Every figure of the six whole runs equals that of the recorded runs in ``runs/signoff.csv`` to the digits recorded there (release-1.2 for the base and the late changes, signoff-g1400-2 for the grade, signoff-r6 for the derivative), and every sign-off figure in the README and in the release notes came out as written, so no figure of the released products moved. The six final DEFs equal those of a second build on this machine, bit for bit, made by ``make flow-final flow-views`` and ``make signoff-layouts`` in the project's own checkout at commit 0948519, whose changes after c6619c4 are documents only, and so do the hand-off views of the base, the late revision, the grade and the derivative (Liberty, LEF, netlist, SPEF and SDC byte for byte, the GDS record by record apart from its dates). The earlier machine's layouts were lost with it, so the DEFs could not be compared with those of runs release-1.3 and signoff-r6; their sign-off figures were. Lines from its logs:

.. code-block:: text

   pass  utilization at the start of placement 46.15% (target 46.0% +- 1.0)     (base)
   pass  utilization at the start of placement 46.19% (target 46.0% +- 1.0)     (grade)
   pass  utilization at the start of placement 45.85% (target 46.0% +- 1.0)     (derivative)
   scan order: 8 chains in clock tree order, 3041 SI pins rewired, 33 unloaded buffers removed   (base)
   scan order: 8 chains in clock tree order, 3054 SI pins rewired, 42 unloaded buffers removed   (grade)
   scan order: 8 chains in clock tree order, 2756 SI pins rewired, 29 unloaded buffers removed   (derivative)
   routed repair: hold margin 4 ps, setup margin 0 ps                            (base)
   routed repair: hold margin 6.5 ps, setup margin 3 ps                          (grade)
   routed repair: hold margin 7 ps, setup margin 4.5 ps                          (derivative)
   eco: 38 cells added, 82 nets to route again
   eco: 42 cells added, 83 nets to route again
   eco: 0 cells added, 2 spares used, 5 nets to route again
   own checks passed: check-scan check-xprop check-vt check-clocks               (six times)
   pass  test_same_sites_fails_on_moved_spare
   pass  13 macros and 432 spare cells on the reference's sites, masters and orientations
   Verdict: EQUIVALENT (exit 0)                                                  (six times)

The six whole runs and the spare trial ended:

.. code-block:: text

   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS nacrite_pce-g1400: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-r6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   trial1: PASS frozen 10 of 10, PASS slack 36 of 36; setup +25.8 ps, hold +7.5 ps

Lines of the derivative's whole run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 269 s
   PASS  bench        15 of 15 items passed, 963 s
   PASS  coverage     3 of 3 items passed, 1207 s
   PASS  mutants      2 of 2 items passed, 1483 s
   PASS  ir           2 of 2 items passed, 1561 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_mlookups_per_s=597.9 bench_latency_cycles=30 synth_cells=11799 die_area_um2=39103
     cell_area_um2=2701.7 wire_length_um=2.2671e+05 power_mw=81.198 period_ns=0.833
     setup_slack_ns=0.047472 hold_slack_ns=0.008721

The project's release target printed each configuration with its verdict, as the record's last six lines show. The release runs passed with nothing open, the last ending 112 minutes after ``make signoff`` started. The derivative's took 22 minutes beside two others.

CI (``.ci/run`` on a fresh clone of c6619c4 with an empty HOME) passed in 31 minutes (run ci-15), beside the release run. A first try of that run with the whole environment cleared, not only HOME, stopped after two minutes in the macros' corner factor check, because ``FLOW_HOME`` was unset; the README names it as something the project needs, and CI keeps the machine's environment.

Not checked
-----------

- The DEFs were compared with a second build on the same machine only, not with the earlier machine's layouts, which were lost with it.
- The hand-off views were written by the make targets, one timing session a corner, and not read into another design. Their clock-to-output arcs differ by corner, which a view written with several corners loaded would not show, since the fast view would then get the slow delays. From the derivative's views, ``result_valid`` rising at the smallest load:

  .. code-block:: text

     nacrite_pce_SS.lib  438.18 ps
     nacrite_pce_TT.lib  318.71 ps
     nacrite_pce_FF.lib  249.47 ps
