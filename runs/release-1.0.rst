Run release-1.0
===============

Run release-1.0 built release 1.0 from commit 36ec2a0 in a fresh clone beside the project's other checkouts, with an empty build folder (a new folder under /var/cache), and signed it off:

.. code-block:: text

   git clone <main> release-1.0 && cd release-1.0
   make signoff
   signoff run signoff/nacrite_pce.toml --release -j 4 --out build/signoff/release-nacrite_pce
   signoff run signoff/nacrite_pce-eco1.toml --release -j 4 --out build/signoff/release-nacrite_pce-eco1
   signoff run signoff/nacrite_pce-eco2.toml --release -j 4 --out build/signoff/release-nacrite_pce-eco2

``make signoff`` took 60 minutes on a machine shared with other sign-off and DRC runs, and ended with exit 0. It built the base revision from synthesis to GDS and views, both late changes and the late revision's views, passed the own checks of each revision and their failure tests, proved each routed netlist equal to its RTL, and ended in three whole sign-off runs:

.. code-block:: text

   eco: 38 cells added, 80 nets to route again
   eco: 42 cells added, 84 nets to route again
   own checks passed: check-scan check-xprop check-vt check-clocks
   pass  constraints/interfaces.sdc carries both factors
   pass  outline is the frozen 269.568 x 168.480 um
   pass  utilization at the start of placement 46.01% (target 46.0% +- 1.0)
   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three whole runs included the record check against runs/signoff.csv, and every figure equalled that of runs closure-base, closure-eco1 and closure-eco2, but for the bench's simulation time. The README's figures are therefore this run's.

The release runs, which apply the release bars and pass only with nothing open, ran side by side after it and took 46 minutes, so the run took 107 minutes in all. Each passed with the release flag set in its report:

.. code-block:: text

   SIGNOFF PASS nacrite_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nacrite_pce-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each DRC run drew 92 of the 459 windows and found no marker beyond the 13 rules that stock blocks break (61,417, 61,433 and 61,469 stock markers). The mutant draws left the survivors listed in runs/eco.rst: the control capture gate's enable inverted in every revision, and level 2's node valid without its reset in ECO 1's draw.
