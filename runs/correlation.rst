Correlation of the flow's timing with sign-off's
================================================

Runs correlation-1.1, correlation-1.1-rules and correlation-1.2, 2026-12-20. Each is ``make flow-correlate`` on one routed layout, with sign-off's timing of that same layout: the flow's router times the final database per endpoint and per wire with the placement estimate, the global route estimate (a fresh global route of the routed placement), its own extraction and sign-off's SPEF, in ``func`` and ``shift`` at SS (setup) and FF (hold), and ``scripts/correlate.py`` sets every endpoint against sign-off's slack for it (``timing/MODE/CORNER/sta.tsv`` of sign-off's run) and every wire against the same wire timed on sign-off's parasitics.

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 30 50

   * - Run
     - Layout and sign-off timing
     - Flow's wire values
   * - correlation-1.1
     - base of release 1.1 (run release-1.1's build)
     - the platform's per-layer values (``CORRELATE_WIRE_VALUES=platform``), as the flow of release 1.1 had them
   * - correlation-1.1-rules
     - the same
     - the flow of release 1.2: estimates that follow the extraction rules (``tools/parasitics.tcl``)
   * - correlation-1.2
     - base of release 1.2 (run hold-7, whose DEF run release-1.2 rebuilt bit for bit; sign-off timing of the whole run signoff-base-1.2)
     - the flow of release 1.2

A spread is the flow's slack minus sign-off's, in ps; positive means the flow reads more slack, which a margin must cover. Near-critical endpoints are those within 30 ps of their hold limit at FF, or 100 ps of their setup limit at SS, at sign-off. p0.5 and p99.5 are the 0.5th and 99.5th percentiles.

Hold at FF, near-critical endpoints
-----------------------------------

.. list-table:: Hold spread, flow minus sign-off (ps): p99.5 / largest
   :header-rows: 1
   :widths: 22 26 13 13 13 13

   * - Flow's timing
     - Class
     - correlation-1.1
     - correlation-1.1-rules
     - correlation-1.2
     - n (1.2)
   * - placement estimate
     - register D
     - 13.6 / 21.4
     - 5.6 / 8.8
     - 5.1 / 8.3
     - 1,612
   * - placement estimate
     - scan hop (SI)
     - 9.1 / 40.2
     - 4.4 / 7.9
     - 3.7 / 7.9
     - 4,565
   * - placement estimate
     - macros' write data
     - 53.2
     - 25.6
     - 7.7
     - 13
   * - global route estimate
     - register D
     - 9.5 / 25.7
     - 6.7 / 11.3
     - 5.0 / 7.5
     - 1,612
   * - global route estimate
     - scan hop (SI)
     - 6.2 / 14.3
     - 4.8 / 12.6
     - 3.0 / 6.9
     - 4,565
   * - global route estimate
     - macros' write data
     - 42.1
     - 28.0
     - 16.3
     - 13
   * - flow's extraction
     - register D
     - 2.9 / 5.3
     - same wires
     - 3.0 / 5.3
     - 1,612
   * - flow's extraction
     - scan hop (SI)
     - 2.5 / 3.5
     - same wires
     - 1.6 / 3.7
     - 4,565
   * - flow's extraction
     - macros' write data
     - 6.1
     - same wires
     - 4.4
     - 13
   * - sign-off's SPEF, flow's timer
     - all near-critical
     - 
     - 
     - 0.2 / 0.2
     - 6,194

On release 1.1's layout 124 write data pins of the macros were near-critical; on release 1.2's, 13, since the routed repair closes them at 6.5 ps rather than the global route stage at 20. With fewer than 200 endpoints the p99.5 is the largest value.

Lines from both timers, correlation-1.2, hold at FF in ``func`` (slack in ps):

.. code-block:: text

   endpoint                                   sign-off  placement  global route  extraction  sign-off SPEF
   u_ctl_port.data_q[16]$_DFF_P_/D                7.13       2.01          7.72        5.06           7.33
   u_level0.u_logic.right_child_q[5]$_DFF_P_/SI   8.06       7.75          8.11        8.71           8.08
   u_level2.u_logic.right_child_q[1]$_DFF_P_/SI   9.29       8.26          8.36        9.41           9.30
   u_leaf.u_bank2.u_ram/wd_in[99]                16.77      24.00         32.16       21.15          16.83

The first three are the block's three worst hold endpoints at sign-off; the fourth is the worst write data pin of a macro. The flow's own routed repair read the layout as ``Routed: setup slack 24.165, total 0.000, hold slack 4.341, pins at or over limits 0.`` (ps, with the macros' 2.5 ps on top, in the route step's log) and needed no round.

Setup at SS, near-critical endpoints
------------------------------------

In correlation-1.2, 50 endpoints lie within 100 ps of their setup limit at sign-off: 11 register D pins, 33 macro address and enable pins, 3 scan hops, 2 macro write data pins and 1 output port. The flow's extraction reads every one of them worse than sign-off, except the three scan hops, which have over 400 ps of slack in ``shift``:

.. list-table:: Setup spread, flow minus sign-off (ps), correlation-1.2: mean, p0.5, largest
   :header-rows: 1
   :widths: 30 23 23 24

   * - Flow's timing
     - register D (11)
     - macros' address and enable (33)
     - scan hop (3)
   * - placement estimate
     - -6.7, -13.2, +2.6
     - -28.4, -49.5, -9.2
     - -0.3, -0.6, -0.1
   * - global route estimate
     - -6.1, -11.0, +2.6
     - -31.7, -51.9, -14.8
     - -0.6, -0.9, -0.3
   * - flow's extraction
     - -7.8, -11.3, -1.7
     - -10.9, -14.7, -5.0
     - +0.8, +0.4, +1.0
   * - sign-off's SPEF, flow's timer
     - -4.6, -8.8, -0.1
     - -0.4, -0.6, -0.0
     - +0.6, +0.6, +0.6

Setup therefore carries no margin in the flow: the routed repair, which reads setup on the flow's extraction, sees every binding endpoint worse than sign-off does. Two register inputs read up to 2.6 ps better at the estimates.

Wires and slew, all loads
-------------------------

.. list-table:: Wire delay to each load, flow minus sign-off's parasitics (ps): p0.5 / p99.5 / largest
   :header-rows: 1
   :widths: 26 24 25 25

   * - Class
     - placement, 1.1 / 1.1-rules / 1.2
     - global route, 1.1 / 1.1-rules / 1.2
     - flow's extraction, 1.1 / 1.2
   * - macros' write data
     - -15.3 / 63.0 / 75.8; -40.8 / 22.8 / 27.0; -126.8 / 19.0 / 28.3
     - -18.6 / 32.2 / 41.4; -21.2 / 18.2 / 22.7; -43.1 / 24.1 / 34.1
     - -9.8 / 1.9 / 3.2; -9.2 / 1.5 / 2.7
   * - long signal nets (25 um or more)
     - -10.1 / 22.8 / 46.4; -14.4 / 6.1 / 18.4; -12.2 / 6.9 / 13.1
     - -7.9 / 18.5 / 24.4; -9.8 / 14.0 / 19.2; -7.9 / 11.9 / 17.8
     - -4.9 / 0.7 / 2.0; -3.9 / 0.6 / 1.6
   * - short local nets (1.2)
     - -2.2 / 0.3 / 1.5
     - -1.6 / 0.5 / 2.3
     - -0.1 / 0.2 / 0.3
   * - clock nets (1.2)
     - -0.9 / 0.9 / 1.2
     - -0.8 / 1.0 / 1.9
     - -0.3 / 0.1 / 0.2

Slew at each load, flow over sign-off's parasitics, 0.5th percentile (the side a margin must cover), correlation-1.2: global route estimate -8.4% on short local nets, -20.9% on long nets, -24.6% on the macros' write data; flow's extraction -0.3%, -8.3% and -10.6%. In correlation-1.1 the flow's extraction read -12.9% on the macros' write data.

Where the two timings part
--------------------------

- Wire values. The platform's per-layer values of release 1.1 read the long write data nets slow by up to 76 ps at placement; with the router's estimates following the extraction rules, the same wires read within 27 ps.
- Extraction. The flow's router and sign-off extract the same layout differently: over the 24,327 nets of release 1.1's base, the total capacitance of a net in the router's SPEF is a median 16% above sign-off's. None of the router's extraction versions changed the timing by more than 2 ps (``set_extraction_version``, tried on release 1.1's base).
- Timer. On sign-off's SPEF the flow's timer agrees with sign-off within 0.2 ps at every near-critical hold endpoint, but reads the 69 output ports up to 18 ps worse in hold and up to 28 ps worse in setup; the reason was not found, and the difference is pessimistic. The register D endpoints under the clock-crossing bounds (``set_max_delay``) were reported here as read up to 2.9 ns better in setup than sign-off. Run trace-1.3 found that figure to come from ``scripts/correlate.py``, which kept the last path group of an endpoint on the flow's side (``ctl_clk``, at about +3.5 ns) and the worst on sign-off's (the bound). With the worst group on both sides, those endpoints read within 0.7 ps of sign-off (p99.5 +0.62 ps, largest +0.71 ps in correlation-1.2's ``spef func SS`` table), and the flow's repairs see the bounds.
- Clock arrival. The clock nets' wire delays agree within 2 ps at every estimate on release 1.2's layout (3 ps on release 1.1's); the tree's arrival is not a source of spread.

The margins that follow from these figures are set and reasoned in the specification (Timing margins).
