Routing and closure
===================

The first routed run (RTL draft of 23:03, ``make flow-final``) reached detailed routing with no global-route overflow and no router violations. Sign-off's timing groups (``signoff run ... --only slack,electrical,clocks``) then failed. The lines below summarize that run's verdicts as they were read at the time; its report folder was reused by later runs and is not kept.

.. code-block:: text

   slack       setup +48.4 ps; hold in shift -25.3 ps at SS, TT and FF,
               3 endpoints from scan_in[0] into u_ctl_port.*/SI
   electrical  scan_in[0] reaches logic with no port buffer
   clocks      16 of 16 items passed

Cause and fix
-------------

The flow's constraints did not time ``scan_in`` on ``ctl_clk``, so hold into the head of a chain that starts on a ``ctl_clk`` register was never repaired. The flow's constraints now time ``scan_in`` on both clocks. Timing-driven global placement had removed the port buffers on ``scan_in[0]`` and ``scan_in[4]``, and the step after the clock tree now restores a buffer on any input that drives logic directly.

The static drop with the first grid was 3.91% on VDD and 3.15% on VSS at sign-off, against 2%. The limit was the path from the macros' M4 supply pins up through M5 straps of 0.12 um and M6 straps every 21.6 um. M5 now runs every 2.7 um, placed so that no strap pair sits on a macro edge (which also ended 24 missing M4-M5 vias at the west tree column), M6 every 10.8 um, and M6 and M7 every 5.4 um over the tree macros only. About 93% of the M6 tracks over the leaf columns stay free for the east-west crossings, and M6 use after global routing is 16.5%.

The flow's own stage timing had read a -22.5 ps hold miss at FF that sign-off did not see. It had timed the routed design with no wires, because the extraction reaches the timer only through a SPEF that was not read back. With the SPEF read and the kit's via resistances set, it reads +1.8 ps where sign-off reads +1.3 ps on the same endpoint.

.. list-table:: Before and after (sign-off figures)
   :header-rows: 1

   * - Figure
     - route-1
     - route-2 (commit df8098c)
   * - setup, func, SS
     - +48.4 ps
     - +28.2 ps
   * - hold, FF
     - +1.3 ps (func), -25.3 ps (shift)
     - +7.6 ps
   * - ports without a buffer
     - 1
     - 0
   * - static drop VDD / VSS
     - 3.91% / 3.15%
     - 1.08% / 1.03%
   * - overflow, router violations
     - 0, 0
     - 0, 0

In route-2 the sign-off groups slack, electrical, clocks, sdc, constrained and exceptions pass, as do power, ir and grid, and drc, lvs, routing, placement and macros (antenna is not applicable on this kit). These groups ran on two layouts of the same commit: timing, power and drop on one, and the decks on the next one after a grid change, which is why route-2's setup (+28.2 ps) differs from the +44.1 ps that the whole run signoff-1 measured on the final layout of the same RTL and flow. The power at the typical corner with the workload's activity was 90.7 mW, 76.3 mW of it in the macros. DRC ran on 92 of 459 windows, and its 61,657 markers fall in the 13 rules that stock blocks also break. Power and drop rest on the macros' typical-only models and are estimates.
